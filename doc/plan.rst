Muar-ABE plan
=============

Muar-ABE computes the attention backward pass for one attention core of a
training accelerator. The accelerator runs attention across its cores in a
ring, one engine a core and 32 on the die. Each engine keeps 64 query rows
resident and works through blocks of 16 keys that travel around the ring. A
block holds the keys, the values and the FP32 gradient accumulators dK and dV
of its 16 keys. It arrives from one neighbour, is updated with the resident
rows, and leaves for the next.

For query row i and key j the engine forms S = q.k and dP = dO.v, recomputes
P = 2^(S * scale * log2(e) - L_i) from the saved log-sum-exp, forms
dS = P (dP - D_i), and accumulates dQ_i += dS scale k_j, dK_j += dS scale q_i
and dV_j += P dO_i. Head dimension is 64, operands are BF16 and accumulation is
FP32. P and dS scale are rounded to BF16 before the update products. The exact
arithmetic is given in the interface note, section "Numerics".

The design is taken from RTL to GDS in the ASAP7 kit at 850 MHz.

Structure
---------

One logic-only compute tile, ``abe_tile``, is hardened once and placed eight
times under ``abe_top``. Each tile owns eight of the 64 dimensions. Its lanes
form partial dot products of q with k and of dO with v, and update dQ, dK and
dV by scaled accumulation. The top sums the eight partials, recomputes P,
forms dS and broadcasts both back to every tile. The top also holds all 20
memories, the link and the run control. Block words reach the tiles as
64-bit beats from one kv bus register in the top, and a Q/dO row reaches its
macro through the tile's ``dq_wdata`` (interface note, section "Tile ports").

===========================  ================================================
Item                         Value
===========================  ================================================
Tiles                        8, each with ``LANES`` lanes (4)
Pair rate                    one query-key pair every ``40 / LANES`` cycles
Block                        64 x 16 pairs, 10,240 cycles at four lanes
Loop, tile to top to tile    at most 20 core cycles
Link                         64-bit valid/ready each way on ``fab_clk``
Block transfer               1,536 fabric cycles each way
Memories                     16 x fakeram7_64x256, 3 x fakeram7_256x256,
                             1 x fakeram7_128x64
===========================  ================================================

The units and the signals between them are in the microarchitecture note.

Work split and schedule
-----------------------

The loop order is key outer, query inner. For each key j of a block every
tile keeps its eight dimensions of k_j and v_j (BF16) and the dK_j and dV_j
accumulators (FP32) in an operand set for the 640 cycles of that key. A second
set is loaded with key j+1 in the background. q_i and dO_i come from the
tile's Q/dO memory, and dQ_i is read, updated and written back once per pair.

Each lane is one BF16 multiplier feeding one FP32 adder. Per pair a tile
performs 16 products for its two partial dot products and 24 multiply-adds for
the three updates, so four lanes finish a pair every 10 cycles.

Two pairs are in the loop through the top at once. Pair n's partials leave the
tile, and its P and dS come back at most 20 cycles later while pair n+1's
partials follow 10 cycles behind. The tile stages the operands of every pair
from its products to its last update, and issues a pair's updates in the first
free slots after its P and dS arrive, so the lanes never wait when the loop
takes its full 20 cycles.

The same dQ_i row is revisited only after 64 pairs (640 cycles), so the
read-modify-write of dQ has no read-after-write hazard, also across key and
block boundaries. The first visit of each row in a run (key 0 of step 0)
writes the update without reading, so dQ starts from zero without a clearing
pass. An RTL assertion in the sequencer holds the distance, and the testbench's
back-to-back run shows the zero start.

Top loop budget
~~~~~~~~~~~~~~~

The loop from the tile's partial register to its P/dS input register closes
in at most 20 core cycles. The stages actually built are counted in
``SOFTMAX_LATENCY`` of ``abe_pkg`` and listed in the run records.

Ring exchange
-------------

A run has ``STEPS`` steps. Step s computes buffer s mod 2 with the 64 resident
rows. Step 0 has no exchange, because the second buffer still holds a block
that has not been computed. In every later step the other buffer holds the
block finished in the step before. It is sent downstream as a run block while
the upstream neighbour's finished block refills it in place, word by word. A
block therefore returns to an engine every second step, and a full pass over
2N blocks in a ring of N engines takes 2N steps.

The rules that keep the ring free of deadlock and stale data are in the
interface note, section "Engine phases". The Murphi models and their findings
are in the protocol models note.

Targets
-------

All targets are at the SS corner (0.63 V, 100 C), hold also at FF.

=====================================  =======================================
Target                                 Value
=====================================  =======================================
Core clock                             850 MHz, setup uncertainty 35 ps,
                                       hold uncertainty 8 ps
Fabric clock                           1.0 GHz, asynchronous to core,
                                       setup uncertainty 30 ps, hold 8 ps
Link in / link out                     450 ps input delay / 500 ps output
                                       delay
Core clock insertion delay and skew    at most 595 ps and 100 ps across top
                                       and tiles
Vt mix                                 SLVT at most 28% of cells
Utilization                            tiles 58%, top 52%
Static IR drop                         at most 3% per rail at 1.25 times
                                       power-virus power, at every tile
                                       placement (0.3% tile, 2.1% top at
                                       virus power)
Power virus                            at least 1.2 times the sustained
                                       workload's power
Scan                                   full scan, chains of at most 400
                                       flops
=====================================  =======================================

Sizes and margins
-----------------

The outlines followed from the synthesized cell areas up to the RTL
freeze, and the tile's outline is fixed since then (``ABE_TILE_OUTLINE``,
which the top's die follows). The floorplan step counts every flop as the
scan flop that replaces it, since the swap comes after the floorplan and
adds about a seventh to the area.

The specification estimated 28,000 cells a tile and 18,000 of the top's
own. As built, the tile synthesizes to 19,369 cells at ``LANES`` = 4 (6,618
registers, 3,278 um2 before the scan swap) and the top's own logic to 50,539
cells (8,477 registers, 6,764 um2), both on the RTL at its freeze (below).
These counts are the planned sizes from here on. The top's own logic is 2.8
times its estimate, mostly in the memory wrappers, the link FIFOs and the
softmax unit, and the tile is about 70% of its estimate.

The tables split the synthesized netlists by unit. Tiles, macros, fill and
tap cells are left out. A register or clock gate counts with the unit that
its name gives. The synthesized netlist is flat, so every other cell counts
with the unit of the nearest register or macro that it feeds, except that a
cell fed straight from a macro's read data counts with the memory wrappers.

===========================================  ========  ==========  ======
Tile unit                                    Cells     Registers   Gates
===========================================  ========  ==========  ======
Lanes, four (``g_lane``)                     7,458     1,032       0
Partial sums (``u_partial_sum``)             3,936     636         0
Pair slots, four (``u_operands.g_slot``)     2,741     2,176       8
Operand sets, two (``u_operands.g_set``)     2,204     1,536       40
dQ write-back words (``u_operands.g_dq``)    1,258     512         16
Operand selects (``u_operands``)             651       39          0
Input registers                              622       622         0
Schedule (``u_sched``)                       210       64          0
Output logic and the reset register          289       1           0
Total                                        19,369    6,618       64
===========================================  ========  ==========  ======

The gates column counts clock gates, which are in the cells too. A pair slot
holds the pair's q, dO and dQ rows with its P and dS, and an operand set
the k, v, dK and dV of one key.

=================================================  ========  ==========
Top unit                                           Cells     Registers
=================================================  ========  ==========
Memory wrappers, 20                                13,344    60
Softmax and broadcast (``u_softmax``)              10,015    1,577
Transmit FIFO storage, 8 entries of 256 bits       6,389     2,048
Receive FIFO storage, 8 entries of 257 bits        4,992     2,056
Block buffer control (``u_block_buffer``)          4,964     649
Transmit side, rest (``u_link_tx``)                3,239     506
Receive side, rest (``u_link_rx``)                 3,133     695
Sequencer (``u_sequencer``)                        2,116     529
dQ read-out, tile resets, reset synchronizers      1,571     239
Configuration (``u_cfg``)                          354       84
Memory BIST (``u_mbist``)                          168       34
Tile and port drive, other                         254       0
Total                                              50,539    8,477
=================================================  ========  ==========

The memory wrappers' 13,344 cells are 5,903 whose nearest sink is a macro
pin (the BIST select and the address, data and enable logic after the last
register), 4,896 fed from the read data (the test bypass and the first gate
of each read select), 2,465 in the BIST compare, 60 registers and 20 clock
gates. At the freeze each FIFO entry bit was a flop with a hold mux in
front of it, since the kit has no flop with an enable.

These tables count the netlists of the freeze. Release 1.1 gives every
bank that holds its value under an enable a clock gate in place of its hold
muxes (record ``clock-gating``): 57 more gates in the top, whose own
synthesized netlist falls to 40,875 cells with its 8,477 registers, and 6
more in the tile (the input registers, the write-back word and two partial
sum registers), which falls to 19,189 cells.

The routed netlists are larger by their buffers. The routed tile has 23,366
cells: 19,326 of its synthesized logic, 1,697 hold buffers, 1,047 timing
buffers, 1,009 port buffers, 271 clock buffers and 16 slew buffers. The
routed top has 97,711 cells of its own: 50,740 of logic, 41,802 timing
buffers, 3,135 slew and wire-length buffers, 1,479 hold buffers, 302 clock
buffers and 253 port buffers. The placed top of route run 33 already holds
42,659 timing buffers. The timing repair after placement removed 9,375 and
inserted 9,327, so nearly all of them come from the repair inside
timing-driven global placement, which added 61% (5,382 um2) to the top's
cell area. Over the die, with each tile placement counted, the routed
design has 284,639 cells and 20 macros.

Tile. The core holds the cell area with scan flops at 56%, which the tree
and the hold repair brought to about 61% routed against the 58% target,
and its height over its width is fixed at 0.43. Release 1.2 orders the
scan chains by clock leaf after the tree and drops the buffers behind the
outputs' inverters, which brings the routed tile to 58.4% on the same
outline (record ``tile-area``). Width is rounded to 0.432 um (eight sites,
and a common multiple of the M3 and M5 pitches) and height to two rows. The
die adds two rows above and below the core and 0.432 um at each side.

The aspect sets the top's die, which is four tile widths, three channels
and two margins of 2.16 um wide, and half that tall. We lowered it from
0.4667 to 0.43 (run 22 of ``top-route``) for two reasons:

* Each column must be wide enough for a memory group and a block macro
  side by side. A group (two 33.25 um macros facing a 14.5 um pin channel),
  a 15 um pin channel and a 33.25 um block macro span 129.25 um, which with
  the 1.08 um gap at the tile's end and the 1 um halos fits the column
  pitch (136.08 um in run 28).
* A wider tile gives a larger die, so the die less the eight tiles holds
  the top's cells and macros near the planned 52%. The placed cells of run
  17 of ``top-band`` (12,189 um2) with the macros would fill 52.4% of it.

Top. The band is what the two tile rows leave: a channel along each tile
row, the two memory rows (46.8 um each) and the logic strip between them.
Utilization is the top's own cells and the 20 macros over the die less the
eight tile footprints. The figures below are those of run 28 of
``top-route``, the first top routed clean, with the tile's size from its
routed abstract.

==================================  ==================================
Item                                Value
==================================  ==================================
Tile die                            126.144 x 55.08 um
Top die                             539.136 x 270.0 um
Band between the tile rows          155.52 um (57.24 to 212.76 um)
Channels along the tile rows        23.22 um south, 14.58 um north
Logic strip                         24.12 um
Column pitch                        136.08 um, on a 0.432 um grid
Channels between tiles              9.936 um, 9.960 um in the middle
Macro area, 20 fakerams             33,638 um2
Top cell area, utilization          12,805 um2 routed, 51.6%
==================================  ==================================

The 64-bit kv beats and the Q/dO rows through the tiles took away the two
256-bit broadcasts, of ``kv_rdata`` to the tiles and of the Q/dO write data
to the Q/dO macros, which had been the largest buffer trees on the band.
With the memory groups under their tiles as well, the trial global route of
the placed top came down from 162,275 tracks of overflow (run 17 of
``top-band``) to 33,874 (run 24 of ``top-route``), and no gcell edge is
short of free tracks. What remains lies along the gaps over the middle
columns' groups, where the tiles' memory wires meet the wires between the
centre and the outer tiles. The 57.4% utilization of ``top-band`` belongs to
the earlier floorplan and netlist.

Runs 24, 26 and 27 left 40 to 404 violations after detailed routing, in
the gaps over the middle columns' groups. Run 28 pads every top cell by a
site on each side; its global route overflowed by 12,703 tracks and the
detailed router ended with no violation. The flow's own repair after global
routing is skipped, since it buffered 28,090 nets for sharper edges, which
no limit asks for. Setup and hold are repaired on the global routes, and
slew and load on placement estimates (``top-route``). The routed top is
then extracted and repaired once more. Where setup stays under 10 ps after
that, the LVT and RVT cells on those paths are swapped to their SLVT twins,
which keep footprint and pins, so no wire is routed again
(``flow/common/vt_swap.tcl``).

RTL freeze. The RTL is frozen at the commit that takes the registered
``link_in_ready`` back out, with the dQ read-out in two halves. The outline is a die of
539.136 x 270.0 um, four tiles of 126.144 x 55.08 um and three channels
wide and half as tall, the size at which the tile's measured cells (3,935
um2 with scan flops, placed at 56%) reach 61.0% routed and the top's 51.2%
(route run 30 of ``top-route``). Later RTL changes need a reason from a
report, a review or a failing test.

Floorplan
---------

Tile. Every pin stands on the south edge, which faces the band in both tile
rows. All pins are on M5, in six sections from west to east, each as wide
as its share of the pins: ``qdo_rdata``, ``dq_rdata``, ``dq_wvalid`` with
``dq_wdata``, reset and test, ``kv_rdata``, then the operand load,
sequencer, broadcast, partial and write-back ports. The memory data pins
come first so that they stand over the tile's memory group. Each section
keeps its bit order. ``core_clk`` stands at the middle of the edge. The
tile routes on M2 to M6.

Top. Tile t stands in column t mod 4, counted from the west, in the north
row for t below 4. In the western columns north tiles stand R0 and south
tiles MX. The eastern columns' tiles are mirrored again (MY north, R180
south), so that their memory pins come at their east ends. The tile's M5
tracks start 0.012 um from its edge, so a mirrored tile moves 0.024 um east
to keep its pins on the top's tracks. This is why every tile pin is on M5,
since with pins on M3 as well the macro placer could not align them
(run 24 of ``top-route``).

Each tile's Q/dO and dQ macros form a group in the band half next to the
tile, facing a 14.5 um pin channel. The group stands under the tile's
memory pins, 1.08 um in from the tile's west end in the western columns and
from its east end in the eastern ones. The Q/dO macro is on the side of the
tile's ``qdo_rdata`` pins, so a tile's 768 data wires leave the pin channel
straight towards the tile. Two block macros face one 15 um pin channel at
the centre of the band, between the middle columns' groups. The third block
macro follows the first column's group and the L/D macro the third
column's, each with a 15 um pin channel to its west. The block macros
stand at mid-band and span both halves, and the L/D macro is level with the
south memory row. No macro is rotated, since all fakeram pins lie on M4
along one edge.

The memory rows stand off the tile rows by a channel with rows of its own,
where the tile's wires leave its pins and get their buffers: 23.22 um along
the south tiles and 14.58 um along the north ones. The south channel is the
wider because the fakeram's read data pins lie at the south end of its pin
edge, so that the south row's read data all leaves into it. The logic strip
of 24.12 um between the memory rows holds the link and test pins. Above and
below the block macros the band is open for about 35.8 um. The third block
macro stands mirrored (MX), so that its read data pins face the strip. Run 23 of
``top-route`` gave the strip's height to the gaps, and run 25 kept the
logic out of the gaps with soft blockages. Both made overflow and timing
worse and were dropped.

Placement blockages cover the channels between tiles, every gap under
14 um between a macro and the core edge, and gaps under 6 um between two
macros. Tap insertion drops row pieces under 14 um, which would get no tap,
so these gaps carry routing only. So do the memory and block pin channels,
which are under 14 um once the 1 um halos are taken off. The top routes on
M2 to M7.

Top pins: the link-in ports, ``fab_clk``, both resets, ``test_mode``,
``scan_en`` and the BIST ports stand on the west edge of the logic strip,
the link-out ports on the east edge. Scan ports of the tiles in the two
western columns and of the first half of each group of the top's own chains
go west, the rest east. A tile's scan ports stand in the channel along its
row.
``core_clk`` stands on the south edge at the south-west corner. Pins on the
west and east edges use M4 and M6, and on the south edge M5.

Scan. Every DFFHQN becomes the SDFH of the same drive and Vt after the
floorplan. After global placement the chains are cut per clock domain: the
tile's 18 ``core_clk`` chains, the top's 24 ``core_clk`` and 8 ``fab_clk``
chains, and each tile's chains passed straight between its pins and the
top's scan ports. Each domain's flops are split into equal columns by x, and
a chain runs up the west half of its column and back down the east half. A
flop whose output feeds only the next flop, directly or through one inverter
or buffer, is kept just ahead of it, so a synchronizer's first stage feeds
nothing but its second stage. ``scripts/check_floorplan.py`` traces the
chains in the placed layout. Once the tile's tree is built, each of its
chains keeps its flops and ends and is regrouped by clock leaf ahead of the
hold repair, since a hop between leaves, most of all between two gates'
branches, needs a hold buffer where a hop within one leaf never did
(record ``tile-area``).

Spare cells
-----------

Since release 1.4 both levels carry islands of spare cells, so that a fix
found after tape-out can be made in the metal layers alone. Each island
holds the same 24 cells, listed in ``flow/common/spare_mix.tsv``.

We derived the mix from the one change made so far after layout, the error
count of release 1.3 (record ``eco-error-count``). That change needed
17 registers (16 scan flops and one clock gate), 76 branch buffers beside
drivers whose new loads stood far away, and about 150 gates, mostly AND2,
OA22, OA331, AND3 and OA332, with inverters. To these we added the families
that each level's netlist uses most (release 1.3's final netlists): INV,
AO32, OA332, BUF, AND2 and NOR2 in the tile, BUF, AO32, INV, AO21 and
OA332 in the top.

=======================  ========================  =====  ===========
Role                     Cell (RVT)                Count  Inputs tied
=======================  ========================  =====  ===========
Scan flop                SDFHx1                    2      low
Clock gate               ICGx3                     1      low
NAND2, AND2, AND3        NAND2x1, AND2x2, AND3x1   3      high
NOR2, OR2                NOR2x1, OR2x2             2      low
AOI21, OAI21             AOI21x1, OAI21x1          2      high, low
XOR2, XNOR2              XOR2x1, XNOR2x1           2      low, high
2:1 mux                  AO22x1                    1      high
AO32, OA332              AO32x1, OA332x1           2      high, low
Inverter                 INVx1, INVx4              3      low
Buffer                   BUFx2, BUFx4              3      low
Tie cells                TIELOx1, TIEHIx1          3      none
=======================  ========================  =====  ===========

The kit has no MUX2 cell, so the AO22 stands in for the mux, with one of
the island's inverters on the select. INV and BUF come at two drives each,
and the weaker ones twice, since the branch buffers and inverters were the
commonest cells of the ECO. The cells are RVT, the flops' flavour, so that
they add nothing to the SLVT share. One island is 11.12 um of row, 3.00 um2.

Every spare input sits on a tie net of its own island. The flops' D, SI, SE
and CLK and the clock gate's ENA, SE and CLK share one tie-low cell, the
gates' low inputs a second and their high inputs a tie-high cell, so that
no tie net carries more than 23 inputs. No spare output drives a load. A
spare flop's clock is thus a constant, and it is in no chain and no sink of
any tree.

Placement. The islands stand on a regular grid over the level's
standard-cell area, each at its field's centre. A field whose centre lies on
a macro, its 1 um halo, a placement blockage or a place without rows moves
its island to the nearest point within 16 um where a box of 8 um by 12 rows
around it is clear of all of these, and gets no island if there is none.
The tiles' channels and the memory and block pin channels are placement
blockages or rowless (section "Floorplan"), so no island stands in them.
The grid was chosen so that every standard cell lies within about 25 um of
an island. The spare check measures this on the routed layout, as the
straight distance from each cell's centre to the nearest island's centre,
and fails it over 27.5 um.

==========================  ==================  ==================
Figure                      Tile                Top
==========================  ==================  ==================
Area covered (um)           core, 125.3 x 54.0  band, 534.8 x 155.5
Grid, field size (um)       4 x 2, 31.3 x 27.0  16 x 5, 33.4 x 31.1
Islands                     8                   61
Spares                      192                 1,464
Share of standard cells     0.90%               1.41%
Spare area                  24.0 um2            183.2 um2
Farthest cell from island   20.5 um             24.3 um
==========================  ==================  ==================

The share, area and distance are those of release 1.5's layouts, as
``make spares`` gives them. The top loses 19 of its 80
fields to the memory rows and the block macros, and the cells in the gaps
between those macros are reached from the islands shifted into the gaps.
The top carries 1.4% of its cells as spares, over the 1% aimed at. With
52 islands a trial of release 1.4 stood at 50.95%, under its band, and its
farthest cell at 26.0 um (record ``spare-cells``).

Utilization. The tile's own repair moves its area by more than the spares
take. The first tile with spares read 59.1%, since after the tree no path
missed and the placement stage's buffers stayed. The tile's repair after
the tree now aims at +50 ps of setup, the least the tile may read at
sign-off, which reworks the near paths on the real clocks: 58.8% with the
spares. Both levels stay in their bands: the tile at 58.8%, 0.2 points
under its upper edge, and the top at 51.6%.

Insertion and protection. ``flow/common/spare_cells.tcl`` creates the
islands after global placement, once the chains are stitched, so no spare
joins a chain. Every spare is named ``spare_iNN_ROLE`` and every tie net
``spare_iNN_ROLE_net``, and scripts and checks find them by the prefix
``spare_`` alone. All spares but the flops and the clock gate, and all tie
nets, are set dont_touch, which keeps repair, hold fixing and the port
scripts off them. The flops and the gate take dont_touch once the tree is
built, since the tree builder has stopped on a dont_touch flop. Until then
their clock pins are tied, so nothing times a path through them, and the
barred cells list keeps repair from resizing them. Detailed placement
legalizes the islands among the logic, and ``flow/common/spare_lock.tcl``
then fixes every spare in place, records where it stands, and fails if a
spare lies over 8 um from its island's centre or over 16 um from its tie
cell. The tree step's swap of clock gates to SLVT skips the spares.

Own checks and spares. The placement check leaves out the spare flops'
tied clock pins under the warning on unclocked register pins, and nothing
else. The floorplan check leaves spare flops out of the chains it counts,
by prefix, and fails if a chain reaches one. The clock tree check counts
the spares' clock pins and fails if one carries a clock. The scan shift
check fails if a spare's scan input or output joins a chain. Utilization,
cell area and the SLVT share count the spares as cells, since they are
placed and powered, and show them apart. The four-state reset and BIST
runs judge ports, not flops, so the spare flops, which stay unknown, count
nowhere. ``make spares`` writes each routed level's list and the own check
``spares`` confirms every planned spare (own checks note, section "Spare
cells").

Timing
------

``core_clk`` runs at 1,176 ps with 35 ps of setup and 8 ps of hold
uncertainty, and ``fab_clk`` at 1,000 ps with 30 ps and 8 ps. Both run at
10 ns in shift. The constraints are written in ps and fF. Every mode carries
5% early and late derates on cells and nets, and the fakerams, whose views
are typical only, 10% on their cells.

Port budgets count from the mean clock arrival at the registers, through
the sign-off helper. Before the tree that is the clock's edge. The flow
reads the constraints again right after the tree is built, so that the
budgets then count from a register near the mean arrival, and repairs
timing against them.

==================================================  =========  =========
Tile port group                                     Max (ps)   Min (ps)
==================================================  =========  =========
``qdo_rdata``, ``dq_rdata``                         750 in     100 in
``kv_rdata``, ``kv_load_*``, ``qdo_load_valid``     600 in     40 in
``seq_*``, ``bc_*``                                 600 in     40 in
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``  600 in     40 in
``part_*``, ``acc_*``, ``dq_w*``, ``scan_out``      800 out    0 out
==================================================  =========  =========

The Q/dO and dQ read data reaches the tile's input registers in one cycle.
The top's share of that path is the macro access (218 ps in the typical
view, 240 ps with its 10% derate), the test bypass, which is the only gate,
and the wire from the band to the tile edge. We estimated about 520 ps in
all, with the macro clock at the register clock, when the 3:1 block select
was on the path as well. The tile's inputs therefore arrive at 750 ps, which
leaves the top about 230 ps of margin or more and the tile 391 ps from its
pin to its input register.

Block read data no longer goes from a macro to the tiles. It passes the
3:1 memory select and the beat select into the top's kv bus register, which
drives ``kv_rdata`` with no gate after it, so ``kv_rdata`` takes the budget
of the other inputs from the top's registers. These arrive at 600 ps, and
the tile's register outputs leave it 341 ps to reach its pins, since the
top takes 800 ps to its flight registers and to the Q/dO and dQ macros.

The link ports carry the specification's budgets: 450 ps at the inputs and
500 ps at the outputs, against ``fab_clk``. The top's test ports take
200 ps at the inputs, and its test and BIST outputs 400 ps.

Crossings between ``core_clk`` and ``fab_clk`` are bounded to one fabric
period with the clock trees left out, and their hold checks are dropped. The
two asynchronous resets and ``mbist_en``, which enters a synchronizer in each
domain, are bounded the same way. No clock groups or
blanket false paths are used.

Hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~

The worst hold slack of the flat ``func`` run at FF is +6.2 ps (own flat
timing check on route run 33). It lies in every tile, on a scan hop from
``u_partial_sum.g_serial[1].have_first`` to the ``SI`` pin of
``u_operands.g_slot[0].dq[247]``. The launching flop sits on an ungated
leaf and the capturing flop behind the slot's row clock gate, so the
capture clock comes 23 ps later, and the flop's clock to output of 41.6 ps
is all that the path has. The tile's own sign-off reads the same path at
+6.2 ps, and the top's own worst at FF is +10.9 ps, also a scan hop (in
``u_softmax``).

We compared the hold slack of each of the 127,794 register and macro data
inputs at FF in a flat session on the check's inputs, which gives the
check's figures again, against each level's own sign-off. Every endpoint
whose two figures lie more than 0.1 ps apart is fed from the other level or
from a port:

=================================================  ========  ==============
Endpoints                                          Count     Flat less
                                                             alone (ps)
=================================================  ========  ==============
Tiles, fed from the tile's input pins, apart       5,127     -4.0 to +325.6
Tiles, the rest                                    100,633   -0.07 to +0.07
Top, fed from a tile's outputs, apart              4,412     -5.7 to -0.1
Top, first flops of the east scan inputs           24        +4.7
Top, the rest                                      17,598    -0.1 to +0.1
=================================================  ========  ==============

The 24 scan input paths gain because their budgets count from the mean
clock arrival, which the flat run takes over the tiles' registers as well.

Hold inside a block thus reads the same flat as alone. The flat run reads
up to 4 to 6 ps worse only on paths that cross a tile's pins. Alone, the
tile times its inputs against the minimum input delays of its port budgets
(40 ps, or 100 ps for the memory read data), and the top times the tile's
outputs through the tile's timing view. Three tile inputs come out worse
flat, by up to 4.0 ps (``in_qdo_load`` of ``u_tile[1]``, +43.0 ps flat), and
4,412 top inputs fed from the tiles, by up to 5.7 ps (the Q/dO and dQ macro
write data from ``dq_wdata``, +44.5 ps flat). Every crossing path keeps at
least +23.9 ps flat (``in_kv[9]`` of ``u_tile[0]``) and +37.3 ps on the top
side (``u_softmax.in_dp``). The own flat check covers these paths, since it
times both netlists together with their extracted parasitics, and a miss
on them fails it even where both levels pass alone.

Clock tree
----------

``core_clk`` enters on M5 at the south edge, 4 um from the south-west
corner. Its first net runs unbuffered on M7, with the tree's non-default
rule, 56 um north over the west end of the south-west tile to the root
buffer at the band's west end (6.1, 58.3 um). The margins and the
channels between tiles carry no buffer, since they stand under placement
blockages. The rest of the top's tree is the tree builder's own, built on
M5's wire values with LVT buffers and a skew bound of 30 ps, and every
buffer stands in the band:

* A trunk of three buffers runs east along the south channel and across
  the south memory row to the logic strip, east of the centre (122.0, 58.3
  um, then 222.2, 84.5 um, then 311.6, 128.8 um).
* From the strip the tree splits west and east and reaches the channels
  along both tile rows. The top's registers are 10 or 11 buffers below the
  pin, the tiles' clock pins 7 or 8, and the macros' clock pins 11 or 12,
  counting the memory wrapper's clock gate.
* It holds 229 buffers (181 BUFx8, 18 BUFx12f and 30 BUFx16f) and the 20
  wrapper clock gates in SLVT. ``fab_clk`` has a tree of its own from the
  west edge of the strip, 73 buffers in six levels.

The far north-east tile (``u_tile[3]``) is reached through seven buffers:
the root and the trunk, a BUFx16f and a BUFx12f in the strip (325.2, 129.1
and 378.4, 132.6 um), and a BUFx8 leaf in the north channel (451.4, 209.3
um) beside the tile's clock pin, about 680 um from the corner pin in
Manhattan distance between the buffers. Since the builder balances every
sink, this tile's pin is the earliest of the eight rather than the latest.

The tile's own tree starts at an SLVT BUFx16f just above its clock pin at
the middle of the south edge. It holds 271 SLVT buffers and the tile's 64
clock gates, swapped to SLVT before the tree is built, and puts every
register 3 to 5 buffers and gates below the pin. The signed-off tile reads
142.6 ps of mean insertion at SS (110 ps at TT, 94 ps at FF) and 21.0 ps
of skew (``tile-signoff``). The tile's view gives the builder its
insertion, so the top brings the tile pins that much ahead of its own
registers.

The split at SS on the sign-off parasitics of route run 33, with the 5%
late derate, is below. The first three rows come from the top timed
alone, with the tiles as their timing views, and the last from the own
clock tree check, which times top and tiles flat.

=========================================  =====================
Clock pins                                 Arrival at SS (ps)
=========================================  =====================
Tile clock pins (top's share)              329.3 to 355.8
Top registers                              490.0 to 507.1
Macro clock pins                           494.1 to 516.5
Registers of top and tiles, flat           465.0 to 514.0
=========================================  =====================

The flat check reads 514.0 ps of insertion and 48.9 ps of skew over 58,891
register clock pins, against 595 ps and 100 ps. The latest registers are in
``u_tile[1]`` (its pin at 355.8 ps and its own tree adding up to 158 ps),
the earliest in ``u_tile[3]`` (465.0 ps).

The first plan's corner wire and trunk were tried on the placed top of run
26 as a root buffer at the band's west end, with the tree built below it.
The registers then arrived 90 ps later (562 to 581 ps), so the builder's
own tree from the corner pin is kept (``top-route``, clock tree study). Its
first net takes the place of the corner wire, and the router puts it on M7.

The memories' clock pins are not clocked early. They hang on the register
tree behind their wrappers' clock gates and a BUFx16f and arrive with the
registers, a few ps later on average. The fakerams' 50 ps input hold is met
without the offset. The macro inputs come from registers through the
select logic in front of the macro (the wrapper's BIST select, and for the
block memories the port select), and at FF the register's clock to output
and that logic cover the hold time and the macro clock's lag. The
worst hold into a macro at FF in top sign-off run 6 is +21.1 ps, at
``u_block_buffer.g_port[1]`` ``addr_in[6]`` from ``u_sequencer.cmp_addr[6]``:

======================================================  ===========
Path at FF, ``func``                                    ps
======================================================  ===========
Launch register clock (early)                           283.3
Clock to output, inverter, timing buffer                +63.0
Address select in front of the pin (AO221), wire        +29.9
Data at the macro pin                                   376.2
Macro clock (late), behind the wrapper's gate           332.3
Uncertainty, less the common path's credit              +8.0, -35.2
Hold time of the fakeram view                           +50.0
Required                                                355.1
======================================================  ===========

The hold repair put 1,479 hold buffers into the top, and only 113 of them
stand in the buffer chains right before a macro pin (96 of the 5,095 driven
macro inputs), against the 25,000 or so that the plan feared without the
offset.

Power
-----

The grid was sized before it was built for 35.1 mW a tile (run
``grid-sizing``), the timer's estimate of the placed tile with every input
toggling on half of the cycles, which gave about 50 mA a tile and 640 mA
for the die at 0.7 V. The virus run on route run 33 measured 8.75 mW a
tile (12.5 mA) and 90.6 mW for the top's own cells and memories, 160.6 mW
in all (229 mA), so the tile grid carries about a quarter of the current
that it was sized for and the top's grid about a third. The figures below are the drop runs of run ``top-ir`` on that
layout, at virus power.

The limit of 3% at 1.25 times virus power is 2.4% at virus power, shared
as 0.3% (2.1 mV) in the tile and 2.1% (14.7 mV) in the top.

Tile grid. Rails on M1 and M2, M5 straps of 0.12 um every 2.7 um and M6
straps of 0.288 um every 5.4 um, which are the tile's supply pins. The top
joins each M6 pin only where one of its M7 straps crosses it, every 10.8 um,
so the tile's drop run is fed at those crossings alone. Over ``u_tile[2]``
and ``u_tile[6]`` a pin has 11 crossings, over the other columns 12, and a
pin runs on for up to 10.2 um beyond its outermost crossing.

Top grid. The bumps stand at 50 um pitch over the die, VDD and VSS in a
checkerboard. M8 and M9 straps are 2 um wide, the widest these layers take,
with VDD and VSS in pairs every 6.25 um. The first pair is centred 24.0 um
from the south and west edges, and the bumps stand over it and over every
eighth pair after it, 28 for VDD and 27 for VSS. The supply pins are the
pieces of the M9 straps that lie across a 16 um pad at each bump, two a pad
(one at the three VDD pads of the west column, which have no VDD strap
west of them), so the top is fed at 53 VDD and 54 VSS shapes. M7 straps of
0.544 um every 10.8 um run over the whole die and join the tiles' M6 pins.
The band has the tile's M5 and M6 straps, and the memory macros' M4 supply
pins meet M5 straps over each macro.

=====================================  ==========  ==========
Drop at virus power                    VDD (mV)    VSS (mV)
=====================================  ==========  ==========
Tile, fed at its crossings             1.61        1.36
Top, worst cell in the band            4.26        3.38
Top, at the worst tile's terminal      9.80        8.66
Both levels at the worst tile          11.41       10.02
The same times 1.25                    2.04%       1.79%
=====================================  ==========  ==========

The tile's figures are those of its run fed at the crossings of
``u_tile[2]``, which the tile's sign-off uses. Fed at the crossings of the
other columns it gave 1.54 to 1.61 mV on VDD and 1.35 to 1.38 mV on VSS, and
fed along the whole of its pins 1.43 and 1.21 mV. Both levels stay inside
their shares, the tile at 0.23% against 0.3% and the top at 1.40% against
2.1%.

The drop analysis draws each tile's current from one point of each of its
M6 pins, under the tile's centre, so the current runs along the pins from
the crossings to that point. The top's figure at a tile's terminal therefore
includes a drop along the tile's own pins that the tile's run counts again.
From the branch currents of the same run this part is up to about 10 mV
on VDD and 9 mV on VSS, so the sum above is an upper bound. The project's drop check
adds the two levels at every placement in the same way.

Verification plan
-----------------

The reference model (``model/``) is bit-exact and writes the testbench's
vectors into ``tests/cases/``. The testbench is written from the interface
note by an author other than the RTL's. Its runs are listed in the testbench
README. The assertions that the plan asks for live in the RTL, since the
sign-off bench may not reach inside the design:

* loop latency at most 20 cycles (``abe_tile``),
* dQ read-after-write distance (``abe_sequencer``),
* the refill interlock and the in-place rule (``abe_sequencer``,
  ``abe_block_buffer``),
* FIFO overflow and underflow (``abe_async_fifo``).

Fixed synchronizer delays can hide a crossing fault, so the reset runs are
run again with synchronizers that take a changed bit one cycle late at
random. Only those runs set the define that turns this on in the
synchronizer wrapper (testbench README, section "Synchronizer jitter
runs").
