Tile sign-off
=============

We ran the sign-off command on the routed tile as a whole, with 6 jobs
(``make signoff-tile``), from the final DEF and GDS of ``tile-route``. A
whole run takes about 27 minutes, most of it in the gate-level simulation,
the mutants and the DRC deck.

Sign-off run 1, on route run 3
------------------------------

We stopped this run after its structure check, which found the scan input
buffers driving their own ports and ``test_mode`` unread (record
``tile-route``). Nothing else of it was read.

Sign-off run 2, on route run 4
------------------------------

::

    FAIL  structure    6 of 7 items passed, 56 s
            fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
    FAIL  equiv        4 of 5 items passed, 192 s
            fail registers: 1 of 6808 registers' next states differ from the synthesised
            netlist: u_partial_sum.g_parallel[1].g_node[1].u_add.first_out[28]
    FAIL  gatesim      0 of 14 items passed, 1374 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
            abe_sequencer.sv:517: Assertion failed in abe_tb.dut.u_sequencer.a_dq_write_in_run
    FAIL  mutants      1 of 2 items passed, 1552 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for abe_tile: run once with --record, and commit it
    SIGNOFF FAIL abe_tile (not signed off): 21 passed; failed: mutants, gatesim, equiv, rtl, structure, record

Timing, clocks, electrical, routing, DRC, LVS, power and drop all pass.

======================================  ==============  ======================
Figure                                  Sign-off        Limit
======================================  ==============  ======================
Setup slack, func, SS                   +25.7 ps        0
Hold slack, func, FF                    +8.0 ps         0
Hold slack, func, SS                    +18.3 ps        0
Clock latency, SS (mean arrival)        141.1 ps        150 ps aimed
Clock latency, TT and FF                107.3, 90.0 ps
Clock skew                              22.7 ps         100 ps, top and tiles
Clock slew at a register, TT            44.9 ps         60 ps
Port register skew, SS                  11.2 ps         58.8 ps
Static drop, VSS / VDD                  0.158, 0.146%   0.3%
Power, workload at TT                   7.73 mW
Router violations, DRC markers          0, 0            0
Cell area, utilisation                  4,262 um2, 63%
======================================  ==============  ======================

The DRC deck left out 26,147 markers in 11 rules that stock blocks break
too, and ran on 36 of the die's 78 windows.

Each failure and what followed:

* ``structure`` drivers, ``equiv`` and ``rtl`` registers. One flop's data
  input is a constant 0 that synthesis shared with ``scan_out[0]``'s tie
  cell. The scan stitch moves the port to the chain's last flop and keeps
  the tie net, which still carries the name ``scan_out[0]``, so the written
  netlist drives that port twice and feeds the flop from the chain. The
  hook before the tree now renames a net that carries a port's name
  without holding that port. Route run 5 is run 4 with that change.
* ``gatesim``. Every test stops at 1 ns, on the synthesized tile netlist
  as well as on the final one. The top's reset synchronizers take no reset,
  so from a random or all-ones start their output reads as released at the
  first edges while the sequencer's state is random, and the sequencer's
  write assertion fires. The RTL bench passes. The fix lies in the top's
  RTL or its assertions, so the item stands in the pending list.
* ``mutants``. 24 of 30 caught against 85%. The survivors lie in the FP32
  adder's rounding and normalization, the operand rows' hold logic and
  one clock gate's enable. They need new bench cases and stand in the
  pending list.
* ``record``. The project had no row for the tile in ``runs/signoff.csv``.
  The next run records one.

Sign-off run 3, on route run 5
------------------------------

This run was made with ``--record`` and wrote the tile's first rows into
``runs/signoff.csv``. Its figures equal run 2's.

::

    PASS  structure    7 of 7 items passed, 56 s
    PASS  equiv        5 of 5 items passed, 208 s
    PASS  rtl          6 of 6 items passed, 736 s
    OPEN  gatesim      0 of 14 items passed, 1403 s
    OPEN  mutants      1 of 2 items passed, 1573 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN abe_tile (not signed off): 24 passed; open: mutants, gatesim

=====================  ============  ============
Check                  Run 2         Run 3
=====================  ============  ============
structure              fail          pass
equiv                  fail          pass
rtl                    fail          pass
gatesim                fail          open
mutants                fail (80%)    open (80%)
record                 error         written
Passed                 21            24
=====================  ============  ============

The tile is not signed off. Both open items stand in the pending list and
need changes outside the layout: the top's reset synchronizers or the
sequencer's assertions for ``gatesim``, and new bench cases for
``mutants``. The next whole run without ``--record`` compares the figures
with the recorded ones.

Gate-level runs after the synchronizer change
---------------------------------------------

The reset synchronizer stages now start at zero in simulation (synthesis
drops the start value), and the bench's reset check no longer expects the
scan outputs low, since the stitched chains drive them. A sign-off run of
the gate-level check alone on the routed tile of route run 5 then passed
every run:

::

    gatesim      14 of 15 items passed, 339 s
        fail pending/*: nothing fails under the pending row abe_tile:gatesim: remove the row

The row was removed. Before the bench change, the final netlist's
``reset_state`` run read the chains' last flops on ``scan_out`` after reset
and failed; the synthesized netlist, which has no chains, already passed.

Sign-off of the tile with 64-bit kv beats
-----------------------------------------

The tile of run 28 (``top-route``) takes ``kv_rdata`` in 64-bit beats,
stands at aspect 0.43, is placed at 56% and has its pins on M5. Its whole
run (``signoff run signoff/abe_tile.toml -j 4 --record``, 27 minutes)
passed every item:

::

    PASS  mutants      2 of 2 items passed, 1604 s
    SIGNOFF PASS abe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
Size                                   126.144 x 55.08 um, 19,369 cells at
                                       synthesis, 61.4% utilization
Setup WNS, func, SS / TT / FF          +57.6 / +168.8 / +222.1 ps
Hold WNS, func, SS / TT / FF           +22.8 / +16.0 / +6.2 ps
Clock insertion at SS, skew            142.6 ps, 21.0 ps
Static drop                            1.32 mV (0.188%), limit 0.3%
Power, workload's steady steps at TT   8.37 mW
Mutants, all / control logic           90% / 95% caught
Coverage of the tile                   97.8% of lines, 98.7% of branches
DRC, LVS                               no violation, clean
=====================================  ====================================

The earlier run of this session on the same netlist, before the pending
row of the mutants came out, stopped only on that row: ``nothing fails
under the pending row abe_tile:mutants:all: remove the row``.

Run from a clean checkout, with the top's run 7
-----------------------------------------------

The tile of route run 35 (its DEF byte-equal to route run 33's) was signed
off again in the clean checkout of top sign-off run 7 (record
``top-signoff``), now fed at the top's M7 crossings over ``u_tile[2]``
(record ``top-ir``): SIGNOFF PASS, 27 passed, with the die area goal.
Setup +57.6 ps at SS, hold +6.2 ps at FF, drop 0.209% on ``VDD`` and 0.177%
on ``VSS`` at the workload's power, mutants 90% and 95%.
