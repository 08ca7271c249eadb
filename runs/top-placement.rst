Top placement on the current RTL
================================

The top was placed five more times while its RTL changed under it. Each run
went through global and detailed placement and the placement's timing
repair, and all placement checks passed. Timing is at SS with ideal clocks
and placement parasitics.

=============================  =========  =========  =========  =========  =========
Figure                         Run 4      Run 5      Run 6      Run 7      Run 8
=============================  =========  =========  =========  =========  =========
Own cells at synthesis         67,746     62,489     62,527     62,485     53,760
WNS (ps)                       -294.9     -127.7     -11.4      -239.7     -70.3
TNS (ps)                       -14,110.0  -7,745.2   -49.8      -45,965.4  -5,413.9
Hold (ps)                      27.5       25.2       27.4       25.8       29.5
Placed cells                   not kept   107,697    108,886    104,430    98,525
SLVT share of placed cells     not kept   27.4%      33.4%      28.1%      6.5%
Placed cell area (um2)         12,810     12,427     12,459     12,311     11,908
=============================  =========  =========  =========  =========  =========

Run 6 met the round's aim on timing but left a third of the cells in SLVT,
against the specification's 28%, and used cells that the platform bars
(``HB1xp67``, ``NAND3xp33`` and others). The repair at the end of placement
starts from the database, which keeps no barred cells, so it saw none of
them. A hook now names the barred cells again before that repair, and the
top's repair buffers stay out of SLVT. Run 7 had only the second change and
still reached 28.1%, since the last repair brought SLVT buffers back. Run 8
has both, with 6.5% SLVT and no barred cell. Runs 5 to 8 differ in RTL as
well, so their slacks do not compare one for one.

Run 8 took 12 minutes 58 seconds for both levels, 8 minutes 27 of it in the
top's detailed placement, whose rows are 84% full.

Worst paths of run 8
--------------------

=========  ========  ======  ===================================  ===================================
Slack      Clock     Cells   From                                 To
(ps)
=========  ========  ======  ===================================  ===================================
-70.3      fab_clk   18      ``link_out_ready`` (450 ps in)       ``u_link_tx.link_out_data``
-55.6      core_clk  15      ``scan_en`` (200 ps in)              ``u_tile[3].u_tile`` scan enable
-50.5      core_clk  28      ``u_link_rx.u_fifo.rbin[2]``         ``u_cfg.cfg_scale_log2e``
-48.2      core_clk  36      ``u_softmax.u_mul``                  ``u_softmax.u_x`` second stage
-48.1      core_clk  31      ``u_softmax.stage_valid[1]``         ``u_softmax.g_tree[3].u_add``
-45.2      fab_clk   13      ``u_link_rx.u_fifo`` flush state     ``link_in_ready`` (500 ps out)
-44.7      fab_clk   28      ``u_link_rx.words_left[5]``          ``u_link_rx.u_fifo.storage``
=========  ========  ======  ===================================  ===================================

Diagnosis, for the RTL:

* ``abe_link_tx``: ``link_out_ready`` arrives at 450 ps and enables all 64
  bits of ``link_out_data`` in the same cycle, through the FIFO's pop logic.
  Half of the path is buffers on the wire from the east pin. A skid register
  on the ready, or an output register that loads from a registered ready,
  leaves the full period for the pop.
* ``abe_link_rx``: a configuration write runs from the FIFO's read pointer
  through the read multiplexer of all entries into ``u_cfg`` in one cycle,
  and ``link_in_ready`` comes from the flush logic through gates to the
  port. A register on the FIFO's read data, and ``link_in_ready`` straight
  from a register, take both off the list.
* ``abe_softmax_grad``: the scale multiplier into the subtract stage and the
  adder trees miss by about 48 ps at 31 to 36 cells. ``stage_valid`` enables
  many registers of an adder stage.
* ``scan_en`` to the tiles is timed at the core clock only in the flow,
  which leaves it free so that it gets a buffer tree. Sign-off holds it
  constant in functional mode and times it at 10 ns in shift, so this path
  is the flow's own margin and no RTL fault.

The tile meets its clock at the same stage with 83.6 ps to spare, on the
same netlist as run ``ci-timing`` with the barred cells now kept out of its
last repair. Its worst path is the FP32 adder of the partial sum, 27 cells.

The die is 489.0 x 244.6 um. The floorplan check fails only on the top's
utilization, 71.0% against 52%. A trial global route of run 8 overflows as
those of the earlier runs did (record ``top-global-route``).

The early sign-off run on the placed DEF of run 5 passed all it judges,
the tap rule over all 107,697 cells included, in 6 minutes 23 seconds:

::

    PASS  placement    2 of 2 items passed, 24 s
    PASS  exceptions   3 of 3 items passed, 379 s
    PASS  constrained  26 of 26 items passed, 380 s
    PASS  sdc          30 of 30 items passed, 380 s
    SIGNOFF PARTIAL abe_top (not signed off): 5 passed; not run: ...
