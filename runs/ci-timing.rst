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
``eqcheck-tile``           12.6        EQUIVALENT (exit 0), ``scan_en`` held at 0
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
