Checks seen to fail
===================

Each check that the project's flow and scripts make was run once on an
input with a known fault, and failed on it.

=================================  ===================================  =====================================
Check                              Bad input                            What it printed
=================================  ===================================  =====================================
Unconstrained endpoint (flow)      the top's first placement, with      2 unconstrained endpoints, the
                                   resets bounded only by               stage failed (``FLW-0910``)
                                   ``set_max_delay``
Constraint that matches nothing    the tile's constraints with a delay  ``STA-0366`` on the missing port,
(flow logs)                        on a port ``kv_load_phase`` that     then "a constraint matches
                                   does not exist                       nothing"
Illegal macro (flow)               the placed top with its L/D macro    the macro stands R90 and overlaps
                                   turned R90                           a block macro
Unconnected supply (flow)          the same session, one cell's VDD     the pin has no supply
                                   pin disconnected
Supply terminals (flow)            the top's grid before its M9 pins    ``PSM-0025``, no terminals on VDD
``check_floorplan.py`` macros      the placed top's DEF with the L/D    the macro stands W, exit 1
                                   macro turned W
``check_floorplan.py`` chains      the placed tile (6,545 and later     ``chain 0 holds 426 flops``
                                   6,808 scan flops on 16 chains)
``check_floorplan.py`` chains,     the placed tile after repair put     ``chain 3 does not reach``
through repeaters                  buffers on scan wires, before the    ``scan_out[3]``, fixed by following
                                   script followed buffers              buffers and inverters
``check_floorplan.py`` pins, scan  the placed top of ``top-band`` (run  ``scan_in[0] on E edge``, exit 1
ports by the configuration's       17) with ``scan_in[0]``, tile 0's
chain counts                       first chain, moved to the east edge
``check_floorplan.py`` channels    a top DEF of two tiles 12 um apart   wider than 10 um:
                                   (``tests/test_floorplan_check.py``)  ``u_tile_0-u_tile_1 12.000 um``
``check_floorplan.py`` channels,   a top DEF with a tile 30 um east of  ``tiles overlap``, and tiles by
rows                               its row, overlapping tiles and a     row 2 and 1 where 1 row of 3 is
                                   tile in a row of its own             planned
``check_floorplan.py``, top        ``make check-floorplan-top`` before  ``floorplan_abe_top FAIL``:
layout missing                     the top was routed                   missing ``6_final.def``, exit 1
=================================  ===================================  =====================================

The first four faults were made by hand in a scratch folder under
``build/`` and are not part of any build. The flow's own checks run in the
hook after the placement's timing repair (``flow/common/checks.tcl``), and
the search for unmatched constraints in the make include.
