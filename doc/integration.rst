Integration notes
=================

Muar-ABE is one hard block, ``abe_top``, of 539.136 x 270.0 um, placed 32
times on the die, one engine for each attention core. Inside it stand eight
copies of the compute tile ``abe_tile`` and 20 memory macros, all delivered
as part of the block. The engines are joined into a ring by their links on
``fab_clk``, fed from bumps over their whole outline, and clocked by the
chip's core clock at their south-west corner. The ports, packets and
registers are in the interface note. Figures below come from release 1.5
unless they name another: both levels built from synthesis in a clean
checkout for sign-off run 13 (record ``top-signoff``), the project's own
checks on that run's outputs, and the hand-off views built from it. Both levels have
SIGNOFF PASS. The design is not signed off, since one own check misses its
target, and the README lists what is open.

What release 1.5 changes for integration
----------------------------------------

* ``mbist_en`` is asynchronous. It enters a two-flop synchronizer in each
  clock domain, and its bound is that of the resets (port budget table).
  The BIST ends one core cycle later than before, after 2,571 core cycles.
* A packet dropped for its type or length with a length of 4,093 to 4,095
  words no longer sets ``discarded``.
* ``abe_tile_shift.sdc`` times the tile's ``rst_n`` in shift, since the
  top's tile reset register is on a scan chain.
* The top is a new layout, so every top view is new. The tile's layout is
  release 1.4's, and its views are unchanged. The link budgets are met in
  every mode and corner (sign-off run 13). The ``core_clk`` tree reaches its
  latest register at 537.8 ps, 20.2 ps later than in release 1.4, with 64.1 ps
  of spread. The top's hold at the fast corner is +7.4 ps and its setup at
  SS +14.3 ps, the least on the link input ports.

What release 1.4 changed for integration
----------------------------------------

* The error count moved into the RTL and both levels were laid out anew.
* Both levels carry spare cells, listed in ``abe_tile_spares.tsv`` and
  ``abe_top_spares.tsv`` (section "Spare cells" below).

What release 1.3 changed for integration
----------------------------------------

* Status bits [31:16] hold the error count (interface note, status
  register). Release 1.2 and earlier read 0 there. Host software that
  compared the whole status word with a value must mask the count or
  expect it.
* The ports, pins, outline, abstract, supply pins and the tile are those of
  release 1.2, and so are the clock trees, apart from the count's clock
  gate on the core clock tree inside the block. The link budgets are met
  in every mode and corner (sign-off run 11).
* The top's Liberty views are now written from sign-off's extraction of
  their corner, which the hand-off also ships, in place of the flow's. The
  core clock's tree paths in them read 6 to 8 ps longer than release 1.2's
  for that reason, and the ``fab_clk`` paths up to 1.6 ps shorter.
* The scan chain of ``scan_in[158]`` holds 263 flops (247 in release 1.2),
  with the same ends.

Placement and pins
------------------

The block routes signals on M1 to M7 and carries its supply on M8 and M9.
Its abstract blocks M1 to M7 over the whole outline, so the chip reaches
the engine's signals only at its pins. On M8 and M9 it blocks only the
supply straps outside the supply pins, and the chip may run its own wires
between them. Pins on the west and east edges alternate between M4 and M6,
and ``core_clk`` is on M5.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 30

   * - Ports
     - Edge
     - Layer
     - Place (um from the south-west corner)
   * - ``link_in_valid``, ``link_in_data``, ``link_in_ready``
     - west
     - M4, M6
     - y 127.3 to 151.4
   * - ``link_out_valid``, ``link_out_data``, ``link_out_ready``
     - east
     - M4, M6
     - y 127.3 to 150.5
   * - ``fab_clk``
     - west
     - M4
     - y 129.3
   * - ``core_rst_n``, ``fab_rst_n``
     - west
     - M6, M4
     - y 145.2, y 133.4
   * - ``test_mode``, ``scan_en``
     - west
     - M6
     - y 130.5, y 129.1
   * - ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - west
     - M4
     - y 149.6 to 150.2
   * - ``scan_in``, ``scan_out`` bits 0-35, 72-107, 144-155, 168-171
     - west
     - M4, M6
     - y 57.3 to 212.7
   * - ``scan_in``, ``scan_out`` bits 36-71, 108-143, 156-167, 172-175
     - east
     - M4, M6
     - y 57.3 to 212.7
   * - ``core_clk``
     - south
     - M5
     - x 4.0
   * - ``VDD``, ``VSS``
     - top
     - M9
     - bump map below

The link pins of both edges stand at the same height, so engines placed side
by side in a row face each other's links. A tile's scan ports stand in the
channel along its row.

Ring connection
---------------

Each engine's ``link_out`` drives the next engine's ``link_in`` on
``fab_clk``. The link is a valid/ready stream, and each end was signed off
against the budgets below. The chip times the link between two engines with
both engines' Liberty views, the wire between the east and west pins and the
``fab_clk`` skew between the two engines.

The host sits on one link of the ring and sends packets between the packets
that pass it. It keeps to the host rules of the interface note: read
requests only into an idle ring, one at a time, ``STATUS_HOPS`` set to the
number of engines minus one, and the same ``STEPS`` everywhere. A run is set
up in this order:

1. Configuration writes (``STEPS``, ``SCALE_LOG2E``, ``SCALE``,
   ``STATUS_HOPS``) to every engine, by hop count.
2. 64 row loads to every engine.
3. Two load blocks to every engine.
4. One start packet with a hop count of the number of engines minus one.

The host then waits for every engine's end-of-run status packet before it
reads results.

Clocks
------

``core_clk`` runs at 850 MHz and enters on the south edge at the south-west
corner, where the chip's clock spine drops it. One tree from that pin
reaches the registers and macros of the top and the registers of all eight
tiles. ``fab_clk`` runs at 1.0 GHz, enters on the west edge of the central
band and is balanced between the link-in and link-out ends. The two clocks
are asynchronous to each other.

For balancing ``core_clk`` with the neighbouring engines, the figures are:

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Figure
     - Value
     - Source
   * - ``core_clk`` latest register arrival, flat over top and tiles, and its
       spread (limits 595 ps and 100 ps)
     - 537.8 ps, 64.1 ps over 58,911 register clock pins
     - own clock tree check, sign-off run 13
   * - ``core_clk`` clock tree path in ``abe_top_slow.lib``
     - 407.1 to 485.2 ps
     - hand-off views of release 1.5
   * - ``core_clk`` clock tree path at TT and FF
     - 316.2 to 387.2 ps, 265.4 to 332.1 ps
     - hand-off views of release 1.5
   * - ``fab_clk`` clock tree path at SS, TT and FF
     - 324.0 to 363.1 ps, 245.4 to 279.6 ps, 199.8 to 232.1 ps
     - hand-off views of release 1.5

The flat figure is the late arrival with the constraints' 5% derate and
their driver at the clock pin, at SS. The Liberty's clock tree paths are
nominal and taken from an ideal edge at the pin, so they read lower. The flat
figure is the one to balance on.

Port budgets
------------

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load,
with 5% early and late derates on cells and wires. Budgets count from the
mean clock arrival at the engine's own registers, not from the clock pin.
The clocks run at 1,176 ps (``core_clk``) and 1,000 ps (``fab_clk``) in
``func`` and ``mbist``, and both at 10 ns in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 38 12 25 25

   * - Ports
     - Clock
     - ``func``, ``mbist``
     - ``shift``
   * - ``link_in_valid``, ``link_in_data``, ``link_out_ready``
     - fab_clk
     - input 0 to 450 ps
     - input 0 to 450 ps
   * - ``link_out_valid``, ``link_out_data``, ``link_in_ready``
     - fab_clk
     - output 0 to 500 ps
     - output 0 to 500 ps
   * - ``test_mode``, ``scan_en``
     - core_clk
     - static, input 20 to 200 ps
     - static, input 20 to 200 ps
   * - ``mbist_en``
     - none
     - asynchronous, at most 1,000 ps from ``core_clk``'s edge, no hold check
     - held low
   * - ``scan_in`` bits 0-167
     - core_clk
     - input 20 to 200 ps
     - input 20 to 200 ps
   * - ``scan_in`` bits 168-175
     - fab_clk
     - input 20 to 200 ps
     - input 20 to 200 ps
   * - ``scan_out`` bits 0-167, ``mbist_done``, ``mbist_fail``
     - core_clk
     - output 0 to 400 ps
     - output 0 to 400 ps
   * - ``scan_out`` bits 168-175
     - fab_clk
     - output 0 to 400 ps
     - output 0 to 400 ps
   * - ``core_rst_n``, ``fab_rst_n``
     - own clock
     - at most 1,000 ps from the clock's edge, no hold check
     - held high

Every mode holds ``test_mode`` and ``scan_en`` at a constant, so sign-off
does not time them. Their budget is what the chip must meet when it drives
them. ``test_mode`` may change only while both resets are low. ``mbist_en``
enters a two-flop synchronizer in each clock domain, so the chip may drive it
from any clock. It is free in ``mbist``, held low in ``func`` and ``shift``,
and its bound is that of the resets. Sign-off run 13 met every other budget
at SS, TT and FF in all three modes.

Resets
------

Both resets are active low. Each is taken by a two-flop synchronizer of its
own clock, which takes assertion as well as release, so both clocks must run
while a reset is low. In ``test_mode`` the synchronizers are bypassed and the
ports act directly.

We reset a ring as the testbench and the reset check on the final netlists
do:

1. Both clocks run, ``test_mode`` and ``scan_en`` are low, and ``mbist_en``
   is set for the run that follows (low for function).
2. ``core_rst_n`` and ``fab_rst_n`` go low together at every engine of the
   ring.
3. Both stay low for at least 16 core cycles, as in the reset check.
4. ``fab_rst_n`` rises first and ``core_rst_n`` a few cycles later.
5. With ``mbist_en`` low, ``link_in_ready`` rises once both FIFOs have
   restarted. The testbench allows it 200 fabric cycles. A word offered
   earlier is held and taken then.

A reset of one domain alone during a run ends that engine's part of the
run and cuts packets on its links. After a core reset the engine pads the
packet that it was sending with zero words and follows it with an abort
packet, and after a fabric reset its neighbours hold a cut packet. A core
reset or a fabric reset of one engine during a run must therefore be
followed by a ring-wide reset of both domains at every engine. A core reset
also returns the registers to their reset values and keeps the memory
contents. The interface note, section "Resets", gives what each reset
does.

Power
-----

The supply pins are the M9 shapes where the bumps land. Under each bump's
16 um pad they are the pieces of that rail's M9 straps that cross the whole
pad (``flow/common/bump_pins.tcl``), 53 ``VDD`` and 54 ``VSS`` shapes from
route run 35 on. The straps are 2 um wide and run the height of the block,
in pairs of a ``VSS`` and a ``VDD`` strap every 6.25 um, and the M8 straps
below them run east to west in the same pairs. The tiles take their supply
from the top's M7 straps over their M6 pins.

Bumps stand at 50 um pitch over the whole outline, with ``VDD`` and ``VSS``
in a checkerboard, and every bump row and column lies over an M8 and M9
strap pair. The first bump row and column are centred 24.0 um from the
south and west edges, which gives 11 columns and 5 rows, 55 bumps in all:
28 ``VDD`` bumps, where row plus column is even counting from the
south-west bump, and 27 ``VSS``. Each engine is placed so that the chip's
bump grid falls on these positions, with the chip's ``VDD`` bumps on the
engine's ``VDD`` pads. Since 11 columns is an odd count, two engines side
by side at 550 um would see opposite rails under the same pads. Neighbours
must therefore step by an even number of bump pitches (600 um), or by 550
um with every second engine moved one bump row north or south.

The specification's limit for static drop is 3% per rail at 1.25 times the
power virus's power, at every tile placement, from the bumps. With ideal
bumps the engine takes at most 1.849% on ``VDD`` (at ``u_tile[7]``, the
south-east tile) and 1.637% on ``VSS`` (at ``u_tile[5]``), both levels
added, which leaves the chip's bumps and package 1.15% on ``VDD`` and 1.36%
on ``VSS`` (own drop check on sign-off run 13's outputs). ``doc/ir`` holds
the two per-rail maps (``VDD.png``, ``VSS.png``, drop over the die, both
levels added over each tile, from green at no drop to red at the 3% limit,
with a scale bar ticked at each percent) and the worst drop at each of the eight
placements (``tiles.csv``), as the own drop check writes them. The virus
draws 148.9 mW in the engine (eight tiles at 8.08 mW each), and the
workload 144.0 mW (sign-off run 13).

Test
----

The design has full scan: every flop is an ``SDFH`` scan flop, in 176
chains. Chains never mix the two clocks and never cross between a tile and
the top, so they need no lockup latch. Scan chain k of tile t is
``scan_in[18t + k]`` to ``scan_out[18t + k]``.

========================  ==============  ========  ============  ======
Chains                    Bits            Clock     Flops each    Count
========================  ==============  ========  ============  ======
Tiles, 18 each            0-143           core_clk  367 or 368    144
Top                       144-167         core_clk  248 or 249    24
Top                       168-175         fab_clk   316 or 317    8
========================  ==============  ========  ============  ======

These are the lengths of release 1.5's chain list, 61,441 flops in all.
Each tile chain is ordered by clock leaf
after the tree, which keeps its flops, ends and length. The spare flops
are on no chain.
The ``SDFH`` output is inverted, so a chain inverts once a flop and a chain
of odd length gives its data out inverted. The own scan shift check shifted
all 176 chains through the final netlists with these lengths and
polarities.

In shift, ``test_mode`` and ``scan_en`` are high, both resets are held high,
``mbist_en`` is low and both clocks run at 100 MHz. In capture ``test_mode``
stays high and ``scan_en`` is low. The resets then act from their ports, and
the memory read data is bypassed, so no unknown from a macro reaches a
capture flop. Test time is set by the longest chain of 368 flops: a pattern
takes 368 shift cycles, 3.68 us at 100 MHz, and N patterns with the unload
of each overlapped with the next load take (N + 1) x 3.68 us plus the
capture cycles.

Memory BIST
-----------

The BIST tests all 20 macros at once with March C-, at core speed. We raise
``mbist_en`` while both resets are low (step 1 of the reset sequence) and
hold it high. It is synchronized into each clock domain, so ``link_in_ready``
falls two or three fabric cycles after it rises. Raised after the reset, a
word offered in those cycles can still be taken, and a request among them
is answered while the BIST owns the memories, so the link must then carry
no packet around the rise. ``mbist_done`` rises when the test ends, and
``mbist_fail`` is then valid. On the final netlists of sign-off run 13 ``mbist_done`` rose after
2,571 core cycles (3.0 us), with ``mbist_fail`` low (own BIST check). While
``mbist_en`` is high the link is held off with ``link_in_ready`` low. The
memory contents are not defined afterwards, so we take ``mbist_en`` low,
reset the ring and then load rows and blocks, as the testbench does.

Spare cells
-----------

Both levels carry islands of spare cells for a later fix in the metal
layers alone: 8 islands in the tile (192 spares, so 1,536 in the eight
copies) and 61 in the top's band (1,464 spares). Each island holds the 24
cells of ``flow/common/spare_mix.tsv``: two SDFHx1 scan flops, an ICGx3
clock gate, NAND2, NOR2, AND2, OR2, AND3, AOI21, OAI21, XOR2, XNOR2, AO22
(a 2:1 mux with one of the inverters), AO32 and OA332, three inverters,
three buffers and three tie cells, all RVT. The plan, section "Spare
cells", gives the mix, the grid and the placement rule.

``abe_tile_spares.tsv`` and ``abe_top_spares.tsv`` in the hand-off list
every spare: instance, cell, lower-left corner and orientation in the
level's coordinates, and island. A fix finds them by name, since every
spare is ``spare_iNN_ROLE`` and every tie net ``spare_iNN_ROLE_net``. In the
routed database the spares are fixed in place and dont_touch, their inputs
sit on their island's tie nets, and their outputs are open. A spare flop's
D, SI, SE and CLK, and the clock gate's ENA, SE and CLK, hang on the
island's ``tielo0`` cell.

To use a spare, a fix takes it off its tie net, joins its pins to the
fix's nets, and routes only the nets it touched, as the release 1.3 ECO
routed its edits (record ``eco-error-count``). The dont_touch mark is in
the database but not in the DEF, so a fix that starts from the DEF sets it
again on the spares it leaves. A spare flop used as a register also needs
its clock pin on a leaf of the tree, and its scan input on a chain or on a
tie; the chains and their lengths stay as ``scan_chains.txt`` gives them
until the fix adds a flop. The own checks find spares by the prefix
``spare_``, so a spare put to use should be renamed or listed in the check
that would otherwise treat it as idle. In the tile, a change reaches all
eight copies, since the tile is one hardened block.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``, or
into the folder that ``HANDOFF_DIR`` names. It reads the routed databases
of the tile (``build/abe_tile/results``) and of the top
(``build/abe_top/results``), the tile's abstract and the sign-off outputs in
``build/signoff``, and builds nothing, so a missing input stops it. It is
run after the sign-off of both levels on the same layout. For release 1.5 it
wrote all 40 files at 8 threads, the two spare lists among them.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``abe_top.gds``
     - The top with the eight tile copies merged.
   * - ``abe_tile.gds``
     - The tile alone.
   * - ``abe_top.lef``
     - The top's abstract: pins, supply pins, obstructions on M1 to M7 over
       the outline, and the M8 and M9 straps outside the supply pins.
   * - ``abe_tile.lef``
     - The tile's abstract that the top was built with: pins on the south edge
       on M5, supply pins on M6, obstructions on M1 to M6.
   * - ``abe_top_slow.lib``, ``abe_top_typical.lib``, ``abe_top_fast.lib``
     - Liberty at SS, TT and FF, each written in a session of its own with one
       corner loaded, from the final constraints without driving cells and
       sign-off's extraction of that corner, with the clock pins' insertion
       delay.
   * - ``abe_tile_slow.lib``, ``abe_tile_typical.lib``, ``abe_tile_fast.lib``
     - The tile's Liberty views that the top was built and signed off with,
       written the same way.
   * - ``abe_top.v``, ``abe_tile.v``
     - Netlists with the stitched scan chains. The top instantiates
       ``abe_tile`` and the ``fakeram7_*`` macros.
   * - ``abe_top_slow.spef``, ``abe_top_fast.spef``, ``abe_tile_slow.spef``,
       ``abe_tile_fast.spef``
     - Parasitics of each level at the slow and fast extraction corners, from
       sign-off.
   * - ``abe_top_func.sdc``, ``abe_top_shift.sdc``, ``abe_top_mbist.sdc``,
       ``abe_tile_func.sdc``, ``abe_tile_shift.sdc``
     - Constraints of each mode, read from ``constraints/`` on the routed
       level and written out whole, with every port budget referred to a
       register near the mean clock arrival.
   * - ``virus/abe_tb.sv``, ``virus/case/``
     - The power virus: the testbench, run with ``+test=virus``, and the
       case that it reads (four steps, two engines).
   * - ``virus/abe_top_activity.tsv``, ``virus/abe_tile_activity.tsv``
     - The virus's activity on each level's final netlist, per pin, in
       transitions a second and the fraction of time high. Their headers
       give the window (from the run block header of step 1 to that of step
       3) and the power at TT in that window.
   * - ``abe_tile_spares.tsv``, ``abe_top_spares.tsv``
     - Every spare cell of each level: instance, cell, lower-left corner and
       orientation in the level's coordinates, and island.

What the views leave out
------------------------

* The memory macros' views are typical only. Timing at SS and FF uses them
  with a 10% derate, and drop uses the specification's power for each macro,
  so every figure that rests on them (timing through a macro, the top's
  power and drop) is an estimate.
* The macros have no GDS in the kit. They stay empty cells in
  ``abe_top.gds``, and nothing inside them is checked for DRC or LVS.
* The kit's extraction rules hold one model, so the slow and fast SPEF files
  of a level are the same file.
* The Liberty views hold nominal delays. The 5% derates of sign-off, and the
  10% of the macros, are for the chip's own timing to apply.
* The Liberty views come from the functional constraints with ``scan_en``
  and ``mbist_en`` left free, so they hold the shift paths as well. Capture
  with ``test_mode`` high is not in them. The model leaves out the
  exceptions that name an end point, so the views also keep arcs from
  ``scan_en`` to ``fab_clk`` registers, which the constraints drop. These
  arcs only add pessimism.
* The netlists leave out the cells without signal pins (taps and fillers)
  and the supply connections.
* The constraints keep the sign-off driver, which names the slow library.
