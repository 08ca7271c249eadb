ECO: error count in the status word
===================================

Release 1.3 adds the error count of status bits [31:16] as an ECO on the
routed top of release 1.2 (plan in ``doc/eco_error_count.rst``). The tile
does not change. Each trial below ran the ECO's stages on the same start,
release 1.2's ``6_final.odb``, rebuilt by ``make`` from the frozen sources,
with 8 threads. The timing figures of the trials are the layout tool's own
on its extraction (SS setup, FF hold), which read release 1.2 at +20.1 ps
setup and +8.2 ps hold. Sign-off's figures are given where a sign-off run
read the layout.

Cones
-----

The patched RTL's netlist (``make eco-synth``, 42,149 cells against 40,983
for release 1.2) holds 17 new registers: the 16 count flops and their
clock gate. 128 registers change their next state, bits 31:16 of the eight
entries of the transmit FIFO. Their cones hold 190 gates. The copy reuses
37 of them (35 start gates of the same function on the same nets, two
buffers left out) and copies 153 (``reports/eco_cones.txt``). The 128 FIFO
pins sit behind 16 start buffer trees, one a bit, which keep their buffers
while their inputs move to the new cones. The sweep then removes 47 start
cells of the old cones: 16 OA332 gates, 16 inverters, and 15 repair and
hold buffers.

Trials
------

=====  ===================================================  ===========  ============  =====================
Trial  Change                                               Before       After repair  Cells added, removed,
                                                            repair                     start cells resized
=====  ===================================================  ===========  ============  =====================
1      first script, repair with its slew and load repair   not read     +21.2, +8.7   184 + 1,993, 87, 2,417
2      repair without slew and load repair                  -115.8,      +7.5, +8.2    185, 87, not read
                                                            -38.6
3      start buffer trees move whole                        -101.7,      +6.8, +8.1    185, 47, not read
                                                            -39.8
4      new inputs moved to the nearest net of their tree    -101.7,      +15.4, +8.2   185, 47, 2
                                                            -36.2
5      new cells at the mean of their input drivers         -1,122.7     -1,122.7      not kept
6      start locked through the repair                      -105.7,      -105.7        not kept
                                                            -50.7
7      branch buffers beside far start drivers              -30.0        +11.5, +8.2   258, 47, 0
8      start dont_touch, repair with slew and load repair   -30.0        +16.7, +8.2   257 + 182, 47, 0
9      own slew repair of new drivers                       -30.0        +11.4, +8.2   258, 47, 0
10     clock gate two levels up, x3; symmetric gate reuse   -9.9, +8.2   +13.4, +8.2   246, 47, 0
=====  ===================================================  ===========  ============  =====================

* Trial 1 let the tool's repair mend slew and load too. It added 1,993
  buffers over the whole top for limits that its own crosstalk estimate
  reads and that sign-off does not, so the edit grew far past 400 cells.
  Its count of resized cells, like those of trials 2 and 3, also held the
  fillers placed again, so it is not the count of start cells resized.
* Trials 2 to 4 found the cause of the setup miss after the edit: the new
  gates hang long wires on start nets. ``u_core_reset.u_sync.q`` drove a
  new load 127 um away, and its clock-to-output grew from about 80 to
  275 ps, which reached the transmit FIFO's clock gate enables
  (``u_link_tx.u_fifo.g_entry[2].u_gate.u_icg/ENA``, -105.7 ps). The repair
  mended it by upsizing that flop and ``u_link_tx.state[1]`` to
  ``SDFHx4_ASAP7_75t_SL``, which moved them and five neighbours.
* The first sign-off run of the ECO'd top read trial 4. Equivalence, the
  RTL comparison, the bench, LVS and slack passed. ``frozen`` failed on 47
  removed and 7 moved start cells and 17 new clock sinks, and
  ``electrical`` on 30 pins over the slew limit at SS, the worst
  ``eco_error_count_73/A2`` at 0.480 ns, all at new cells.
* Trial 5 placed each new cell at the mean of its input drivers. The count
  flops and their carry chain then spread over 50 um, and setup missed by
  1.1 ns. Trial 6 went back to the mean of all pins and kept the start
  locked through the repair, which could then no longer mend the reset
  synchronizer.
* Trial 7 puts one new buffer beside each start driver whose new loads
  stand over 10 um away (73 buffers). Trial 8 let the repair mend slew and
  load on the edit alone, with the start dont_touch: it added 182 buffers.
  Trial 9 strengthens the new drivers over the limits instead (6 cells).
* The independent review of the plan then showed, on trial 4's layout,
  that the count flops arrived at 598.8 ps at SS, over the 595 ps
  insertion limit, since the gate hung on a leaf of the tree and added
  87.5 ps. Trial 10 takes the gate's clock two levels above that leaf and
  gives it the x3 size. It also reuses gates whose inputs are swapped.

Trial 10 is the ECO of release 1.3. In the flow's final report it reads
+10.2 ps setup at SS and +8.2 ps hold at FF (release 1.2: +19.9 and +8.2),
and its count flops arrive within 7 ps of ``u_cfg.error``.

Sign-off of release 1.3
-----------------------

``make signoff`` in a fresh clone (sign-off run 11, record ``top-signoff``)
built the ECO in 2.0 minutes at 8 threads: synthesis 13 s, the cone copy
19 s, the layout script 38 s and the flow's final stage with the GDS merge
42 s. The top's own build from synthesis to GDS took 9.5 minutes in the
same run. Its final DEF was byte-equal to that of the development build.

::

    PASS  frozen       6 of 6 items passed, 439 s
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  electrical   19 of 19 items passed, 626 s
    PASS  slack        54 of 54 items passed, 639 s
    PASS  goals        5 of 5 items passed, 0 s
            note: nets_rerouted = 936, with no bound
    SIGNOFF PASS abe_top_error_count: 30 passed; not applicable: antenna, rebuilt, faults, record

======================================  ==============  ==============
Figure                                  Release 1.2     Release 1.3
======================================  ==============  ==============
Setup, func, SS                         +23.1 ps        +21.0 ps
Hold, func, FF                          +6.5 ps         +6.4 ps
Setup, shift, SS (flat, own check)      +820.1 ps       +820.1 ps
Clock insertion and skew, flat          531.0, 59.2 ps  531.1, 59.4 ps
Engine power, workload, TT              143.61 mW       143.62 mW
Top's own logic and memories, workload  25.41 mW        25.42 mW
Drop at 1.25 x virus, VDD / VSS         1.837 / 1.648%  1.837 / 1.648%
Top's own cell area, routed             12,607.3 um2    12,628.6 um2
Cells added, removed, resized, moved                    246, 47, 0, 0
======================================  ==============  ==============

``make eco-nets`` compares the routed nets of both DEFs: 246 nets are new
and 47 gone, and 643 start nets have new wires. The edit touched 147 of
them, and the router detoured 496 others around the new wires, among them
three clock leaf nets (``clknet_leaf_2_core_clk``, ``clknet_leaf_10_core_clk``
and ``clknet_leaf_15__016265_``), whose cells, places and sinks the frozen
check found unchanged. ``build/eco/error_count/reports/eco_nets.txt`` lists
them.
Sign-off's ``nets_rerouted`` of 936 counts the three together.

After the release commit the configuration's ``[frozen]`` table also keeps
the grid's top layers, M8, V8 and M9, which carry no signal. A run of that
check alone on the same layout (``--only frozen``) passed 9 of 9 items, the
three layers among them. The release runs of release 1.3 ran without those
three items.

What failed or went unchecked
-----------------------------

* The virus ratio still fails (0.998 at the top, 1.080 at the tile) and
  stays pending, as in release 1.2.
* A clear and an error event in one cycle cannot be made at the ports, so
  that case, two events in one cycle and saturation are tested only by the
  unit bench of ``abe_cfg`` (``make eco-unit``). Sign-off's mutant check
  runs the top's bench alone, so a mutant drawn in the saturation would
  meet only that bench. The two mutants that it drew in ``abe_cfg`` were
  caught.
* The router detoured 496 nets that the edit did not touch. They were not
  held, since holding them needs the nets' shapes as special wires in a
  scratch session, which was not tried.
* The branch buffers add a buffer's delay to the new loads of 76 start nets;
  the start's own loads are unchanged.
* The cone copy reuses a start gate only where its inputs are the very same
  nets, up to buffers. Equal logic built another way is copied.
