Fitting the top's logic into the band
=====================================

The first placements of the top, on the first synthesized netlist (66,824
own cells, 8,917 um2 with scan flops), stopped in placement four times
before a layout was legal. The die is 485.6 x 243.0 um, set by the tile and
the 2:1 outline, and the band 117.7 um tall.

=============================  ============================================  =================================
Stop                           Cause                                         Fix
=============================  ============================================  =================================
DPL-0038, rows over 100% full  blockages over every gap under 14 um between  block only tile channels, gaps
                               macros took half of the band's rows, and      under 6 um and margins; repair
                               repair added 12,959 buffers                   after placement (below)
DPL-0033, 4,080 endcaps under  blockages were drawn before taps, and the     taps drop row pieces under 14 um
blockages                      taps filled the blocked rows                  (``-row_min_width 14``)
GPL-0301, 114% of the rows     the macro placer's soft halos of 4.3 um       macro halo of 1 um; pin channels
                               around every macro, and 12 um pin channels    widened to 16 um so their rows
                               lost their rows to the 14 um rule             keep taps
placement checks failed        two reset synchronizer inputs unconstrained;  input delays on both resets; M9
                               no supply terminals on the top                straps are the supply pins
=============================  ============================================  =================================

The layout that followed placed 12,335 um2 of cells in rows that are 84%
full (``DPL-0009``), and the floorplan check reads:

::

    FAIL     utilization        72.5% (cells 12335 um2 and macros 33638 um2 over 63439 um2 of die less tiles), target 52% within 4 points
    PASS     keepouts.channels  every channel between tiles blocked

The utilization miss is not a floorplan fault: the top's own cells are three
and a half times the estimate (``first-synthesis``), and the die cannot grow
without breaking the tile pitch or the 2:1 outline. It stays listed until
the top's logic shrinks. Detailed placement in rows this full took 102 s at
first and up to 403 s on later netlists.
