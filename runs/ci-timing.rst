CI pieces from a clean build folder
===================================

We ran the targets that ``make ci`` calls, one after another from an empty
``build/``, each with 8 threads, on the tile RTL of 20,802 cells and the top
RTL of 62,517 own cells.

=========================  ==========  ==============================================
Target                     Seconds     Result
=========================  ==========  ==============================================
``synth-tile``             8.4         20,802 cells, 6,808 registers, 3,422.1 um2
``place-tile``             41.2        placed, checks clean, WNS +49.1 ps
``tile-views``             47.8        LEF and three Liberty views
``synth-top``              22.3        62,517 own cells, 8,257 registers
``equivalence-tile``       12.6        proved equal (exit 0), ``scan_en`` held at 0
``early``                  314.7       tile PARTIAL (5 passed), top PARTIAL
                                       (4 passed, placement N/A on a netlist)
``check-floorplan``        1.7         tile: 5 passed, chains failed
=========================  ==========  ==============================================

The pieces take 449 s together, about 7.5 minutes, of which the two early
sign-off runs take 70%. The top is not placed in CI.

The floorplan check failed on the scan chains, which the tile's 6,808 flops
make 425 and 426 flops long against the specification's 400:

::

    FAIL     chains             16 chains, 6808 flops, longest 426 of at most 400; chain 0 holds 426 flops; ...
    abe_tile: 5 passed, 1 failed

The tile has 16 scan ports, so it needs 408 flops fewer or a 17th chain.
Until one of the two lands the miss can stand in the pending list under
``check_floorplan.abe_tile.chains``, which the script reads.

The whole CI from a clean clone
-------------------------------

Later, we ran ``.ci/run`` itself twice from a fresh clone with an empty
``HOME`` on a lightly loaded machine. The second run, on the final commit
of that day's work, took 15 minutes 15 seconds and exited 0:

=================================================  ==========  ============
Step                                               Seconds     Result
=================================================  ==========  ============
Model and own-check tests (152)                    83          passed
Top: lock, design, bench, coverage, mutants        about 590   PARTIAL, 5
                                                               of 5 pass
Tile: lock, design                                 about 10    PARTIAL
``make ci``                                        about 230   exit 0
=================================================  ==========  ============

The bench check read ``bench_block_cycles`` = 10,239, and mutants caught 27
of 30 over all modules and 15 of 20 in control logic.
