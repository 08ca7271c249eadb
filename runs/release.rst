Release runs
============

Release 1.0 takes a whole ``make signoff`` of the commit that it names,
then ``signoff run --release`` on each level, with nothing open.

First release runs
------------------

In the checkout of sign-off run 7, moved on to the commit "Sign-off run 7
from a clean checkout" (which holds the new virus case), we ran
``signoff run signoff/abe_tile.toml --release -j 8 --out
build/signoff/abe_tile.release`` (about 25 minutes), then the same on the
top with ``-j 10`` (41 minutes). At both levels every check passed except
the comparison with the recorded figures:

::

    FAIL  record       20 of 21 items passed, 0 s
            fail bench_run_end_ns: 56196, recorded as 32111 (within 642)
    SIGNOFF FAIL abe_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 2494 s
    FAIL  record       21 of 22 items passed, 0 s
            fail bench_run_end_ns: 56196, recorded as 32111 (within 642)
    SIGNOFF FAIL abe_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Run 7 recorded the earlier two-step virus case, which ended at 32,111 ns.
The four-step case of record ``virus-power`` ends at 56,196 ns. The figures
must be recorded again by a whole ``make signoff`` of the release commit
before its release runs, and the virus ratio, which stands in
``signoff/pending``, is still open. Release 1.0 has therefore not been
built.
