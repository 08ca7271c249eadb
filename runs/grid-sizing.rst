Power estimate for the grid
===========================

The first grids used the platform's strap pitches (M5 and M6 every 5.4 and
10.8 um) and M8 and M9 straps every 12.5 um, sized for a planning density of
1.6 W/mm2. Before keeping them we estimated the tile's virus power on its
placed layout: the timer's power report at TT, with placement parasitics,
ideal clocks and every input toggling on half of the cycles.

::

    Group                  Internal  Switching    Leakage      Total
    Sequential             9.29e-03   1.69e-03   4.04e-06   1.10e-02  31.3%
    Combinational          9.47e-03   1.44e-02   1.30e-05   2.39e-02  67.9%
    Total                  1.88e-02   1.63e-02   1.70e-05   3.51e-02 100.0%

That is 35.1 mW a tile, 5.1 W/mm2 over its 6,819 um2 die, three times the
planning figure, and 50 mA at 0.7 V. With it the tile's grid would drop
about 3.6 mV (0.52%) against its 0.3% share, most of it along the M5 straps
between M6 straps 10.8 um apart. The estimate has no clock tree and takes
every input as random, so it stands until the virus run gives the activity.

Changes, derived in the plan's "Power" section:

=============================  ==================  ==================
Grid part                      Before              After
=============================  ==================  ==================
Tile and band M5 straps        0.12 um every 5.4   0.12 um every 2.7
Tile and band M6 straps        0.288 um every      0.288 um every 5.4
                               10.8
Top M8 and M9 straps           2 um pairs every    2 um pairs every
                               12.5 um             6.25 um
Estimated tile drop            3.6 mV (0.52%)      0.88 mV (0.13%)
Estimated top drop             not estimated       4.7 mV (0.67%)
=============================  ==================  ==================

M8 and M9 straps cannot be wider than 2 um (``PDN-0107``), so the top's
mesh gains by pitch. No IR analysis has run on either grid yet.
