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

The outlines follow from the synthesized cell areas. The floorplan step
counts every flop as the scan flop that replaces it, since the swap comes
after the floorplan and adds about a seventh to the area.

The tile with 64-bit kv beats synthesizes to 19,369 cells at ``LANES`` = 4.
No run record holds this netlist's synthesis yet, so its registers and cell
area and the top's own cells on it are not given here. Before the change
the tile came to 20,630 cells at four lanes (the tile that run 17 of
``top-band`` read) and 16,198 at two (``ci-timing``). Four lanes come nearer
the planned 28,000 cells a tile and are the count built. The top's own
logic then came to 49,235 cells (run 17 of ``top-band``), 2.7 times its
planned 18,000.

Tile. The core holds the cell area with scan flops at 56%, which the tree
and the hold repair bring to about 61% routed against the 58% target, and
its height over its width is fixed at 0.43. Width is rounded to 0.432 um (eight sites,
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
Channels between tiles              9.936 um
Macro area, 20 fakerams             33,638 um2
Top cell area, utilization          12,376 um2 routed, 51.1%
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
slew and load on placement estimates (``top-route``).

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
chains in the placed layout.

Clock
-----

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
500 ps at the outputs, against ``fab_clk``. The top's test and BIST ports
take 200 ps at the inputs and 400 ps at the outputs.

Crossings between ``core_clk`` and ``fab_clk`` are bounded to one fabric
period with the clock trees left out, and their hold checks are dropped. The
two asynchronous resets are bounded the same way. No clock groups or
blanket false paths are used.

The tile's tree runs from its clock pin at the middle of the south edge,
with SLVT buffers on M5 wire values. The signed-off tile reads 142.6 ps of
mean insertion at SS (110 ps at TT, 94 ps at FF) and 21.0 ps of skew
(record ``tile-signoff``), which leaves the top about 450 ps of the 595 ps
cap for its part of the tree.

The top's tree is built by the tree builder alone, with LVT buffers on M5
wire values, from the clock pin at the south-west corner of the south edge.
The tiles' clock pins are sinks with the tile views' insertion delay, so the
builder brings them about 140 ps ahead of the top's registers. On the
routed top of run 28 the flow's final report reads a mean register clock
arrival of 467.5 ps at SS. On placement parasitics after the tree, the
top's registers arrived at 474 to 484 ps, the tiles' registers (clock pin
plus the view's 144 ps) at 467 to 474 ps and the macros at 474 to 489 ps
(a scratch study on run 26, ``top-route``). The flat figure across top and
tiles is the own clock tree check's.

The plan's corner wire and trunk were tried in that study as a root buffer
at the band's west end, with the tree built below it. The registers then
arrived 90 ps later (562 to 581 ps), so the tree builder's own tree from
the corner pin is kept. The macro clock pins stay on the register tree
through their clock gates, and arrive with the registers rather than 50 ps
ahead of them.

Power
-----

The grid is sized for the virus current before it is built. The figure used
is 35.1 mW a tile (run ``grid-sizing``), the timer's power estimate of the
placed tile at TT with every input toggling on half of the cycles. That is
about 5 W/mm2 over the tile's die, and we take it as the virus power until
the virus run measures it. The
top's own cells are taken at the same density, and the 20 macros at the
specification's 64.5 mW in all. At 0.7 V that is about 50 mA a tile and
about 640 mA for the die.

The limit of 3% at 1.25 times virus power is 2.4% at virus power, shared
as 0.3% (2.1 mV) in the tile and 2.1% (14.7 mV) in the top. Resistances are
the platform's per-um figures for minimum-width wires (M1 70, M2 46, M5 19,
M6 12, M7 12.5 ohm/um; V2 to V4 17.2 and 11.8 ohm a cut) and 0.34 ohm a
square on M8 and M9.

Tile grid, at 7.4 uA/um2:

==============================  =====================  ==========
Part                            Choice                 Drop (mV)
==============================  =====================  ==========
M1 and M2 rails                 0.018 um, every row    0.10
M2 to M5 via stacks             one cut a level        0.50
M5 straps                       0.12 um, pitch 2.7     0.28
M6 straps (the tile's pins)     0.288 um, pitch 5.4    fed as pins
Sum                                                    0.88
==============================  =====================  ==========

The sum is 0.13%, under the tile's 0.3%. M5 straps every 5.4 um would have
given 1.96 mV, too near the share to keep.

Top grid. The bumps stand at 50 um pitch over the die, VDD and VSS in a
checkerboard, so each rail has a bump every 5,000 um2 and each VDD bump
carries about 26 mA. M8 and M9 straps are 2 um wide, the widest these
layers take, with VDD and VSS in pairs every 6.25 um, so a pair runs under
every bump row and column. M7 straps of 0.544 um every 10.8 um run over the
whole die and join the tiles' M6 pins. The band has the tile's M5 and M6
straps, and the memory macros' M4 supply pins meet M5 straps over each
macro.

==============================  ==========
Part                            Drop (mV)
==============================  ==========
M8 and M9 mesh to each bump     2.3
M7 straps between M8 straps     1.1
Tile M6 between M7 straps       0.8
Vias M6 to M9                   0.5
Sum                             4.7
==============================  ==========

The sum is 0.67%, a third of the top's 2.1%. The mesh figure comes from a
uniform sheet fed at discs of the pad's size and is the least certain part,
which is why the margin is kept. These are estimates before any IR run. The
sign-off feed points will cover each bump's pad on the strap beneath it.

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
