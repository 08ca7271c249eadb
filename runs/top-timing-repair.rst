Timing of the first placed top
==============================

The first legal top placement read a worst setup slack of -2,346 ps at SS
with ideal clocks. The worst paths all started at ``u_mbist.bist_wbit`` and
ended at the data inputs of the 64x256 macros:

::

    core_clk -2346.1 u_mbist.bist_wbit$_DFF_P_ u_qdo[3].u_qdo.u_macro
    core_clk -1985.0 u_mbist.bist_wbit$_DFF_P_ u_dq[0].u_dq.u_macro

The path held 60 buffers in a row, most named ``rebuffer``. They came from
the timing repair that the flow runs at the floorplan, before any cell has
a place, on the synthesis buffers of this 5,120-pin net. The stage's own
placement repair then only fixed slews and lengths, and the flow has no
setup repair before the clock tree.

Fix: the floorplan removes the synthesis buffers (``REMOVE_ABC_BUFFERS``),
and the placement stage ends with a setup repair and a second legalization
(``3_6_place_repair_timing``), after which the checks run.

=============================  ==========  ==========  =========
Run                            WNS (ps)    TNS (ps)    Hold (ps)
=============================  ==========  ==========  =========
Before                         -2,346.1    -2,319,632  29.1
After                          -67.6       -2,377.6    26.5
=============================  ==========  ==========  =========

The worst paths after the fix lie in ``abe_softmax_grad``: the second
stage of the level-2 FP32 adder of the dP tree (``g_level1[0].u_dp`` to
``g_level2[0].u_dp``, -66.8 ps) and ``u_dp_scale`` into ``u_ds`` (-67.6 ps),
each about 30 cells deep. ``bist_wbit`` still drives all 5,120 macro data
bits from one flop; a register in each memory wrapper would take that net
off the critical list for good.

In the same run the reset ports reached their synchronizers untimed:

::

    Warning: There are 2 unconstrained endpoints.
      u_core_reset.u_sync.meta$_DFF_P_/D
      u_fab_reset.u_sync.meta$_DFF_P_/D

A ``set_max_delay`` from a port times nothing while the port has no
arrival, so each reset now has an input delay of 0 on its clock beside its
bound.
