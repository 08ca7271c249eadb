Design review
=============

The plan was reviewed against the specification before design work, and a
second reading of the plan raised five more cases. Each row gives the failing
case, its severity, the fix now in the plan or the interface note, and the
test or run that covers it. "Open" in the last column means the test or run
does not exist yet or has not passed, and the row says which. Results name
the run that gave them.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Running pair n-1's updates while pair n was in the loop left about 21
       cycles for the tile's own latency plus the loop, so the lanes stalled
       about 4 cycles a pair with two-cycle adds.
     - serious
     - The 20 cycles run from the tile's partial register to its P/dS
       register. The tile stages every pair and issues its updates in the
       first free slots after P and dS arrive.
     - Loop latency assertion in ``abe_tile``. ``FIGURE block_cycles`` of the
       workload run: 10,240 in the bench and in the bench check of the
       tile's last sign-off run (``tile-signoff``).
   * - 2
     - With one packet type for initial and run blocks, the first engine to
       start sent a block that an idle neighbour took as an initial load.
     - serious
     - Separate load-block, start and run-block types. Start is forwarded
       before the run begins. A run block at an idle engine is dropped with
       the error bit.
     - Ring model (Murphi). Bench protocol run: run block to an idle engine.
   * - 3
     - A one-domain reset in mid-packet flushed both FIFOs, so the upstream
       engine's payload was parsed as a header downstream.
     - serious
     - Framing is kept in the fabric domain. After a core reset the receive
       side discards to the next packet start and the transmit side pads,
       then sends an abort packet. A fabric reset needs a ring-wide reset.
     - Bench runs resetting each domain alone in mid-packet, with a word in
       the first cycle after each reset. The same runs with synchronizers
       that resolve a cycle late at random (row 23).
   * - 4
     - A core side moving one 64-bit word a core cycle took 1,807 fabric
       cycles a block, not 1,536.
     - serious
     - FIFO entries of 256 bits, packed on the fabric side.
     - Bench virus and workload runs: every full-rate block move takes
       1,537 fabric cycles from header to last word, each way.
   * - 5
     - dQ was never cleared, so a second run added onto the first one's dQ.
     - serious
     - The first visit of a row in a run writes without reading.
     - Bench back-to-back runs and a run after reset without BIST.
   * - 6
     - Random BF16 patterns give Inf or NaN in the first pair and the
       accumulators stop toggling, so the virus draws too little.
     - serious
     - Random signs and mantissas with exponents in a band, and L chosen so
       that the exponent argument stays in [-16, 0].
     - Virus case generator asserts finite values. Virus run checks that no
       result word is Inf or NaN.
   * - 7
     - The key-0 prefetch read the buffer being refilled with no interlock.
     - minor
     - The operand fetch of every key waits on the received-word count (see
       case 3 of the second reading).
     - Compute-buffer model (Murphi). Bench late-block run. Interlock
       assertion in ``abe_sequencer``.
   * - 8
     - The engine went idle with updates and write-backs still in flight, so
       a read in the first idle cycle saw stale data.
     - minor
     - Idle only after the pipeline drains and the last exchange ends.
     - Bench read in the first idle cycle after a run.
   * - 9
     - With one bump a rail per 5,000 um2 the top's grid alone dropped about
       2.6% against a 1.6% share.
     - serious
     - 0.3% tile and 2.1% top at virus power. M8 and M9 straps sized from
       the current, with feed points covering each bump's pad.
     - Run ``top-ir``: the top fed at its bump pads with the tiles drawing
       their virus power, and the tile fed where the top's M7 straps cross
       its pins. Top 9.80 mV (1.40%) and tile 1.61 mV (0.231%) on ``VDD``
       at virus power; the own drop check (``check_ir_levels.py``) adds
       them at each placement and passes at 2.038% at 1.25 times virus
       power. Both levels stay inside their shares at virus power (top
       1.40% of 2.1%, tile 0.231% of 0.3%).
   * - 10
     - Sign-off adds the macro figure to the Liberty's own clock energy, so
       memories counted about 110 mW against 64.5 mW.
     - minor
     - A run-time copy of the fakeram Liberty without internal power.
     - Top virus power run on route run 33: the 20 memories count 67.5 mW,
       the specified 64.5 mW and 3.0 mW of leakage and pin switching from
       their views (0.13 to 0.14 mW a macro in its power table).
   * - 11
     - With all lanes busy in both runs the virus reached only about 1.1
       times the workload.
     - serious
     - Attention-shaped workload data, memory clocks gated by their access,
       the ratio computed alike for both runs.
     - Open: the own power ratio check (``check_power_ratio.py``) in
       sign-off run 9 fails, 1.002 at the top (25.29 mW against 25.23 mW,
       own logic and memories) and 1.079 at the tile (8.00 mW against
       7.41 mW), against 1.2; run 8 read 0.999 and 1.071 after three
       stimuli. The engine forwards
       nothing in a run, so the links cannot both run at full rate; with
       ``link_in`` filled by dropped packets the top reads 1.068 (record
       ``virus-power``).
   * - 12
     - A 256x256 macro spans both macro rows, and only about 101 um remained
       for the three block macros.
     - serious
     - The macro groups of the western columns are pushed west and of the
       eastern columns east, leaving about 200 um at the centre.
     - CI floorplan script: 28 blocks unrotated (20 memories and 8 tiles)
       and the placement checks clean on the placed top of route run 33
       (``top-route``), 7 of 7 items.
   * - 13
     - East-west buses at the centre cut came to about 2,200 nets against
       about 1,260 usable tracks.
     - serious
     - Only the block read data is 256 bits. Write-back is 32 bits a tile,
       loads and read-out 64 or 256 bits at the link ends. Since run 21 of
       ``top-route`` the block data also reaches the tiles as 64-bit beats.
     - Route runs 28 to 33 of ``top-route`` end with no router violation.
       Run 33 leaves 11,443 tracks of overflow after global routing, and
       detailed routing ends with no violation.
   * - 14
     - The fakeram inputs need 50 ps of hold, about five buffers an input.
     - minor
     - No offset. The memory clocks stay on the register tree behind their
       wrappers' clock gates and arrive with the registers. Hold into the
       macros is met by the launching register and the select logic in
       front of the macro, with 113 hold buffers where that is short.
     - Top sign-off run 6 on route run 33: hold met at FF, worst +21.1 ps
       into a macro (``u_block_buffer.g_port[1]``, ``addr_in[6]``).
   * - 15
     - About 1,400 tile pins exceed the 1,229 slots of M5 on a 120 um edge.
     - minor
     - Pins on M3 and M5 at first. Since the kv beats the tile has 1,017
       pins, all on M5, which a mirrored tile needs to keep its pins on the
       top's tracks (run 24 of ``top-route``).
     - CI floorplan script: 1,017 tile pins on the south edge as planned,
       on the placed tile of route run 33.
   * - 16
     - The top's utilization was undefined, and sign-off counts tiles as
       macros.
     - minor
     - Defined in the plan and measured by the project's script.
     - Own utilization check on the sign-off layout of route run 33: 51.1%
       (12,359 um2 of cells and 33,638 um2 of macros over 89,983 um2 of die
       less tiles) against 52%, judged within one point.
   * - 17
     - Channels and margins are rows under 14 um beside macros, which get no
       taps.
     - minor
     - Placement blockages there. The clock's first net runs unbuffered on
       M7 from the corner pin to the root buffer at the band's west end.
     - ``signoff run --early`` tap rule in CI.
   * - 18
     - The tile's summation order depended on ``LANES``.
     - minor
     - The order is fixed in the interface note.
     - Tile unit bench at ``LANES`` 2 and 4 against the model.

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - An engine still in its last step dropped the next run's setup
       packets that its idle neighbour forwarded, and no completion message
       existed to wait for.
     - serious
     - After the last run block of the run has arrived, other packets wait
       in the receive FIFO until idle. Every engine sends a status packet at
       the end of a run.
     - Ring model (Murphi). Bench virus run (a read request held until after
       the end-of-run status) and bist run (a status to forward behind the
       engine's own).
   * - 20
     - An engine could go idle before its last exchange ended and then drop
       the late incoming block.
     - serious
     - Idle only after the last outgoing block is sent and the last incoming
       one fully written.
     - Ring and compute-buffer models. Bench workload run: the last block ends
       late and the status must follow its last word.
   * - 21
     - Only key 0's prefetch waited on the received-word count, so a link
       pause in mid-block fed later keys old words.
     - serious
     - Every key's fetch waits until the count exceeds the highest word it
       reads.
     - Compute-buffer model. Bench workload run: a 2,000-cycle pause after
       key 0's words of a refill. Interlock assertion in ``abe_sequencer``.
   * - 22
     - A core reset in one engine padded its outgoing block with zeros that
       the neighbour took as valid, and the ring then hung.
     - serious
     - A core reset in a run needs a ring-wide reset. The padded packet is
       followed by an abort packet, and an engine that receives one ends its
       run and sends its own abort downstream.
     - Bench resets run (padding, then the abort packet). Bench run_errors
       run (abort in a run). Ring model (abort).
   * - 23
     - A one-domain reset cleared one FIFO pointer before the other domain
       had stopped, so a stale entry could be read or a word accepted in
       reset.
     - serious
     - Both domains stop their handshakes before any pointer clears and
       restart only after both saw the reset end.
     - Bench resets run. Link unit bench at clock ratios up to 3:1. Jitter
       runs (``tests/unit/jitter_run.sh``), in which a synchronizer bit that
       changes may be taken one destination cycle late, at random: the FIFO
       bench with a reset of each side, the link bench's core and fabric
       resets at two clock ratios, and the bench's ``resets`` and
       ``reset_state`` runs, all passed with seeds 1 to 16. Delays of more
       than one extra cycle are not run.
   * - 24
     - With the downstream link held across the end of an exchange, a second
       finished buffer waited for its hand-over while the first still
       waited, and the sequencer dropped it (found by the bench).
     - serious
     - The sequencer keeps two hand-overs, oldest first, and holds fetches
       from a buffer that waits.
     - Bench workload run: the link held from the end of the step-2 exchange
       until step 3 is computed.

Review of the kv beats and the routed floorplan
-----------------------------------------------

The 64-bit kv beats, the Q/dO rows through the tile and the floorplan with
the mirrored eastern tiles were reviewed in the same way after they were
built (runs ``top-route``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - Reading each block word four times in a row held one block memory for
       32 cycles, so the link's block writes into it waited, the receive
       FIFO filled and a block move took up to 1,591 fabric cycles against
       1,536 (virus run, upstream block delayed 0 to 736 cycles).
     - serious
     - Fetch reads take turns between the K/V, dK and dV memories, beat by
       beat, so no memory is read in two cycles out of three.
     - Bench virus and workload runs: every full-rate block move at most
       1,537 fabric cycles from header to last word, each way (1,537 now;
       the earlier fetch order fails with 1,546 and 1,585). Sequencer unit
       bench: reads of one memory at least three cycles apart, each word
       read four times in beat order.
   * - 26
     - ``kv_rdata`` kept the memory read data's input budget (750 ps late,
       100 ps early), though it now leaves a top register with no gate after
       it, about 100 um from the nearest tiles.
     - minor
     - ``kv_rdata`` takes the register inputs' budget (600 ps, 40 ps) in the
       tile's constraints and sign-off configuration.
     - The tile's sign-off slack and port budget checks.

Review of the clock, read-out, link and supply changes
------------------------------------------------------

The later changes were reviewed in the same way, on the plan as it now
stands, the run records and the build tree: the memory clocks without the
early offset, the builder's clock tree with its first net over the
south-west tile, the kv beats with fetch reads that take turns between the
block memories, the Q/dO rows through the tile's ``dq_wdata``, the dQ
read-out in two halves, the registered ``link_out_ready`` with its skid
buffer, and the supply fed at the bumps (run ``top-ir``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - Each bump pad carries pins of one rail only, set by the block's own
       checkerboard (VDD where row and column add up to an even number).
       Engines side by side along the ring step east by at least 550 um on
       the chip's 50 um bump grid, which is 11 bump columns, so at the
       second engine every bump meets a pad of the other rail and its 53
       VDD pin shapes lie under VSS bumps.
     - minor
     - The integration notes (Power) require each engine to be placed so
       that the chip's ``VDD`` bumps fall on its ``VDD`` pads, and
       neighbours to step by 600 um, or by 550 um with every second engine
       moved one bump row north or south.
     - Open: the rule is written, but no check or run places two engines.

Review of the clock gates
-------------------------

The clock gates of the holding registers (record ``clock-gating``) were
worked through before they landed, in two parts: the link FIFO entries and
the tile's input registers, then the other 41 gates. Each part ran its own
benches beside the testbench: the old RTL beside the new in lockstep,
every gate with its enable tied low, and checkers bound to every gate.
Both found no fault in the gating. These rows keep what they showed and
what they left open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - A gated tile input register holds an old value where the ungated one
       took the port's data. Row data, block words and P/dS arrive in the
       same cycle as their valids, and every reader takes the register only
       in the cycle after a valid.
     - none
     - None needed. The kv gate also opens on ``qdo_load_valid``, since the
       dQ staging word reads ``in_kv`` on a Q/dO row load.
     - The testbench's seven runs, with the same output as on the ungated
       RTL. ``tests/unit/unit_run.sh`` (tile bench, 72 vector sets).
   * - 29
     - A reset of one domain alone while a FIFO entry is written leaves a
       half-written or stale entry that is later read as valid.
     - none
     - None needed. A write-side reset drops ``wready``, and with it every
       entry's enable, in its first cycle. The gate's latch holds the enable
       through the high phase, and the read side reads only behind the
       synchronized write pointer, which a flush clears.
     - The testbench's ``resets`` run and ``tests/unit/link_run.sh``. A
       second reset during a flush is not reached by ``link_fifo_tb``
       (open).
   * - 30
     - A gate's enable is timed against the gate's clock, which arrives
       earlier than its flops' clock, and the gated flops' hold depends on
       the new branches.
     - minor
     - Every enable met setup at SS and every gated flop hold at FF on the
       first gated layouts: worst enable setup +106.4 ps (receive FIFO
       entries), worst hold behind a gate +5.5 ps, a scan hop. The first
       layout missed setup by 3.2 ps on the transmit FIFO's read select
       and hold by 0.9 ps on a scan hop into a gated entry; the layout now
       repairs on its routed wires (record ``clock-gating``).
     - Sign-off run 9: setup +24.6 ps in the tile and +9.0 ps at the top at
       SS, hold +5.0 ps and +4.5 ps at FF; the own flat timing check's
       worst is +4.5 ps (hold, FF).
   * - 31
     - Seven enables read the other clock's FIFO data: the receive side's
       header, entry count, entry index and row gates on ``core_clk`` and
       the transmit side's word count, output and skid gates on
       ``fab_clk``. The data is the FIFO's read word, qualified by
       ``fifo_rvalid`` behind the synchronized pointer, and fed the same
       registers' hold muxes before. The crossing now ends on a gate's
       enable pin.
     - minor
     - None in the RTL: the FIFO's entries are stable while read, as the
       qualified crossing of the entries states.
     - Sign-off run 9's crossings check at the top, 10 of 10 items passed.
   * - 32
     - In shift every gated flop must take every edge, and no enable may be
       unknown after reset or in BIST.
     - none
     - None needed. Every gate's test enable is ``scan_en``, and in BIST
       only the March position's gate opens.
     - Sign-off run 9's own checks: 176 of 176 chains shift exactly their
       length, and no control output is unknown over 516 core cycles in and
       after reset, on the final netlists.
   * - 33
     - A gate held closed must be caught. With each of the 42 gates outside
       the FIFO and the tile inputs tied closed, the locked bench failed in
       every case, but three only in one run each in two-state simulation:
       the status hop count (workload), the March position (``bist``) and
       the send count (workload and virus).
     - minor
     - None in the design.
     - Sign-off run 9's mutant check (93% of the draw, 75% in control
       logic at the top), whose survivors ``tb/README.rst`` lists; none
       holds a gate closed.
   * - 34
     - Enables that lack a term pass the locked bench where no run reaches
       the state: a fabric reset in a run while blocks are owed (block
       count gate without the flush), an abort while a fetch is held (fetch
       word gate without the abort), a second BIST without a reset (March
       gate without IDLE), and a reset that finds the send count already
       at zero (send count gate without its reset term).
     - minor
     - None in the design, which has every term. Unit runs now reach the
       first three states. The lockstep of the old and new RTL over the
       bench's runs and a unit lockstep of the block buffer caught the last
       one.
     - ``tests/unit/unit_run.sh``: ``link_tb`` with ``+test=fab_reset_owed``
       (seeds 1 to 3, in the link runs it calls), ``sequencer_tb`` with
       ``+test=abort_held`` (seeds 1 to 3) and ``mbist_tb`` (faults none,
       stuck and late). Each failed on a copy of the RTL with its term
       deleted. The testbench, locked for this release, still does not
       reach these states.


The memory clocks without the offset, the builder's clock tree and its
first net on M7 over ``u_tile[4]``, the kv beats and their fetch order, the
Q/dO rows through ``dq_wdata``, the dQ read-out in two halves, also with a
core reset part way through a response, the skid buffer behind the
registered ``link_out_ready`` and the drop of both levels added at the tile
joins were worked through without a fault.

Review of the error-count ECO
-----------------------------

The plan of the error-count ECO (``doc/eco_error_count.rst``) was worked
through before its release build by a reviewer who had no part in it, on
the development build of its fourth trial (record ``eco-error-count``):
the RTL patch by a directed simulation, the cone copy on the three
netlists, the scan chain traced back in the final netlist, the clock in a
timing session on sign-off's extraction, and what ``[frozen]`` keeps. Each
fault below was shown with its case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - The clock gate hung on the leaf net of ``u_cfg.error`` (510.0 ps at
       SS, derated) and added 87.5 ps, so the count flops were clocked at
       598.8 ps, over the 595 ps insertion limit, and the skew over every
       register clock pin rose to about 127 ps against 100.
     - serious
     - The gate takes its clock two tree levels above that leaf and is the
       x3 size. The count flops then arrive within 7 ps of ``u_cfg.error``
       in the flow's timing.
     - The own clock tree check of sign-off run 11: 531.1 ps of
       insertion and 59.4 ps of skew over 58,907 register clock pins.
   * - 36
     - 28 pins over the 320 ps slew limit at SS, the worst
       ``eco_error_count_73/A2`` at 0.480 ns, where release 1.2 had none.
       The new gates stood up to 32 um from their drivers, and the repair
       left slew and load alone.
     - serious
     - Branch buffers beside far start drivers, and new drivers over a
       limit taken 10% tighter get the next stronger cell.
     - Sign-off run 11, ``abe_top_error_count``: electrical 19 of
       19 items.
   * - 37
     - ``[frozen]`` listed no exceptions: 47 start cells of the old cones are
       removed, the repair moved 7 start cells (it upsized
       ``u_core_reset.u_sync.q`` and ``u_link_tx.state[1]`` and moved five
       neighbours), and the leaf net gained the gate as a sink.
     - serious
     - The start is locked and dont_touch through the repair, so no start
       cell moves or changes size. The configuration lists the 47 removed
       cells and the new sinks, with their reason.
     - Sign-off run 11, ``abe_top_error_count``: frozen 6 of 6
       items, ``cells_moved`` 0 and ``cells_resized`` 0.
   * - 38
     - The ECO's ``scan_chains.txt`` wrote the changed chain with list
       quoting (``{scan_in[158]}``), which the own scan shift check cannot
       read.
     - serious
     - The line is written field by field.
     - The own scan shift check of sign-off run 11: 176 of 176
       chains, scan_in[158] with 263 flops.
   * - 39
     - The list of routed nets is the nets whose wires the script deleted,
       before the repair: 409 other nets with unchanged pins were rerouted,
       two clock nets among them.
     - minor
     - Sign-off's ``nets_rerouted`` is the figure of record, and the record
       gives both.
     - Sign-off run 11: ``nets_rerouted`` 936. ``make eco-nets``:
       246 new and 47 removed nets, 643 start nets rerouted, 496 of them
       detoured (record ``eco-error-count``).
   * - 40
     - The targets of 400 cells and no moved cell were not goals of the
       configuration, and the cell counts held the fillers placed again.
     - minor
     - Goals bound ``cells_added + cells_removed + cells_resized`` to 400
       and ``cells_moved`` to 0. The layout script leaves fillers out of its
       counts.
     - Goals of ``abe_top_error_count`` in sign-off run 11:
       ``eco_instances`` 293 (246 added, 47 removed, none resized).
   * - 41
     - The timing before the repair was read without parasitics (+353 ps,
       where the tool's extraction read -101.7 ps).
     - minor
     - The script extracts for timing before it reports.
     - The layout log of trial 10: -9.9 ps setup and +8.2 ps hold before the
       repair, as the repair's own reading.
   * - 42
     - The cone copy skipped plain instance names that hold a dollar sign
       (``dqr_rvalid$_DFF_P_`` and two more), so a changed register of that
       kind would be missed without an error.
     - minor
     - Names take a dollar sign, and the reader fails when the instances
       read differ from the instance headers.
     - ``tests/test_checks.py`` (cone copy tests); the cone report of trial
       10.
   * - 43
     - The sweep removes a cell when one output is unloaded, so a full adder
       whose other output is read would be removed.
     - minor
     - A cell is removed only when none of its outputs is read, and its other
       empty nets go with it.
     - None in this ECO, whose sweep removes no cell with two outputs.
   * - 44
     - Gate reuse keyed on pin names, so an OR2 with swapped inputs on the
       reset synchronizer's output was copied, a far load on that flop.
       Every clock port mapped to the core clock's leaf.
     - minor
     - Inputs of AND, OR, NAND, NOR, XOR and XNOR gates are compared as a
       set. Only the clock of the register beside the new ones maps, and
       another clock port fails the copy.
     - The cone report of trial 10 (37 gates reused, 21 before).

The RTL patch against the interface note (reset, clear, a clear with an
event, two events in one cycle, saturation, reset with an event), the set
of changed registers, the pins and functions of every cell family across
drive strengths and Vt, the buffer-tree moves, the sweep, the boundary
mapping, the scan chain's order, parity, length and ends, hold on the new
scan hop and the gate's enable timing were worked through without a fault.

Spare-cell review
-----------------

Release 1.4 adds islands of spare cells at both levels (plan, section
"Spare cells"). The plan, the mix, the insertion and lock scripts and the
flow's stages after them were read by a reviewer with no part in the plan,
who worked each case below on release 1.3's placed databases and on the
first development tile with spares: the insertion with detailed placement,
the stage-by-stage reads, the floorplan and utilization checks, an early
sign-off run, sign-off's structure, equivalence, electrical and clocks
checks, the equivalence recipe of CI and a tree built with every spare
dont_touch.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 45
     - The floorplan check that CI runs counted the 16 spare flops of the
       placed tile as scan flops on no chain and failed.
     - serious
     - Spare flops are left out of the chain count by their prefix, with
       the reason, and a chain that reaches one is a fault.
     - ``tests/test_spare_handling.py`` (a spare in a chain fails);
       ``make check-floorplan`` in CI on the placed tile.
   * - 46
     - The routed tile with its spares read 59.1% (4,000.6 um2 over
       6,765.1 um2), over its band. Besides the spares' 24.0 um2, the
       repair ended 27.2 um2 larger than at release 1.3, since after the
       tree no path missed and the placement stage's buffers stayed.
     - serious
     - The tile's repair after the tree aims at +50 ps of setup, the least
       the tile may read at sign-off, and reworks the near paths on the
       real clocks (record ``spare-cells``).
     - The own utilization check of sign-off run 12: tile 58.8% (3,980.8 um2 of cells, 24.0 of them spares, over 6,765.1 um2); record ``spare-cells``, trials T1 to T6.
   * - 47
     - The placement check excused any pin named ``spare_`` under any
       warning of the constraint check, not only the spare flops' tied
       clock pins.
     - minor
     - Only ``spare_iNN_sdfhN/CLK`` under the warning on unclocked
       register pins is left out; any other listed pin fails.
     - The placement stage's log of each level in sign-off run 12 (16
       and 122 clock pins left out). Seen to fail on a copy with a
       logic flop's clock cut (5 pins).
   * - 48
     - Nothing bounded how far legalization took a spare from its island or
       a tie cell from the inputs it holds.
     - minor
     - The lock fails when a spare lies over 8 um from its island's centre
       or over 16 um from its tie cell.
     - The lock's report in sign-off run 12: the farthest spare 2.70 um from its island's centre in both levels, the widest tie span 3.84 um (tile) and 3.20 um (top). Seen to fail on
       a copy with one spare moved 20 um.
   * - 49
     - The plan left the spare flops and clock gates without dont_touch, so
       only the barred cells list kept repair from resizing them.
     - minor
     - They take dont_touch once the tree is built. The spare check
       compares every spare's master and place with the lock's record.
     - The spare check on both routed levels of sign-off run 12.
   * - 50
     - The coverage figures of the plan named neither their measure nor
       their database.
     - note
     - The spare check measures, on the routed layout, the straight
       distance from each standard cell to the nearest island's centre,
       the mean of its spares' centres, against a bar of 27.5 um.
     - The spare check of sign-off run 12: farthest cell 20.5 um from an
       island in the tile and 24.3 um in the top.
   * - 51
     - Two flops an island give the release 1.3 fix, 16 count flops at one
       register, eight islands to draw on.
     - note
     - Kept at two flops. Islands of four flops and four BUFx2 (trial P4, record ``spare-cells``) lost 21.5 ps of the top's setup in the flow against the plan's mix. A fix of that size draws on the islands of neighbouring fields, 33.4 um apart along the band.
     - Record ``spare-cells``, trial P4.
   * - 52
     - The plan and the own checks named a spare check, ``make spares`` and
       a spare class of cell area that did not exist yet, and the cell area
       report booked the tile's spares as repair buffers.
     - minor
     - The check, the report and the class were written (own checks note,
       section "Spare cells").
     - ``tests/test_checks.py`` (spare check, with copies that fail) and
       the own check ``spares`` of sign-off run 12.
   * - 53
     - Project files cited the plan by its file name.
     - minor
     - They cite the plan by title and section.
     - Read in the release commit.

The spare flop's clock pin (no sink of any tree, and no complaint from
sign-off's constraint, structure, equivalence, electrical or clocks
checks), the tie nets after legalization (at most 4.9 um between a tie cell
and an input), every later stage (no spare's master, place, status or
dont_touch changed from detailed placement to the final layout), and the
islands against straps, blockages and halos (none overlaps a blockage or a
halo, and straps cover islands as they cover every cell) were worked
through without a fault.

Release 1.5 review
------------------

Release 1.5 widens the link's entry counts, synchronizes ``mbist_en`` on
the core side and frees it in the ``mbist`` mode, times the tile's
``rst_n`` in shift, checks the top's floorplan on its final layout and
swaps near-critical cells of the routed top to SLVT. A reviewer with no
part in these changes worked cases through each of them on release 1.5's
build, with short simulations of the RTL, and found the four faults below.
The entry counts, every load of ``mbist_en``, the reset order, the fall of
``mbist_en`` and the tile's ``rst_n`` in shift were worked through without
a fault. Full sign-off, gate-level simulation and the Liberty arcs of
``mbist_en`` were not part of the review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 54
     - ``mbist_en`` rises after the reset and a status request is offered
       0.5 ns later. ``link_in_ready`` falls only two or three fabric cycles
       after the rise, so the request is taken and answered while
       ``bist_en`` is high, and a word can be taken after ``bist_en`` rises
       if the fabric synchronizer settles late.
     - minor
     - None in the RTL. The interface and integration notes state the
       hold-off latency, and that ``mbist_en`` rises in reset or with the
       link idle, as the reset sequence does.
     - Open: no bench raises ``mbist_en`` under traffic.
   * - 55
     - The scan stitch keeps a chain from ending on a synchronizer's first
       stage, but a first stage whose second stage has a reset gate in
       front of it still feeds the next flop's scan input:
       ``u_mbist.u_enable_sync.meta`` drives ``u_sequencer.read_row[1]/SI``,
       and 11 Gray pointer first stages do the same. This breaks the plan's
       rule that a first stage feeds its second stage alone.
     - minor
     - None yet. The stitch would pair each ``*sync.meta*`` with its
       ``*sync.q*`` by name, and the floorplan check would test the rule.
     - Open: sign-off's crossing check does not judge scan paths, and no own
       check reads them.
   * - 56
     - The floorplan check formed rows by exact y and failed only on no
       channel at all, so a tile out of its row, a short tile far east of
       its row or two overlapping tiles passed.
     - minor
     - Rows are formed by overlap in y, the rows must hold 2 x 4 tiles, and
       overlaps fail.
     - ``tests/test_floorplan_check.py`` (a tile 30 um east, overlapping
       tiles, a tile in a row of its own), each seen to fail.
   * - 57
     - The threshold swap takes instance names from every line of the
       report, the capture side's clock pin included, so it swapped the
       reference register ``u_link_rx.u_fifo.g_entry[6].storage[151]`` to
       SLVT. A non-SLVT clock gate at a gating check would be swapped the
       same way and move its sinks' clocks; none exists in release 1.5. A
       round is kept even when the worst slack does not improve.
     - minor
     - None in release 1.5, whose layout it built. The fix reads only the
       data path up to its arrival time, skips clock pins and clock gates,
       and keeps a round only if setup improves.
     - Open: a later layout change.
