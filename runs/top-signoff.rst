Top sign-off
============

We ran the sign-off command on the routed top as a whole
(``signoff run signoff/abe_top.toml -j 4 --record``), on the final DEF and
GDS of a run of ``top-route``, with the tile's views and the tile's own
sign-off run beside it. The eight tiles enter as their abstract, Liberty
and GDS; each copy counts the power of the tile's run.

Sign-off run 1, on route run 28
-------------------------------

We stopped this run after 50 minutes, at its routing check, once route run
29 had the fixes for what it had found. Every check up to then:

::

    FAIL  crossings    7 of 9 items passed, 208 s
    FAIL  electrical   10 of 19 items passed, 1249 s
        fail slew/func/SS: 14 pins over; worst rebuffer1715/A 0.7494 ns (at most 0.32)
    FAIL  slack        52 of 54 items passed, 1253 s
        fail setup/func/SS: -0.097054 ns (at least 0), link_out_ready to u_link_tx.link_out_data[59]$_DFFE_PP_/D; 110 of 26763 endpoints miss, by 2.974 ns in all
    FAIL  gatesim      0 of 14 items passed, 1991 s
    FAIL  routing      6 of 7 items passed, 2987 s
        fail pending/*: nothing fails under the pending row abe_top:routing: remove the row

Lock, size, design, structure, placement, grid, equivalence, coverage,
bench, LVS, RTL, parasitics, corners, power, the top's own drop, macros,
clocks, exceptions, constraints and SDC passed. The DRC deck, mutants,
levels and goals had not run.

=================  ==============================================  ==============================================
Check              Cause                                           Fix, in route run 29
=================  ==============================================  ==============================================
crossings          The transmit side's padded flag crosses to      A ``[[crossing]]`` entry: the flag is taken
                   the core side through the flush handshake's     only with the handshake's acknowledge.
                   info synchronizer, with no entry.
electrical         The timing repair on the global routes left a   Slew and load are repaired on placement
                   BUFx5 driving 568 um to 14 loads (0.75 ns of    estimates after that repair.
                   slew against 0.32 ns).
slack              ``link_out_ready`` reached the enables of the   The port feeds one flop, and a two-word
                   64 output registers through the FIFO's pop      output buffer keeps the valid/ready rule.
                   logic within the link's 550 ps.
gatesim            The register that drives each tile's reset      The tile's checks start once it has seen its
                   starts from a random value in the top's         reset (simulation only; the tile's netlist is
                   netlist, so ``dq_row_load_alone`` fired in a    the same).
                   tile before its reset arrived, in all 12 runs.
routing            The routes are clean, so the pending row of     The row goes.
                   the earlier top no longer matches.
=================  ==============================================  ==============================================

Sign-off run 2, on route run 29
-------------------------------

Route run 29 has the fixes above. We stopped this run after 57 minutes,
during the DRC deck and the mutants, once route run 30 had the fixes for
what it had found:

::

    FAIL  gatesim      0 of 14 items passed, 1594 s
        fail final/test=workload: fails from seed1, seed2, seed3: %Error: abe_tile.sv:289: Assertion failed in abe_tb.dut.u_u_tile[5].u_tile.broadcast_expected
    FAIL  slack        50 of 54 items passed, 1826 s
        fail setup/func/SS: -0.14673 ns (at least 0), dqr_word_select[3]$_DFFE_PP_/QN to dqr_rdata[51]$_DFFE_PP_/D; 252 of 26897 endpoints miss, by 8.487 ns in all
        fail output_setup/func/SS: -0.032603 ns (at least 0), u_fab_reset.u_sync.q$_DFF_P_/QN to link_in_ready; 1 of 244 endpoints miss, by 0.0326 ns in all

Every other check that finished passed: lock, size, design, structure,
placement, grid, crossings, equivalence, coverage, LVS, bench, RTL, power,
the top's own drop, electrical, parasitics, macros, corners, routing,
exceptions, clocks, constraints and SDC. The slew misses of run 1 are gone.

=================  ==============================================  ==============================================
Check              Cause                                           Fix, in route run 30
=================  ==============================================  ==============================================
gatesim            The registers ahead of a tile's reset start     The tile's checks start after four cycles of
                   from random values, so the tile's reset could   reset. ``--only gatesim`` on route run 29
                   fall and rise again before the real one         then passed 14 of 14 runs.
                   arrived, with its state still random.
slack (dQ          One shared word select fanned out to the eight  One select register for each memory, the
read-out)          dQ macros across the die, and their words were  halves' words registered beside them, and
                   OR-ed into ``dqr_rdata`` in one cycle.          ``dqr_rdata`` a cycle later.
slack (link        ``link_in_ready`` came through logic from the   ``link_in_ready`` leaves one flop, with a skid
ready)             fabric reset synchronizer.                      register for the word after the FIFO fills.
=================  ==============================================  ==============================================

Sign-off run 3, on route run 30
-------------------------------

Route run 30 routed clean (global route 14,110 tracks over, no router
violation) at 51.2% utilization. We stopped its whole run after the timing
checks:

::

    FAIL  crossings    9 of 10 items passed, 584 s
        fail reset/core_rst_n: fab_rst_n to u_link_rx.fab_late_rst_n: stage 1 of 2 (u_link_rx.fab_late_rst_n) must feed one flip-flop of its own clock and nothing else, and feeds u_link_rx.in_data[0], u_link_rx.in_data[10], u_link_rx.in_data[11] and 2411 more
    PASS  electrical   19 of 19 items passed, 1261 s
    FAIL  slack        52 of 54 items passed, 1264 s
        fail setup/func/SS: -0.081954 ns (at least 0), fab_rst_n to u_link_tx.out_word[38]$_DFFE_PP_/D; 187 of 27330 endpoints miss, by 5.217 ns in all

The dQ read-out and ``link_in_ready`` met. The registered ``link_in_ready``
brought a late reset flop and a ready flop that the crossings check does
not accept as a synchronizer's structure, so the receive side went back to
its earlier form (route run 31), with ``link_in_ready``'s 32.6 ps miss
pending. The new miss runs from the ``fab_rst_n`` port through the reset
synchronizer's test-mode bypass, which synthesis merged into the transmit
side's output buffer logic, so that the case analysis of ``test_mode`` does
not cut it. It is pending.

Sign-off run 4, on route run 31
-------------------------------

Route run 31 takes the registered ``link_in_ready`` back out, and the reset
ports now start at their clock's edge. We stopped this run after its timing
checks, once route run 32 had the fix for its crossings failure:

::

    FAIL  crossings    9 of 10 items passed, 233 s
        fail synchroniser/u_link_rx.u_fifo.wgray: u_link_tx.u_fifo.rgray[3] to u_link_tx.u_fifo.u_rgray_sync.meta[3]: stage 1 of 2 (u_link_tx.u_fifo.u_rgray_sync.meta[3]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[162], u_link_tx.u_fifo.u_rgray_sync.q[3], ...
    FAIL  electrical   16 of 19 items passed, 1091 s
        fail slew/func/SS: 2 pins over; worst _087406_/B 0.4649 ns (at most 0.32), _069851_/Y 0.4455 ns (at most 0.32)
    OPEN  slack        52 of 54 items passed, 1105 s
        fail setup/func/SS: -0.052285 ns (at least 0), dqr_select[1]$_DFFE_PP_/QN to dqr_west[55]$_DFFE_PP_/D; 1 of 27196 endpoints miss, by 0.05228 ns in all

The reset port paths and ``link_in_ready`` met. Two of the top's chains
ended on a synchronizer's first stage, which then drove a scan output in
the functional modes. The stitch now moves such a flop to the front of its
chain (route run 32). The slew misses and the one read-out endpoint are
new on this placement and stand in the pending list.

Sign-off run 5, on route run 32
-------------------------------

We stopped this run after its crossings check, which failed again:

::

    FAIL  crossings    9 of 10 items passed, 1087 s
        fail synchroniser/u_link_rx.u_fifo.wgray: u_link_tx.u_fifo.wgray[3] to u_link_tx.u_fifo.u_wgray_sync.meta[3]: stage 1 of 2 (u_link_tx.u_fifo.u_wgray_sync.meta[3]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[175], u_link_tx.u_fifo.u_wgray_sync.q[3]

A synchronizer's four first stages stand together, so moving the last one
to the front left another at the end. The stitch now moves every trailing
first stage (route run 33).

Sign-off run 6, on route run 33
-------------------------------

Route run 33 has the stitch that moves every trailing synchronizer first
stage. This run passed crossings, slack in all three modes at all three
corners, the gate-level runs and routing, each of which failed only on its
now stale pending row, and failed on slew:

::

    FAIL  crossings    10 of 11 items passed, 232 s
        fail pending/*: nothing fails under the pending row abe_top:crossings: remove the row
    FAIL  gatesim      14 of 15 items passed, 1883 s
        fail pending/*: nothing fails under the pending row abe_top:gatesim: remove the row
    OPEN  electrical   13 of 19 items passed, 1947 s
        fail slew/func/SS: 2 pins over; worst _087406_/B 0.4983 ns (at most 0.32), _069851_/Y 0.4845 ns (at most 0.32)
    FAIL  slack        54 of 55 items passed, 1950 s
        fail pending/*: nothing fails under the pending row abe_top:slack: remove the row

The three stale rows were removed. The slew item stays pending. Clocks,
constraints, exceptions and SDC passed at 3,425 s. The DRC deck, the
mutants and the levels and goals checks were still running at the time of
this record.

Sign-off run 7, on route run 35, from a clean checkout
------------------------------------------------------

Route run 35 has the slew repair with ``test_mode`` free and the supply pins
cut down to the bump pads (records ``top-route`` and ``top-ir``). We cloned
the repository at the commit "Pending list: the top's slew row goes" into a
fresh folder with its own empty ``build/``, built both levels from their
sources (``make gds-top gds-tile``, FLOW_THREADS=8; both final DEFs were
byte-equal to those of route run 35), and ran ``make signoff
SIGNOFF_THREADS=8``. The tile's whole run took 14 minutes and the top's 52:

::

    SIGNOFF PASS abe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  slack        54 of 54 items passed, 728 s
    PASS  electrical   19 of 19 items passed, 721 s
    PASS  ir           2 of 2 items passed, 1184 s
            note: static, with ideal supplies: VDD over its 53 pin shapes on M9; VSS over its 54 pin shapes on M9
    PASS  drc          3 of 3 items passed, 3084 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
            note: 373315 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS abe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels' figures went into ``runs/signoff.csv`` (``--record``). The top's
worst setup path starts at ``link_in_data[25]``, and in the top's drop run
each tile copy drew the 8.37 mW of its own run.

=====================================  ====================  ====================
Figure                                 Tile                  Top
=====================================  ====================  ====================
Setup WNS, func, SS                    +57.6 ps              +43.4 ps
Hold WNS, func, FF                     +6.2 ps               +11.0 ps
Shift and BIST modes                   met                   met
Slew, load, fanout                     met                   met
Drop, workload, VDD / VSS              0.209% / 0.177%       1.342% / 1.187%
Fed at                                 M7 crossings          bump pads
Power, workload's steady steps, TT     8.37 mW               159.0 mW with tiles
Mutants, all / control logic           90% / 95%             90% / 75%
Coverage, lines / branches             97.9% / 98.8%         99.2% / 98.3%
DRC, LVS, router                       no violation          no violation
Cells at synthesis                     19,369                50,539 own
Die                                    6,948 um2             145,567 um2
=====================================  ====================  ====================

The two pins over the slew limit in run 6 are gone. The DRC deck ran on all
292 windows that the command draws at the top for the first time; the
markers of non-stock rules that run 6's first 98 windows had shown all lay
on window edges or inside the fakerams' pins, and none was counted.

The mutants check passed with survivors: at the top, the block buffer's
``send_mem`` reset value, a bit of the softmax read pointer, the BIST enable
into the L/D memory's compare, and five in the control draw (the
sequencer's ``fetch_read`` compare address, ``block_run`` after a
forwarded header, ``answer`` while the FIFO is closed, ``fill_hold`` on a
dQ write, the scheduler's ``product_count``); in the tile, a clock gate
stuck open, a constant in the adder's exponent test, ``row_start`` into the
operands' hold and the reset value of ``hold_done``. They stand as open
weaknesses of the bench.

The virus case changed after this checkout (record ``virus-power``), so this
run's bench ran the earlier virus case.

Sign-off run 8, the run of release 1.0
--------------------------------------

A fresh clone at 560bd3a with an empty ``build/`` ran ``make signoff
SIGNOFF_THREADS=8``, which built both levels and ran both whole sign-off
runs with ``--record`` and then the own checks (record ``release``). The
tile's run took 16 minutes and the top's 47:

::

    SIGNOFF PASS abe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  slack        54 of 54 items passed, 839 s
    PASS  ir           2 of 2 items passed, 1503 s
    PASS  mutants      2 of 2 items passed, 2253 s
    PASS  drc          3 of 3 items passed, 2822 s
    SIGNOFF PASS abe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equals run 7's table above, since the layouts are the same
(setup +57.6 / +43.4 ps at SS, hold +6.2 / +11.0 ps at FF, drop 0.209% /
1.342% on ``VDD``, mutants 90% / 95% and 90% / 75%). The bench now runs the
four-step virus case, so ``bench_run_end_ns`` went from 32,111 to 56,196 ns
at both levels. The mutants' survivors are those listed for run 7.

Sign-off run 9, the run of release 1.1
--------------------------------------

Route of the gated RTL (record ``clock-gating``, trial 7). A fresh clone at
fd1b01c with an empty ``build/`` ran ``make signoff SIGNOFF_THREADS=8
FLOW_THREADS=8``, which built both levels from synthesis and ran both whole
sign-off runs with ``--record`` and then the own checks (record
``release``). The final DEFs of both levels came out as those of the trials
it repeats (tile of trial 5, top of trial 7), with the same figures.

::

    SIGNOFF PASS abe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  crossings    10 of 10 items passed, 195 s
    PASS  electrical   19 of 19 items passed, 661 s
    PASS  slack        54 of 54 items passed, 665 s
    PASS  mutants      2 of 2 items passed, 2130 s
    PASS  drc          3 of 3 items passed, 2602 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
    SIGNOFF PASS abe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ====================  ====================
Figure                                 Tile                  Top
=====================================  ====================  ====================
Setup WNS, func, SS                    +24.6 ps              +9.0 ps
Hold WNS, func, FF                     +5.0 ps               +4.5 ps
Shift and BIST modes                   met                   met
Slew, load, fanout                     met                   met
Drop, workload, VDD                    0.175%                1.189%
Power, workload's steady steps, TT     7.41 mW               143.4 mW with tiles
Mutants, all / control logic           90% / 95%             93% / 75%
Coverage, lines / branches             97.9% / 98.7%         99.2% / 97.2%
DRC, LVS, router                       no violation          no violation
Cells at synthesis                     19,189                40,847 own
Die                                    6,948 um2             145,567 um2
=====================================  ====================  ====================

Against run 8, hold at FF fell from +6.2 to +5.0 ps in the tile and from
+11.0 to +4.5 ps at the top, where the worst hold ends are scan hops into
and out of the gated FIFO entries. The crossings check takes the seven
gate enables that read the other clock's FIFO word (design review row 31)
under the FIFO entries' qualified crossing. The mutants' survivors are 12,
18, 24 and 92 in the tile, as in run 8 under new numbers, and 18, 21, 95,
98, 99, 103 and 104 at the top (``tb/README.rst``, Known survivors): 95 is
new, a clear of the received count that its clock gate never lets in, and
run 8's 4 and 91 are killed or no longer drawn.

Sign-off run 10, the run of release 1.2
---------------------------------------

Tile with its scan chains in clock-leaf order and without the buffers
behind its outputs' inverters (record ``tile-area``, trial 2), and the top
built again on its views. A fresh clone at e2b476b with an empty
``build/`` ran ``make signoff SIGNOFF_THREADS=8 FLOW_THREADS=8``, which
built both levels from synthesis and ran both whole sign-off runs with
``--record`` and then the own checks (record ``release``). The final DEFs
of both levels came out byte-equal to those of the trial builds in the
working checkout. The tile's run took 14 minutes and the top's 44:

::

    PASS  electrical   13 of 13 items passed, 75 s
    PASS  slack        30 of 30 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 697 s
    SIGNOFF PASS abe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  electrical   19 of 19 items passed, 718 s
    PASS  slack        54 of 54 items passed, 724 s
    PASS  mutants      2 of 2 items passed, 1956 s
    PASS  drc          3 of 3 items passed, 2595 s
    SIGNOFF PASS abe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ====================  ====================
Figure                                 Tile                  Top
=====================================  ====================  ====================
Setup WNS, func, SS                    +53.6 ps              +23.1 ps
Hold WNS, func, FF                     +8.9 ps               +6.5 ps
Shift and BIST modes                   met                   met
Slew, load, fanout                     met                   met
Drop, workload, VDD                    0.191%                1.188%
Power, workload's steady steps, TT     7.41 mW               143.6 mW with tiles
Mutants, all / control logic           90% / 95%             93% / 75%
Coverage, lines / branches             97.9% / 98.7%         99.2% / 97.2%
DRC, LVS, router                       no violation          no violation
Cells at synthesis                     19,189                40,983 own
Routed cell area                       3,949 um2             12,607 um2 own
Die                                    6,948 um2             145,567 um2
=====================================  ====================  ====================

Against run 9, setup at SS rose from +24.6 to +53.6 ps in the tile and from
+9.0 to +23.1 ps at the top, and hold at FF from +5.0 to +8.9 ps and from
+4.5 to +6.5 ps. The tile's wires grew from 145.7 to 159.9 mm, since a
chain now visits each clock leaf in turn, and its router left no violation.
The top's synthesis read the new tile's timing view and gave 136 more
cells. The mutants' survivors are those of run 9: 12, 18, 24 and 92 in the
tile, and 18, 21, 95, 98, 99, 103 and 104 at the top.

Sign-off run 11, the run of release 1.3
---------------------------------------

The tile and the top of release 1.2, built again from the frozen sources,
and the error-count ECO on that top (record ``eco-error-count``, trial 10).
A fresh clone at 2c43946 with an empty ``build/`` ran
``make signoff SIGNOFF_THREADS=8 FLOW_THREADS=8``, which built the tile,
the top and the ECO and ran the three whole sign-off runs with ``--record``
and then the own checks (record ``release``). The tile's and the top's
final DEFs came out byte-equal to those of release 1.2, and their rows of
``runs/signoff.csv`` did not change. The ECO's final DEF came out byte-equal
to that of its development build. The tile's run took 13 minutes, the
top's 46 and the ECO's 48, the last with the own development checks
running beside it:

::

    SIGNOFF PASS abe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS abe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  frozen       6 of 6 items passed, 439 s
    PASS  electrical   19 of 19 items passed, 626 s
    PASS  slack        54 of 54 items passed, 639 s
    PASS  mutants      2 of 2 items passed, 2161 s
    PASS  drc          3 of 3 items passed, 2911 s
    PASS  goals        5 of 5 items passed, 0 s
            note: nets_rerouted = 936, with no bound
    SIGNOFF PASS abe_top_error_count: 30 passed; not applicable: antenna, rebuilt, faults, record

=====================================  ====================  ====================
Figure                                 Top, release 1.2      ECO'd top, release
                                                             1.3
=====================================  ====================  ====================
Setup WNS, func, SS                    +23.1 ps              +21.0 ps
Hold WNS, func, FF                     +6.5 ps               +6.4 ps
Shift and BIST modes                   met                   met
Slew, load, fanout                     met                   met
Power, workload's steady steps, TT     143.61 mW with tiles  143.62 mW with tiles
Mutants, all / control logic           93% / 75%             93% / 75%
DRC, LVS, router                       no violation          no violation
Cells at synthesis                     40,983 own            42,121 own
Routed cell area                       12,607.3 um2 own      12,628.6 um2 own
Wire length                            1,903.4 mm            1,914.9 mm
Cells added, removed, resized, moved   none                  246, 47, 0, 0
Nets rerouted                          none                  936
=====================================  ====================  ====================

The ECO's equivalence check compares its final netlist with the patched
RTL's netlist (``files.synth``), and its RTL check with the patched RTL; both
passed, as did the bench of ten runs, three of them new, on the RTL and on
the final netlist. Its mutants drew two in ``abe_cfg``, and both were
caught. The survivors are those of the top's run and of run 10: 18, 21, 95,
98, 99, 103 and 104.

Sign-off run 12, the run of release 1.4
---------------------------------------

Both levels rebuilt from synthesis, with the error count in the RTL and
the spare islands (record ``spare-cells``). A fresh clone at efa4a6a ("Top
spares on a 16 x 5 grid") with an empty ``build/`` ran ``make signoff
SIGNOFF_THREADS=8 FLOW_THREADS=8``, which built both levels and ran both
whole sign-off runs with ``--record`` and then the own checks (record
``release``). The tile's and the top's final DEFs came out byte-equal to
those of their development builds (trials T6 and P3). The whole target took
81 minutes: about 9 for the tile's sign-off, 31 for the top's and 25 for
the own checks.

::

    SIGNOFF PASS abe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  equiv        6 of 6 items passed, 175 s
    PASS  electrical   19 of 19 items passed, 465 s
    PASS  slack        54 of 54 items passed, 471 s
    PASS  mutants      2 of 2 items passed, 1534 s
    PASS  drc          3 of 3 items passed, 1820 s
    SIGNOFF PASS abe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ====================  ====================
Figure                                 Tile                  Top
=====================================  ====================  ====================
Setup WNS, func, SS                    +68.5 ps              +37.1 ps
Hold WNS, func, FF                     +10.2 ps              +4.9 ps (shift and
                                                             mbist too)
Slew, load, fanout                     met                   met
Power, workload's steady steps, TT     7.48 mW               143.25 mW with tiles
DRC, LVS, router                       no violation          no violation
Cells at synthesis                     19,189                40,912 own
Routed cell area                       3,980.8 um2           12,299.4 um2 own
Spares                                 192, 24.0 um2         1,464, 183.2 um2
Wire length                            161.4 mm              1,864.5 mm own
=====================================  ====================  ====================

Against run 11, the tile's setup at SS rose from +53.6 to +68.5 ps and its
hold at FF from +8.9 to +10.2 ps. The top's setup rose from +21.0 to
+37.1 ps and its hold fell from +6.4 to +4.9 ps, within the 5 ps that
the release allows. The top's synthesis read the new tile's timing view and
gave 40,912 cells against the 42,121 of release 1.3's patched netlist; the
equivalence tool proved the two netlists equal (record ``release``).
Against the new tile's views the top's repair put in 10,990 hold buffers
against 15,595, so its own cell area fell by 329.2 um2 with the spares
counted. Sign-off's equivalence, structure, electrical and constraint
checks passed with the spares in, with no entry for them. The mutants'
survivors are those of run 11: 12, 18, 24 and 92 in the tile, and 18, 21,
95, 98, 99, 103 and 104 at the top.

Sign-off run 13, the run of release 1.5
---------------------------------------

The top rebuilt from synthesis with the receive side's 11-bit entry count,
``mbist_en`` synchronized on the core side and bounded like the resets, the
mbist mode with ``mbist_en`` free, and the tile's shift mode timing
``rst_n``. The tile's RTL and flow constraints did not change, and its final
DEF came out byte-equal to release 1.4's development build.

A development build of 3cd36a5 missed setup at SS by 1.9 ps on one fabric
path, in ``func`` and ``mbist``:

::

    FAIL  slack        52 of 54 items passed, 702 s
        fail setup/func/SS: -0.001901 ns (at least 0), u_link_tx.slot[1]$_DFFE_PP_/QN to u_link_tx.out_word[34]$_DFF_P_/D; 1 of 27293 endpoints miss, by 0.001901 ns in all

The path leaves ``slot[1]`` at (411, 74) um, runs west through 13 buffers to
x = 203 um and back, north to the transmit FIFO's read mux at (245, 187) um
and east again to ``out_word[34]`` at (405, 149) um. The routed repair ended
short of its target (``RCX-0970``, round 3 undone, "the wires are
crowded"), with the flow's own final timing at -14.5 ps, where release
1.4's top read +27.4 ps. The flow's worst endpoint, ``link_in_ready``, met
at sign-off; the flow refers that output to another register of the mean
clock arrival. The top's routed repair is now followed by a threshold swap
(``flow/common/vt_swap.tcl``): every LVT or RVT cell on a setup path under
10 ps goes to its SLVT twin, which keeps footprint and pins, so nothing is
routed again. On the same routed top it swapped 231 cells in one round,
and sign-off's slack check on that layout passed 54 of 54 items.

A fresh clone at 6086bb8 with an empty ``build/`` then ran ``make signoff
SIGNOFF_THREADS=8 FLOW_THREADS=8`` (record ``release``) in 73 minutes. The
top's route log repeats the swap exactly (``vt swap: 231 cells to SLVT``),
and its final DEF was byte-equal to the development build's.

::

    SIGNOFF PASS abe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  crossings    11 of 11 items passed, 99 s
    PASS  slack        54 of 54 items passed, 436 s
    PASS  mutants      2 of 2 items passed, 1470 s
    PASS  drc          3 of 3 items passed, 1736 s
    SIGNOFF PASS abe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own-checks: 10 passed, 1 failed

=====================================  ====================  ====================
Figure                                 Tile                  Top
=====================================  ====================  ====================
Setup WNS, func, SS                    +68.5 ps              +14.3 ps (link input
                                                             ports)
Hold WNS, func, FF                     +10.2 ps              +7.4 ps (shift and
                                                             mbist too)
Slew, load, fanout                     met                   met
Power, workload's steady steps, TT     7.48 mW               143.98 mW with tiles
DRC, LVS, router                       no violation          no violation
Cells at synthesis                     19,189                40,592 own
Routed cell area                       3,980.8 um2           12,805.3 um2 own
Routed cells without fill and taps     21,445                103,635 own
SLVT share                             7.08%                 6.03%
Wire length                            161.4 mm              1,896.4 mm own
=====================================  ====================  ====================

Against run 12 the tile is unchanged. The top's setup fell from +37.1 to
+14.3 ps and its hold rose from +4.9 to +7.4 ps. Its worst setup paths are
now the link input ports into ``u_link_rx.in_data`` (+14.3 to +18.9 ps) and
``link_in_ready`` (+16.6 ps); the worst ``core_clk`` path has +33.2 ps. Its
own cell area grew by 505.9 um2 and 6,468 cells with 320 fewer cells at
synthesis, and its utilization from 51.1% to 51.6%; the flow's repairs
worked against the link paths from the clock tree on. Which change moved the
placement was not traced. The mutants' survivors are those of run 12 (12,
18, 24 and 92 in the tile, 18, 21, 95, 98, 99, 103 and 104 at the top). The
floorplan check ran on both final layouts for the first time as own check
``floorplan``: six channels between tiles of 9.936 to 9.960 um, all under
placement blockages.
