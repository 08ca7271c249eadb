Own sign-off checks
===================

The sign-off command judges each level on its own. The targets that span
both levels, or that it does not measure, are held by short scripts of our
own in ``scripts/``. Each prints one verdict line of the form
``<check> PASS|FAIL: figure ..., limit ...`` and exits 0 only on a pass. A
check that can't run fails: a missing file, an unparsed line, a simulator or
timer that stops early, or a run that gives no verdict is reported as
``FAIL`` with the reason.

``tests/test_checks.py`` runs every script on a small good input and at least
one bad input. The inputs that are small enough to commit are in
``tests/cases/checks/``; the DEF, voltage, power and activity inputs are written by
the test itself into a scratch folder. ``tests/test_spare_handling.py`` runs
the checks and reports again on small inputs that hold spare cells.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 28 18 22

   * - Check
     - Script
     - Reads
     - Limit (the specification's)
     - Seen to fail on
   * - ``vt_mix``
     - ``check_vt_mix.py``
     - The tile's and the top's netlist or DEF. Cells named ``*_SL`` are
       SLVT. Tap, fill and decap cells and macros are not counted. Over all
       levels each tile placement counts once. Spare cells count like any
       other cell, and their number and SLVT count are printed.
     - SLVT at most 28% of cells, per level and over all levels
     - A tile with 4 SLVT cells of 10 (40%)
   * - ``utilization``
     - ``check_utilization.py``
     - A placed or routed DEF with the kit's and the tile's LEF sizes. The
       figure is computed with the floorplan check's own parser and judged
       within one point of the target. The floorplan check's band of 4
       points applies only at placement. Spare cells are placed and
       powered, so they count, and their area is printed apart.
     - Tile 58% (standard cells over the rows), top 52% (own cells and the
       20 macros over the die less the tile footprints)
     - A tile DEF at 80% and one at 60%, and a top DEF at 15.6%
   * - ``clock_tree``
     - ``check_flat_timing.py``
     - The late rise arrival of ``core_clk`` at every register clock pin of
       the top and of all eight tiles in the flat ``func`` run at SS. Macro
       clock pins are left out, since the limits are the registers'.
       Skew is the spread of those arrivals. Spare registers are on no
       clock, so none is among them. Their clock pins are counted, and a
       spare pin on any clock in any run fails the check.
     - Insertion delay at most 595 ps, skew at most 100 ps
     - A clock with 600 ps of source latency (669.2 ps), and a spare flop
       and a spare clock gate clocked by ``core_clk``
   * - ``flat_timing``
     - ``check_flat_timing.py``, ``flat_timing.tcl``
     - The top's netlist with the tile's netlist linked under every placement,
       the sign-off command's parasitics of each level (the tile's read once
       for each placement, with ``-path``), and the committed constraints of
       ``func``, ``shift`` and ``mbist``, at SS and FF, in OpenSTA.
     - No negative setup or hold slack in any mode at either corner
     - A 60 ps clock period (-91.3 ps at SS), and any run without extracted
       parasitics, which is reported as an estimate and fails
   * - ``ir_levels``
     - ``check_ir_levels.py``
     - Each level's ``VDD`` and ``VSS`` voltage files from the sign-off
       command's drop analysis, the top's current files, the tile's power
       from its run's report, the tile placements from the top's DEF and
       the tile's size from its LEF. Each tile copy must draw the tile's
       current, within 10%, through the M6 to M7 vias over it. The top's
       drop at the copy's terminal is added to the tile's own drop on a
       2 um grid over each footprint. It writes a map of each rail (CSV and
       PNG) and a table of the worst bin of each placement with its joins
       and their current.
     - Drop of both levels, times 1.25, at most 3% per rail at every tile
       placement
     - A top drop of 0.6 mV per um (3.500%), tiles that draw 0.4 mA at
       their joins, a missing voltage file and an unparsed voltage and
       current file
   * - ``power_ratio``
     - ``check_power_ratio.py``
     - The per-instance power table (``power/instances.tsv``) and the pin
       activity (``activity/activity.tcl``) of a virus run and a workload
       run. Each macro's power is replaced by its specified figure times its
       access rate, which is the toggle rate of its clock pin over that of
       ``core_clk`` in the same run. The tile has no macros and is run with
       ``--macro-count 0``.
     - Virus at least 1.2 times the sustained workload
     - A workload at 153.05 mW against a virus at 164.50 mW (1.075), a tile
       at 1.143, an activity file that lacks one macro and an unparsed
       activity line
   * - ``scan_shift``
     - ``check_scan_shift.py``
     - A stitched netlist and a chain list (scan input, scan output, flop
       count, clock, and the inversions where they differ from one a flop).
       A random pattern is shifted with ``scan_en`` and ``test_mode`` high
       and the resets held inactive, and each output bit is compared after
       exactly the chain's length, inverted once for each SDFH flop.
       Spare scan flops are in no chain and are counted apart. One whose
       ``SI`` is off the spare tie nets, or whose output has a load, fails
       the check.
     - Every chain shifts, with its own length and polarity
     - A chain that skips a flop, a chain list with the wrong inversion
       count, a run with ``scan_en`` low, and a spare flop stitched into a
       chain that still shifts its listed length
   * - ``reset_known``
     - ``check_top_sim.py --check reset``
     - The RTL (later the netlist) of ``abe_top`` in the four-state
       simulator, from X, with both resets asserted for 16 core cycles and
       released. ``link_in_ready``, ``link_out_valid``, ``mbist_done`` and
       ``mbist_fail`` are sampled on every falling edge of their clock from
       the eighth cycle of reset on, for 500 core cycles after it. Spare
       flops never see a clock edge and stay unknown. They drive nothing
       and are not sampled, and their number in the netlists is printed.
     - No control output unknown after reset
     - A stand-in top whose ``mbist_fail`` register has no reset, and a
       stand-in netlist whose spare flop drives ``mbist_fail``
   * - ``mbist``
     - ``check_top_sim.py --check mbist``
     - The same run with ``mbist_en`` raised after reset.
     - ``mbist_done`` within 2,560 to 2,816 core cycles with ``mbist_fail``
       low and no unknown control output
     - A 64x256 macro model with read bit 0 stuck at 0
   * - ``spares``
     - ``check_spares.py``
     - Each routed level's DEF and netlist, the plan and lock record of its
       spares, the island mix, the level's configuration and the LEF views.
       Section "Spare cells" below.
     - The plan's spare-cell rules, and every standard cell within 27.5 um
       of an island
     - A spare output with a load, a missing spare and a floating spare
       input, among the cases listed below
   * - ``floorplan``
     - ``check_floorplan.py``
     - Each level's final DEF as sign-off read it, the level's flow
       configuration and the LEF views: utilization, keep-outs, the width of
       the channels between tiles, pin sides and layers, macro orientation,
       chains and routing layers. CI runs the same script on the placed tile.
       A missing DEF, LEF or configuration fails the level.
     - Channels between tiles at most 10 um, chains of at most 400 flops,
       and the plan's sides, layers and orientations
     - A top with a 12 um channel, an open channel, a tile 30 um east of its
       row, overlapping tiles, a tile in a row of its own and a missing top
       DEF (``tests/test_floorplan_check.py``)

Spare cells
~~~~~~~~~~~

The spare islands are checked on each routed level, in ``make spares`` and
as own check ``spares``, which gives one verdict for the tile and one for
the top. The check reads the level's ``6_final.def`` and ``6_final.v``, the
plan that the insertion wrote (``spares_plan.tsv``), the places that the
lock step recorded once the spares were fixed (``spares_placed.tsv``),
``flow/common/spare_mix.tsv``, ``ABE_SPARE_ISLANDS`` from the level's
``config.mk``, and the kit's LEF views with the tile's abstract at the top.
It confirms that:

* every planned spare is in the DEF and in the netlist with its planned
  master, FIXED in the DEF and at the place and orientation of the lock
  record, so no later step moved, resized or removed it
* every spare input is on its planned tie net, and each tie net has one
  driver, the tie cell of its island, and reaches spares of that island
  alone
* no spare output has a load or reaches a port, and no spare pin shares a
  net with another cell, a port or an assign, so the flops' and the clock
  gate's clock pins are tied and no spare is in a chain or on a tree
* the plan holds ``ABE_SPARE_ISLANDS`` islands, each with exactly the mix
* no instance or net named ``spare_`` lies outside the plan

Connectivity is checked in the DEF and in the netlist separately. The check
also reports the spare count, their area from the LEF sizes, their share of
the level's standard cells by count and by area (spares counted, fill,
decap and tap cells not), and the distance from the farthest other standard
cell to the nearest island centre, which is the mean of its spares'
centres. That distance must not exceed 27.5 um. The plan keeps every cell
within about 25 um of an island, and the first top grid read 26.1 um on
release 1.3's placed database. Each build places its cells anew, so we
allow 10% over the 25 um.

The tests write a layout of two islands beside three logic cells, which
passes, and bad copies of it. The check was seen to fail on each of them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad copy
     - Fault reported
   * - Output of ``spare_i00_buf2a`` on a logic net
     - Output ``Y`` drives ``n_q``, in the DEF and the netlist
   * - ``spare_i01_nand2`` removed
     - Missing, in the DEF and the netlist
   * - Input ``C`` of ``spare_i00_and3`` left off its tie net
     - Input floating, in the DEF and the netlist
   * - ``spare_i00_inv4`` moved 0.216 um
     - Place differs from the lock record
   * - ``spare_i00_and2`` resized to ``AND2x4``
     - Master differs from the plan
   * - ``ABE_SPARE_ISLANDS`` set to 3
     - Plan holds 2 islands
   * - Clock pin of ``spare_i01_sdfh0`` on ``clk``
     - Clock pin off its tie net, net shared with a flop and a port
   * - Extra instance ``spare_i02_inv1a``
     - Instance outside the plan
   * - ``spare_i01_xor2`` PLACED
     - Not FIXED
   * - Logic cell 40 um from both islands
     - Over the 27.5 um bar
   * - A DEF net with an unclosed connection, no netlist, an empty plan
     - Unreadable input

``make spares`` writes into ``build/spares`` the list of each level
(``abe_tile.tsv``, ``abe_top.tsv``: instance, cell, lower-left x and y in
um, DEF orientation and island), each check's log and figures, and
``summary.rst`` with tables by cell type and by island. The hand-off
carries the same lists, written from the routed DEF of the build that
``HANDOFF_BUILD`` names. The target fails when either check fails, after
all steps have run.

The simulator's command and options are in ``tools/sim_four_state.sh``. The
kit's Verilog cell models exist for RVT only, so the netlist runs use copies
renamed for LVT and SLVT in the build folder, with the project's own model of
the ICGx1 clock gate.

``make own-checks`` runs every check on the sign-off command's outputs of
the tile in ``build/signoff/abe_tile`` and of the top in
``build/signoff/abe_top``, with the two simulations on the final netlists.
Since release 1.4 the error count is in the RTL and the top is built from
it, as at release 1.2 and before; release 1.3 judged the top with the ECO
in ``build/signoff/abe_top_error_count``. The drop and the power ratio read
a power and drop run of each level on the bench's virus run, which
``make power-virus-tile`` and ``make power-virus-top`` write to
``build/signoff/abe_tile.virus`` and ``build/signoff/abe_top.virus`` from
the layouts as built. The scan shift reads the top's chain list from
``build/abe_top/results/scan_chains.txt``, and the spare check reads the
routed results of each level in ``build/abe_tile/results`` and
``build/abe_top/results``. Each run keeps its log and exit
status in ``build/checks/NAME/``, and the target fails only after all of
them have run. ``make signoff`` builds the tile and the top to GDS, runs the
sign-off command whole on both, and then runs ``make own-checks``.

Power windows
-------------

Power, and the drop that follows from it, is taken on one bench run over a
window of it. The configuration of each level sets the run and the window in
``[power]``, from entries of ``[vars]``, and both ends of the window are
figures that the bench prints. The workload is the default, and the virus run
is chosen with ``-D``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 36

   * - Run
     - Selected by
     - Window
     - What it holds
   * - ``workload``
     - The defaults: ``power_run=test=workload``,
       ``power_from=steady_start_ns``, ``power_to=steady_end_ns``
     - 20,085 to 44,170 ns
     - The outgoing run block headers of steps 1 and 3, so two steady steps
       with both neighbours at full rate. It is the interval over which the
       bench measures ``block_cycles`` (10,240). The loading before the
       start, step 0, the held hand-over of step 3, the pause of step 4, the
       late block of step 5 and the read-out are left out.
   * - ``virus``
     - ``-D power_run=test=virus -D power_from=steady_start_ns
       -D power_to=steady_end_ns``
     - 20,070 to 44,155 ns
     - The outgoing run block headers of steps 1 and 3 of the virus run, so
       two steps with random operands in every lane and a block exchange at
       full rate on both links in each, measured as the workload is. Step 0,
       which moves no block, the drain and the read-out are left out. The
       run also prints ``run_start_ns`` and ``run_end_ns`` (7,651 to
       56,196 ns), from the start packet to the end-of-run status.

The times are those of the current bench at 1.176 ns. Over the whole runs the
tile drew 7.27 mW on the workload (91.8 us) and 6.57 mW on the virus
(38.1 us), because a third of the virus run is loading and read-out with idle
lanes.

At the top each tile copy counts the power of the tile's run named by
``tile_run`` (its ``report.json``). ``make power-virus-top`` passes the tile's
virus run there, so that the top's virus power and drop hold eight tiles at
virus power.

Results on the current design
-----------------------------

``make own-checks`` in sign-off run 13, the ``make signoff`` of release 1.5
(record ``top-signoff``), with the virus case of record ``virus-power``:
10 passed, 1 failed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - ``vt_mix``
     - PASS: tile 7.08% of 21,445 cells, top 6.03% of 103,635 cells, 6.68%
       of the engine's 275,195, with the 3,000 spares counted, none SLVT
   * - ``utilization``
     - PASS: tile 58.8% (3,980.8 um2 of cells, 24.0 um2 of them in 192
       spares, over 6,765.1 um2 of rows), top 51.6% (12,805.3 um2 of cells,
       183.2 um2 of them in 1,464 spares)
   * - ``flat_timing``
     - PASS: worst +7.4 ps (hold at FF in ``func`` and ``mbist``); setup
       +14.3 ps at SS in ``func`` and ``mbist``, +811.3 ps in ``shift``
   * - ``clock_tree``
     - PASS: 537.8 ps of insertion and 64.1 ps of skew over 58,911 register
       clock pins; 250 spare flop clock pins, none on a clock
   * - ``ir_levels``
     - PASS: 1.849% on ``VDD`` at ``u_tile[7]`` (top 9.05 mV, tile
       1.31 mV) and 1.637% on ``VSS`` at ``u_tile[5]``, at 1.25 times virus
       power. Each copy draws 11.6 to 12.1 mA through its 110 or 120 joins.
       Maps and table in ``doc/ir``.
   * - ``power_ratio``
     - FAIL, pending: virus 25.24 mW over workload 25.21 mW is 1.001 at the
       top's own logic and memories. The tile's runs give 8.08 over 7.48 mW,
       1.080.
   * - ``scan_shift``
     - PASS: 176 of 176 chains shift exactly their length, longest 368
       flops, in 432 shift cycles; 16 spare flops in the tile and 122 in the
       top on no chain
   * - ``reset_known``
     - PASS: no unknown control output over 516 core cycles on the netlists
   * - ``mbist``
     - PASS: ``mbist_done`` after 2,571 core cycles with ``mbist_fail`` low,
       on the netlists
   * - ``spares``
     - PASS: tile 192 spares in 8 islands, farthest cell 20.5 um from an
       island; top 1,464 in 61 islands (1.41% of its cells), 24.3 um
   * - ``floorplan``
     - PASS: tile 6 of 6 items, top 7 of 7; six channels between tiles of
       9.936 to 9.960 um, all blocked; 176 chains, longest 368 in the tile
       and 317 in the top

Limits of these checks
----------------------

* ``ir_levels`` takes the top's share at a tile from the tile's terminal in
  the top's voltage file, since the analysis writes no voltage at the joins.
  In the top's run each tile draws its current at one point of each M6 pin,
  so the terminal lies behind every join and its drop bounds the top's
  share. It also holds the drop along the tile's pins to that point, which
  the tile's own run counts again, up to about 10 mV in run ``top-ir``.
  One tile run, fed at the crossings of one column, stands for all eight
  placements. The voltage files are read by their ``Instance``,
  ``X location``, ``Y location`` and ``Voltage`` columns in um and V, and
  the supply is given on the command line (0.70 V, the typical corner that
  the drop analysis uses by default).
* ``ir_levels`` is only as good as its inputs: both levels' drop runs must be
  taken at the power virus's power.
* ``power_ratio`` needs two power runs measured alike. The sign-off command
  computes one run's power at a time, so the virus and the workload each
  need a run of their own. The check reads neither run's window, so both
  must come from the configurations above.
* ``power_ratio`` counts a macro access as a rising edge of its clock pin.
  That holds for macros behind their own clock gates and would not for a
  macro on a free-running clock.
* ``mbist`` shows that the BIST passes and that it fails on a stuck bit in
  the 64x256 macros. It does not show that a fault in each of the 20 macros
  is found.
* ``flat_timing`` reads the kit's Liberty at SS and FF in all three Vt
  flavours and the typical-only macro views, with the derate that the
  constraints give them.
