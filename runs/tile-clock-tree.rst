Tile clock tree
===============

The tile's clock enters at the middle of its south edge, which faces the
band. The specification caps core clock insertion at 595 ps and skew at
100 ps across top and tiles, and the top's tree and trunk come ahead of the
tile's pin, so we aimed the tile's own insertion at 150 ps or less at SS.
Both runs start from the same placement (+35.8 ps at SS) and build the tree
with clock wires priced at M5's values, large buffers, a skew bound of 30 ps
and a slew aim of 60 ps. The constraints are read again after the tree, so
that the port budgets count from the mean clock arrival, and setup and hold
are repaired at SS and FF with a hold margin of 10 ps.

Run 1: LVT tree
---------------

The tree came out balanced but long. The timer's mean arrival at the
registers was 183.0 ps at SS, and a path to a gated register shows where it
goes:

::

    12.4   12.4 ^ core_clk (in)
    35.5   48.0 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
    42.8   90.7 ^ u_operands.g_slot[3].u_row_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    33.7  124.4 ^ clkbuf_0__06844_/Y (BUFx16f_ASAP7_75t_L)
    31.1  155.6 ^ clkbuf_2_2__f__06844_/Y (BUFx12f_ASAP7_75t_L)
    40.8  196.4 ^ clkbuf_leaf_8__06844_/Y (BUFx16f_ASAP7_75t_L)

The RTL's 60 clock gates are RVT ICGx1, 43 ps each at SS, and the three
buffer levels behind each gate take about 105 ps. Timing a copy of the tree
in a scratch session with its buffers swapped to SLVT took 21 ps off the
mean, and the gates in SLVT took another 14 ps off the gated branches.

Run 2: SLVT tree and clock gates
--------------------------------

The tree's buffers are now SLVT, and the hook before the tree swaps each
clock gate for its SLVT twin of the same drive. Repair may not touch the
gates, since synthesis bars them from every step. The 353 cells add 1.4% to
the SLVT count.

==============================  ===========  ===========
After the tree                  Run 1        Run 2
==============================  ===========  ===========
Tree buffers                    338          293
Tree latency, its own report    184 to 205   137 to 162
Tree skew, its own report       20.1 ps      24.8 ps
Mean arrival at SS              183.0 ps     144.1 ps
Mean arrival at FF              105.7 ps     91.5 ps
Setup WNS at SS                 +20.9 ps     +22.0 ps
Hold WNS at SS / FF             +14.1 /      +15.2 /
                                +9.4 ps      +8.4 ps
Hold buffers                    1,266        870
Cell area                       4,249 um2    4,218 um2
==============================  ===========  ===========

Run 2 meets the 150 ps aim and is the tree we kept. After routing and
extraction (run 4 of ``tile-route``) the mean arrival is 142.2 ps at SS and
90.4 ps at FF. The tree builder reports the largest slew at a register as
68.4 ps at SS, above its aim of 60 ps. The sign-off limit of 60 ps is at TT,
and sign-off's clock check gives the typical figure.
