Top floorplan on the cut RTL
============================

The cut RTL gives the top 49,235 own cells at synthesis (8,162 registers,
6,565 um2), read against the routed tile's slow view. The tile is now
121.392 x 57.24 um, so four tiles, three 10 um channels and two 2.16 um
margins make a die of 520.128 x 260.28 um and leave a band of 141.48 um
between the tile rows. The floorplan step reads 7,160 um2 of cells with
scan flops and 51.1% utilization before placement.

We placed the top eleven times (runs 9 to 19 below, each through the
placement's timing repair) and ran the trial global route of record
``top-global-route`` on each placed database. Every run passed the
placement checks. The constraints in the runs number the scan ports for
eighteen chains a tile (see the last section).

What the first run showed
-------------------------

Run 9 kept the old arrangement: memory rows 1.08 um from the tiles' pin
edges, a strip of 28.4 um between them, and the L/D macro in the strip east
of the block macros. It had two changes already: the block macros' pin
channels are 16.25 um, so that their rows keep taps beside the halos (the
groups stand 1.08 um apart instead of 4 um to make the room), and the link
and test pins stand in the strip, each tile's scan ports in the channel
along that tile's pin edge, on the side of its column. The route
overflowed by 297,475 tracks, a quarter of run 8's, with M6 at 81.6%.
Summing the congested edges in 20 um squares put almost all of it in three
places: the 1.08 um gap along each tile row's pin
edge (the tile pins on M3 could only leave along it, or over the macros on
M5), the band beside the second and third columns' memory groups, and the
strip at the L/D macro, which closed 21.6 of its 28.4 um.

Fixes that stayed:

* The memory rows stand off the tile rows by a channel with rows of its
  own, where the tile pins leave on M2 to M4 and get their buffers (run 10
  at 14.58 um, run 12 at 18.9 um).
* The L/D macro stands level with the south memory row, out of the strip
  (run 10).
* The south channel is the wider (run 15, 23.22 um against 14.58 um). The
  fakeram's read data pins lie at the south end of its pin edge (``rd_out``
  in the lowest 12.3 um of 46.8), so the south row's read data all leaves
  into the south channel, where the route of run 12 found four times the
  overflow of the north channel at the same columns.

Runs
----

=====  ===========================================  ========  ======  =======  ==========  =========
Run    Floorplan                                    WNS (ps)  TNS     Hold     Overflow    Cells
                                                                      (ps)                 (um2)
=====  ===========================================  ========  ======  =======  ==========  =========
9      old arrangement, 1.08 um to the tiles        +40.4     0       +18.7    297,475     13,014
10     channels of 14.58 um, L/D level with the     +35.6     0       +36.3    226,853     12,131
       south row
11     block macros between the groups, each        -71.0     -1,570  +36.3    364,327     12,479
       group under its tiles' pins
12     channels of 18.9 um, strip 10.08 um          +38.2     0       +36.3    202,347     12,120
13     run 12 with the third group in the centre,   -77.1     -896    +36.3    360,966     12,532
       and no buffers kept from global placement
14     run 12 again                                 +38.2     0       +36.3    202,347     12,120
15     north channel 14.58 um, south 23.22 um       +28.9     0       +36.3    162,275     12,189
16     run 15 with memory pin channels of 16.2 um   +3.7      0       +36.3    257,113     12,766
17     run 15 again (kept)                          +28.9     0       +36.3    162,275     12,189
18     run 17 with rows in every pin channel        +33.0     0       +36.3    182,609     12,137
19     run 17 again, for the kept database          +28.9     0       +36.3    162,275     12,189
=====  ===========================================  ========  ======  =======  ==========  =========

Overflow by layer of the kept run, in tracks after the router's extra
iterations, with the share of each layer's capacity in use:

======  ======  ======  ======  ======  ======  ======
M2      M3      M4      M5      M6      M7      Total
======  ======  ======  ======  ======  ======  ======
30,310  11,065  33,608  9,346   68,257  9,689   162,275
56.9%   56.3%   63.6%   45.2%   68.1%   29.2%   50.4%
======  ======  ======  ======  ======  ======  ======

What failed
-----------

* Run 11 put a block macro after each of the first three groups, so that
  every group's pin channel stood under its tiles' read and write pins.
  The jogs got shorter, but the groups of the middle columns then closed
  the centre, where the channels above and below the block macros are
  28.7 um tall, and the broadcast buses and the block traffic crowded the
  14.58 um channels over those groups. Run 13, with only the third group
  moved into the centre, crowded the band over that group the same way.
  Both also lost the link timing (``link_out_ready`` and ``link_in_ready``
  paths, -71 and -77 ps).
* Global placement's timing-driven passes add two thirds to the cell area
  (4,801 um2 in run 12). Run 13 kept none of them
  (``GPL_KEEP_OVERFLOW = 0``), and the repair after placement then put in
  39,519 buffers for 4,530 slew, 970 load and 8,490 length faults, more
  area than before. The setting was dropped.
* The memory pin channels have no rows. After the macros are snapped to
  the site grid, the pieces between the halos are 14.09 um, and tap
  insertion drops them. Run 16 widened the channels to 16.2 um: the second
  and fourth columns' channels got rows (14.15 um), the first and third
  did not, and the block macros' channels, narrowed to 16.05 um, lost
  theirs. Run 18 gave every pin channel its rows (memory pin channels of
  16.4 um, the gaps between groups and at the band's ends 0.54 um, block
  channels of 16.39 um). Cell area and timing hardly moved (12,137 um2,
  +33.0 ps), and the route overflowed by 182,609 tracks, 12% more than run
  17, with M6 at 71.8%. The rows take the cells at the macro pins but not
  the wires across the band, so the channels stay at 16 um and route only.

Utilization
-----------

The floorplan check reads:

::

    FAIL     utilization        57.4% (cells 12189 um2 and macros 33638 um2 over 79791 um2 of die less tiles), target 52% within 4 points

Buffers are 41% of the placed cell area (4,993 um2). Traced back to the
cell that drives each buffer tree, the largest shares are the two 256-bit
broadcasts (``kv_rdata`` to all eight tiles, 634 um2, and the Q/dO write
data to all eight Q/dO macros, 550 um2), the Q/dO and dQ read data to the
tiles and the dQ read-out (about 830 um2) and the dQ write data from the
tiles (324 um2).
These are the band's long nets, buffered for slew, load and length. The die
cannot grow without breaking the tile pitch or the 2:1 outline, so the miss
stays listed (``signoff/pending``) until the broadcasts shrink.

Worst paths of the kept run
---------------------------

=========  ========  ======  ==================================  ==================================
Slack      Clock     Cells   From                                To
(ps)
=========  ========  ======  ==================================  ==================================
+28.9      fab_clk   17      ``link_out_ready`` (450 ps in)      ``u_link_tx.link_out_data[37]``
+78.7      core_clk  36      ``u_softmax.g_add[0].u_add.y[0]``   ``u_softmax.u_mul.s1_low[35]``
+81.9      core_clk  30      ``u_softmax.u_exp2.s2_linear[3]``   ``u_softmax.u_exp2.y[22]``
=========  ========  ======  ==================================  ==================================

The link-out path is record ``top-placement``'s: the ready enables all 64
output register loads through the FIFO's pop logic in the same cycle. It
met in every run but 11 and 13 (+3.7 ps at worst, run 16) and missed by up
to 71 ps in those two, so it hangs on placement, and a registered ready
would take it off the list for good. Before the repair the worst path was the dQ read-out
(``dqr_rdata``, -267 ps).

Not done, and not checked
-------------------------

* ``constraints/abe_top_ports.tcl`` still numbers the scan ports for
  sixteen chains a tile: bits 152 to 159 get ``fab_clk`` delays although
  they carry ``core_clk`` chains, and bits 160 to 175 get none. A build
  from the checkout stops at the placement checks on the unconstrained
  ``scan_out`` ports. Runs 9 to 19 ran with a copy in the build folder in
  which the loops run to 168 and 176.
* The route overflows by 162,275 tracks, so no clock tree was built. The
  remaining overflow lies along the channels over the second and third
  columns' groups and in the block macros' pin channels (vertical).
* Timing on the trial route's parasitics was read once (run 11): with the
  route's detours it read -546.5 ps, so it says nothing until the
  overflow is gone.
