Final timing of the top against sign-off
========================================

The flow's final report on route run 33 gave +220.9 ps of setup slack at
SS, while sign-off run 6 measured +33.4 ps on the same layout. On route
run 31 the report read +195.4 ps while sign-off failed the dQ read-out by
52.3 ps. We timed route run 33's final database again in the layout tool,
the way the final stage does, and wrote the setup and hold slack of every
endpoint at SS and FF. These were set against the endpoints of sign-off's
functional mode (27,440 setup and 27,426 hold). Then one input at a time
was changed to sign-off's: the SPEF, each corner alone, the SDC sourced
afresh with and without the free test inputs, sign-off's Liberty copies and
the driving cells. No layout was built for this record.

The report
----------

The report takes the first path that the timer returns. The timer returns
one path for each path group, in the order of the groups, and the first
group holds the ``set_max_delay`` paths of the crossings and resets. The
worst of all groups at SS is +31.0 ps, on a fabric-clock register:

::

    flow, as reported   slow  setup  worst slack    220.9   (path delay group)
    flow, all groups    slow  setup  worst slack     31.0   u_link_tx.out_word[11]$_DFFE_PP_/D
    sign-off            setup/func/SS  0.033411 ns          u_link_tx.out_word[11]$_DFFE_PP_/D

The clock tree and global route reports have the same fault. The global
route report of this database read +201.3 ps beside a TNS of -216.0 ps,
and its estimate in fact misses by 49.4 ps on ``u_link_tx.out_word[19]``.
The routed rows of the run table take their WNS from the final report
(route run 31 shows +195.4 ps beside a TNS of -59.8 ps). We did not time
the earlier databases again. The reports now sort the paths by slack
(``-sort_by_slack``), from route run 35 on.

Parasitics
----------

The final stage times the layout tool's own extraction. With the same rules
file and the same via resistances (17.2 ohm on V1 to V3), it gives 387.3 pF
of wire capacitance where sign-off's extraction in openroad gives 361.6 pF
(7.1% more, 7.7% at the median net) and 1.3% less resistance. The layout
tool's other extraction versions gave 7.3% more, and a context depth of 0
gave 11% less. The largest effect is on the nets into the tiles. At
``u_tile[1].u_tile/scan_in[12]`` the flow read 350.7 ps of hold slack at SS
and sign-off 318.1 ps, because the data arrive 17 ps later and the tile's
clock pin 10.7 ps earlier on the heavier extraction.

We tried the extraction in openroad on ``6_final.def`` in the final stage's
hook, with the platform's via values from ``setRC.tcl``, and the final
report read that SPEF. Its nets were equal to sign-off's ``SS.spef`` byte for
byte after the header. The extraction took 96 s at four threads, and the
whole hook 126 s. It changes only the final report, not any repair, so it
was not taken into the flow. The repairs work on estimates, whose gap is
given below with the margin that covers it.

What remains
------------

With sign-off's SPEF in the flow's two-corner session, no endpoint reads
more than 4.2 ps better in the flow than at sign-off, apart from the fast
corner's arcs below. The larger differences have these causes:

* Output ports. Their budgets count from a reference register. The layout
  tool times that register's clock as a capture clock, early for setup and
  late for hold, where sign-off's timer does the opposite. All 244 output
  ports read worse in the flow, by 8 to 46 ps at SS (median 36 ps) and by
  1 to 29 ps at FF (median 22 ps), so their paths are repaired against more
  than sign-off asks.
* Cells that give an input several arcs by state, such as AO32x1. The
  layout tool reads hold through a faster one (21.0 ps against 34.7 ps at
  sign-off in the enable loop of ``u_link_tx.u_fifo.storage[0][3]``).
  3,449 hold and 644 setup endpoints at SS read 5 to 35 ps worse in the
  flow. We traced only that one path.
* The fast corner beside the slow one. The kit's FF library gives the RVT
  XOR2 and XNOR2 cells a non-unate arc that the SS library lacks, and the
  layout tool drops it when both corners are loaded (``STA-1122``). 31
  setup and 33 hold endpoints read up to 9.3 and 7.7 ps better than with the
  fast corner alone, none of them under 70 ps of slack.
* Slew at ``_087406_``. The 4.2 ps above are on the fanout of
  ``u_core_reset.u_sync.q`` at SS (slack 109 to 116 ps). Sign-off's timer
  carries the 0.498 ns slew of the cell's B pin, the pending slew item, to
  its output, where the layout tool keeps the slew of the timed arc.
* Free test inputs. The flow times 5,977 more endpoints (5,967 ``SE`` pins,
  the tiles' eight ``scan_en`` pins and two data pins) at the core period.
  On the shared endpoints setup moves by at most 0.5 ps, while 44 data pins
  read up to 13.5 ps (SS) and 6.8 ps (FF) more hold slack, none under
  35 ps.
* Reference registers. The flow's SDC keeps those chosen after the tree.
  Choosing them again on the final layout moves port slacks by -1.9 to
  +3.1 ps.

These made no difference at any endpoint: the driving cell that the flow's
SDC binds to the SS library, sign-off's fakeram views without internal power
and its sequential Liberty without the clock gates' ``when`` conditions,
the slow corner alone or beside the fast one, and one ``read_spef`` against
one for each corner. Derates, loads and driving cells are the same in both.

Figures
-------

The trial hook was run in a session of the layout tool on route run 33's
database, after the same loading as the final stage.

===========  ============  ==============  ======================  ========
Check        Flow report   Flow, worst of  Flow, worst of all on   Sign-off
             as it was     all groups      sign-off's extraction
===========  ============  ==============  ======================  ========
SS setup     +220.9        +31.0           +33.5                   +33.4
SS hold      +37.7         +36.5           +36.4                   +36.4
FF setup     +551.3        +235.3          +233.1                  +245.3
FF hold      +10.7         +10.7           +10.9                   +10.9
===========  ============  ==============  ======================  ========

The five worst endpoints of each check at sign-off, in ps:

=======================================================  ========  ========  =========  ===========
Endpoint                                                 Check     Sign-off  Flow as    Flow on
                                                                             it was     sign-off's
                                                                                        extraction
=======================================================  ========  ========  =========  ===========
``u_link_tx.out_word[11]$_DFFE_PP_/D``                   SS setup  33.4      31.0       33.5
``u_link_rx.in_data[25]$_DFFE_PP_/D``                    SS setup  33.5      31.8       35.0
``u_link_rx.in_data[29]$_DFFE_PP_/D``                    SS setup  45.3      45.1       46.8
``u_link_tx.out_word[44]$_DFFE_PP_/D``                   SS setup  46.7      46.0       46.5
``u_softmax.u_exp2.y[7]$_DFF_P_/D``                      SS setup  47.1      38.2       46.6
``u_link_tx.skid_word[9]$_DFFE_PP_/SI``                  SS hold   36.4      36.5       36.4
``u_softmax.u_exp2.s1_fixed[15]$_DFF_P_/SI``             SS hold   37.4      38.7       37.4
``u_softmax.tree_in[252]$_DFF_P_/SI``                    SS hold   37.5      37.7       37.5
``u_softmax.stage_valid[9]$_DFF_P_/SI``                  SS hold   39.5      40.7       39.6
``u_softmax.u_exp2.s2_table[5]$_DFF_P_/SI``              SS hold   39.8      39.9       39.8
``link_in_ready``                                        FF setup  245.3     235.3      233.1
``u_link_rx.in_data[25]$_DFFE_PP_/D``                    FF setup  248.4     248.2      248.5
``u_link_rx.in_data[24]$_DFFE_PP_/D``                    FF setup  249.2     252.3      249.4
``u_link_rx.in_data[17]$_DFFE_PP_/D``                    FF setup  251.6     255.3      251.8
``link_out_valid``                                       FF setup  251.6     235.8      235.0
``u_softmax.g_add[1].u_add.second_out[3]$_DFF_P_/SI``    FF hold   10.9      10.7       10.9
``u_link_tx.skid_word[9]$_DFFE_PP_/SI``                  FF hold   12.2      12.2       12.2
``u_sequencer.cmp_wdata[167]$_DFFE_PP_/SI``              FF hold   12.3      13.7       12.3
``u_sequencer.cmp_wdata[8]$_DFFE_PP_/SI``                FF hold   12.4      13.3       12.4
``u_sequencer.cmp_wdata[199]$_DFFE_PP_/SI``              FF hold   12.4      13.3       12.4
=======================================================  ========  ========  =========  ===========

Margin at the last repair
-------------------------

The last timing repair runs on global-route estimates, not on extraction,
and the change above does not reach it. Against sign-off, the global-route
estimates of this database read as follows on the endpoints near their
limit:

=========  ======================  =========  ======  ===============  =======
Check      Endpoints               Median     95%     Most optimistic  At
=========  ======================  =========  ======  ===============  =======
SS setup   1,490 under 150 ps      -16.6      +7.0    +25.4            124.3
SS hold    676 under 60 ps         +0.7       +5.8    +31.7            50.1
FF hold    10,050 under 40 ps      +0.6       +3.4    +23.5            23.9
=========  ======================  =========  ======  ===============  =======

Positive figures are slack that the estimate reads and sign-off does not.
``HOLD_SLACK_MARGIN`` of 10 ps covers 95% of the FF hold endpoints but not
the worst 23.5 ps, and setup has no margin. Sign-off met both on this
layout, by 10.9 ps of hold at FF and 33.4 ps of setup at SS.

Not checked
-----------

* The shift and BIST modes and the TT corner were not compared.
* The tile was not timed again, and the changed hook has not run in
  ``make`` at either level, so its time at eight threads is not known.
* The tile's views and the hand-off constraints still read the layout
  tool's own SPEF. How much the tile's Liberty moves on the lighter
  extraction was not measured.
* The gap at the last repair is stated, not closed.
