Drop fed from the bumps, both levels added
==========================================

The virus drop runs of route run 33 fed the top over the whole of its M9
straps, since those were its supply pins, and the tile over the whole of its
M6 pins. Neither is how the engine is fed. The top's run also gave each
tile copy no power, so no current crossed from the top into the tiles::

    ir: static, with ideal supplies: VDD over its 82 pin shapes on M9; VSS over its 83 pin shapes on M9
    VDD.tcl: "u_tile\[7\].u_tile" "0.0"

The own drop check then found no node of the top over the tiles and added
almost nothing for the top there.

We reran on a copy of route run 33's database with three changes:

* ``flow/common/bump_pins.tcl`` replaced the top's supply pins by the M9
  strap pieces under a 16 um pad at each bump. The first bump row and
  column are centred 24.0 um from the die's edges, over the first M8 and M9
  pair, which gives 28 VDD and 27 VSS bumps.
* Each tile copy drew the 8.75 mW of the tile's virus run. The trial set
  it as ``macro_mw.abe_tile``. The sign-off command counts a tile run's
  power in the top only where that run read the tile's GDS, and the tile's
  virus run had judged power and drop alone, so ``make power-virus-tile``
  now takes the tile's LVS too. A top virus run on route run 34 then
  printed ``each abe_tile counts with the 8.75 mW of its own run``.
* The tile's drop run was fed at the points where the top's M7 straps cross
  its M6 pins, once for each of the four tile columns.

::

    ir: static, with ideal supplies: VDD over its 53 pin shapes on M9; VSS over its 54 pin shapes on M9
    drop/VDD 1.3999 % (at most 2.1), 9.8 mV at u_tile[7].u_tile (473.496, 31.503)
    drop/VSS 1.2374 % (at most 2.1), 8.66 mV at u_tile[5].u_tile (201.312, 31.887)
    tile: drop/VDD 0.23071 % (at most 0.3), 1.61 mV at clkbuf_leaf_0_core_clk (26.19, 35.91)
    ir_levels PASS: 2.038% (u_tile[7].u_tile VDD, top and tile drop added, times 1.25)

=====================================  ==============  ==============
Virus drop, VDD / VSS                  Before          After
=====================================  ==============  ==============
Top, fed at                            whole M9        bump pads
                                       straps
Tiles' power in the top's run          0 mW            8.75 mW each
Top, worst                             2.81 / 2.28 mV  9.80 / 8.66 mV
Top, worst cell in the band            2.81 / 2.28 mV  4.26 / 3.38 mV
Tile, fed at                           whole M6 pins   crossings of
                                                       ``u_tile[2]``
Tile, worst                            1.43 / 1.21 mV  1.61 / 1.36 mV
Both levels at 1.25 times, worst       not measured    2.04% / 1.79%
=====================================  ==============  ==============

Fed at the bumps but with the tiles still at 0 mW, the top dropped 3.77 and
3.19 mV. The tile's drop at the crossings of the four columns was 1.61,
1.54, 1.61 and 1.57 mV on VDD and 1.38, 1.35, 1.36 and 1.35 mV on VSS.

The analysis draws each tile's current from one point of each M6 pin, under
the tile's centre. Summing the branch currents along the pins puts up to
about 10 mV of the top's figure on the tile's own pins, which the tile's run
counts again, so the sum is an upper bound. The analysis writes voltages at
terminals only, so the joins themselves were not measured.

Not run in this trial: the flow with the new pins (the pins were added to a
copy of the final database), and the top's sign-off checks other than power
and drop. Route run 35 builds the pins in the floorplan stage
(``POST_PDN_TCL``), and the tile's sign-off configuration feeds it at the
crossings over ``u_tile[2]`` and ``u_tile[6]``, the column with the highest
VDD drop.
