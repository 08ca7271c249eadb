First synthesis and the lane count
==================================

We synthesized the first complete tile RTL at both accepted lane counts,
with every register kept and the slow corner in LVT, RVT and SLVT, to pick
``LANES`` by the planned 28,000 cells a tile. ``LANES`` = 2 was built from a
copy of the package under ``build/`` with only that constant changed.

=====================  ========  ==========  ===============  ===========
Netlist                Cells     Registers   Area (um2)       SLVT share
=====================  ========  ==========  ===============  ===========
Tile, ``LANES`` = 4    20,659    6,545       3,372.1          8.5%
Tile, ``LANES`` = 2    16,039    5,511       2,695.6          not read
Top, its own cells     66,824    8,800       8,274.8          not read
All levels (4 lanes)   232,096
=====================  ========  ==========  ===============  ===========

``LANES`` = 4 comes nearer 28,000 and stays. Two lanes would save a fifth
of the tile at twice the cycles a pair.

The top's own logic is three and a half times the planned 18,000 cells.
Synthesizing the top's units alone (RVT only, at 1,176 ps, registers free)
shows where the cells are:

=====================  ========  ==========
Unit                   Cells     Registers
=====================  ========  ==========
``abe_softmax_grad``   25,918    2,838
``abe_link_tx``        8,205     2,287
``abe_link_rx``        7,937     2,417
``abe_block_buffer``   6,654     570
``abe_sequencer``      2,344     483
``abe_cfg``            341       84
``abe_mbist``          209       33
=====================  ========  ==========

The rest, about 15,000 cells, lies in the 20 memory wrappers (the 256-bit
test bypass and BIST muxes) and in the top's own muxing. The two link units
hold their FIFO storage in flops. With the die fixed by the tile and the 2:1
outline, the top's utilization comes to 67% at synthesis against the
specification's 52% (see ``top-floorplan-fit``).

The tile keeps 6,545 registers, which 16 chains of at most 400 flops cannot
hold (6,400). The chains came out at 409 and 410 flops.

A later tile RTL gave 20,802 cells and 6,808 registers (run ``ci-timing``),
which makes chains of 425 and 426 flops.
