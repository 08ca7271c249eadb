Release runs
============

A release takes a whole ``make signoff`` of the commit that it names,
then ``signoff run --release`` on each level, with nothing open.

Release 1.5
-----------

Release 1.5 mends four faults of release 1.4 (the receive side's entry
count, ``mbist_en``'s crossing, the tile's shift reset constraint and the
floorplan check of the top) and lays the top out again from synthesis. A
first clone at 3cd36a5 was stopped during its tile sign-off, once the
development build of that commit had missed setup by 1.9 ps at the top
(record ``top-signoff``, run 13). We then cloned the repository at 6086bb8
("Tools: the route stage's stamp holds the threshold swap script") into a
fresh folder with an empty ``build/`` and ran ``make signoff
SIGNOFF_THREADS=8 FLOW_THREADS=8`` (sign-off run 13). It built both levels
and signed them off with ``--record`` (SIGNOFF PASS, 27 checks at the tile
and 29 at the top), and ended after 73 minutes with a failure status, since
the own virus ratio check fails as listed in ``signoff/pending`` (10
passed, 1 failed). The folder took the later commits of the working
checkout, which change no layout (the tools' steps table and the plan), and
its ``runs/signoff.csv`` was committed on top as 9d47c4c, "Sign-off run 13
from a clean checkout: the figures of release 1.5". The release runs ran on
that commit in the same folder, side by side:

::

    signoff run signoff/abe_tile.toml --release -j 6 --out build/signoff/abe_tile.release   (10 minutes)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS abe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/abe_top.toml --release -j 7 --out build/signoff/abe_top.release   (33 minutes)
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  slack        54 of 54 items passed, 430 s
    PASS  mutants      2 of 2 items passed, 1765 s
    PASS  drc          3 of 3 items passed, 2002 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS abe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports hold ``"release": true`` and no check left out. While they
ran, ``make handoff`` (all 40 files, the two spare lists among them),
``make picture-top picture-tile``, ``make ir-maps`` and ``make spares``
ran in the same folder. The tile's picture came out byte-equal to release
1.4's; the top's picture and the drop maps are new.

Release 1.5 is therefore the commit 9d47c4c. The own virus ratio check
(1.001 at the top, 1.080 at the tile) still fails and stands in
``signoff/pending``.

Release 1.4
-----------

Release 1.4 takes the error count into the RTL and adds spare islands at
both levels, both rebuilt from synthesis (record ``spare-cells``). We cloned
the repository at efa4a6a ("Top spares on a 16 x 5 grid") into a fresh
folder with an empty ``build/`` and ran ``make signoff SIGNOFF_THREADS=8
FLOW_THREADS=8`` (sign-off run 12, record ``top-signoff``). It built both
levels and signed them off with ``--record`` (SIGNOFF PASS, 27 checks at the
tile and 29 at the top), and ended after 81 minutes with a failure status,
since the own virus ratio check fails as listed in ``signoff/pending`` (9
passed, 1 failed). The folder took the later commits of the working
checkout, which change no layout (the plan and records, the review rows,
the integration notes, the pending list's figures and an equivalence job),
and its ``runs/signoff.csv`` was committed on top as d7c4c94, "Sign-off run
12 from a clean checkout: the figures of release 1.4". The release runs ran
on that commit in the same folder, side by side:

::

    signoff run signoff/abe_tile.toml --release -j 6 --out build/signoff/abe_tile.release   (14 minutes)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS abe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/abe_top.toml --release -j 7 --out build/signoff/abe_top.release   (39 minutes)
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  slack        54 of 54 items passed, 621 s
    PASS  mutants      2 of 2 items passed, 2017 s
    PASS  drc          3 of 3 items passed, 2340 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS abe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports hold ``"release": true`` and no check left out. While they
ran, ``make handoff`` (all 40 files in 30 s, the two spare lists among
them), ``make picture-top picture-tile``, ``make ir-maps`` and
``make spares`` ran in the same folder and gave the views, the pictures,
the drop maps and the spare lists.

The merged top's netlist differs from release 1.3's patched netlist, since
its synthesis read release 1.4's tile view. Synthesized against release
1.3's tile view, the merged sources gave release 1.3's patched netlist byte
for byte (sha256 c376e4b1...). The equivalence tool, on the job in
``tools/``, proved the two top netlists equal:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 28

Release 1.4 is therefore the commit d7c4c94. The own virus ratio check
(1.000 at the top, 1.080 at the tile) still fails and stands in
``signoff/pending``.

Release 1.3
-----------

Release 1.3 adds the error count to the status word as an ECO on the routed
top of release 1.2 (record ``eco-error-count``). We cloned the repository
at 2c43946 ("Error-count ECO: clock gate two levels above the leaf, branch
buffers, own slew repair, frozen exceptions and goals") into a fresh folder
with an empty ``build/`` and ran ``make signoff SIGNOFF_THREADS=8
FLOW_THREADS=8`` (sign-off run 11, record ``top-signoff``). It built the
tile, the top and the ECO from their sources and signed off the tile
(SIGNOFF PASS, 27 checks), the top of release 1.2 (SIGNOFF PASS, 29 checks)
and the ECO'd top (SIGNOFF PASS, 30 checks) with ``--record``, and ended
after 167 minutes with a failure status, since the own virus ratio check
fails as listed in ``signoff/pending`` (8 passed, 1 failed). The folder took
the later commits of the working checkout, which change no layout (the ECO
net report, the hand-off views' extraction, the picture target and
documents), and its ``runs/signoff.csv``, where only the ECO's rows were
new, was committed on top as 69b8a10, "Sign-off run 11 from a clean
checkout: the figures of release 1.3". The release runs ran on that commit
in the same folder:

::

    signoff run signoff/abe_tile.toml --release -j 6 --out build/signoff/abe_tile.release   (12 minutes)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS abe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/abe_top_error_count.toml --release -j 7 --out build/signoff/abe_top_error_count.release   (38 minutes)
    PASS  frozen       6 of 6 items passed, 270 s
    PASS  slack        54 of 54 items passed, 508 s
    PASS  drc          3 of 3 items passed, 2285 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
    PASS  goals        5 of 5 items passed, 0 s
            note: nets_rerouted = 936, with no bound
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS abe_top_error_count: 31 passed; not applicable: antenna, rebuilt, faults

Both reports hold ``"release": true`` and no check left out. While the
tile's release run went on, ``make eco-nets``, ``make handoff`` (all 38
files in 25 s), ``make picture-eco`` and ``make ir-maps`` ran in the same
folder and gave the net report, the views, the picture and the drop maps
in ``doc/``.
The tile's release run shared the machine with the last own checks of
``make signoff``, and the ECO's with a run of ``.ci/run``.

Release 1.3 is therefore the commit 69b8a10. The own virus ratio check
(0.998 at the top, 1.080 at the tile) still fails and stands in
``signoff/pending``.

Release 1.2
-----------

Release 1.2 brings the routed tile to the specification's utilization
(record ``tile-area``). We cloned the repository at e2b476b ("Cell area
report: logic that repair remaps is a class of its own, apart from the
repair buffers") into a fresh folder with an empty ``build/`` and ran
``make signoff SIGNOFF_THREADS=8 FLOW_THREADS=8`` (sign-off run 10, record
``top-signoff``). It built both levels from their sources and signed off
the tile (SIGNOFF PASS, 27 checks) and the top (SIGNOFF PASS, 29 checks)
with ``--record``. The folder's ``runs/signoff.csv`` was committed as
394f83d, "Sign-off run 10 from a clean checkout: the figures of release
1.2", once the top's run had ended, and the release runs ran on that
commit in the same folder while the own checks of ``make signoff`` went
on:

::

    signoff run signoff/abe_tile.toml --release -j 6 --out build/signoff/abe_tile.release   (17 minutes)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS abe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/abe_top.toml --release -j 7 --out build/signoff/abe_top.release    (54 minutes)
    PASS  slack        54 of 54 items passed, 742 s
    PASS  drc          3 of 3 items passed, 3225 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS abe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports hold ``"release": true`` and no check left out. ``make
signoff`` ended after 114 minutes with a failure status, since the own virus
ratio check fails as listed in ``signoff/pending`` (8 passed, 1 failed).
The tile's utilization check passed at 58.4%, and its row has left the
pending list. The tile's release run shared the machine with the own
checks, and the top's with the own checks for its first 31 minutes. Once
the own checks had ended, ``make handoff`` in the same folder wrote all 38
files in 31 s, and ``make picture-tile picture-top`` and ``make
ir-maps`` there gave the pictures and drop maps in ``doc/``.

Release 1.2 is therefore the commit 394f83d. The own virus ratio check
(0.998 at the top, 1.080 at the tile) still fails and stands in
``signoff/pending``.

Release 1.1
-----------

Release 1.1 gates the clock of every register bank that holds its value
under an enable (record ``clock-gating``). We cloned the repository at
fd1b01c ("Top layout: the test_mode tree keeps its buffers through the
repair on the routed wires") into a fresh folder with an empty ``build/``
and ran ``make signoff SIGNOFF_THREADS=8 FLOW_THREADS=8`` (sign-off run 9,
record ``top-signoff``). It built both levels from their sources and signed
off the tile (SIGNOFF PASS, 27 checks) and the top (SIGNOFF PASS, 29
checks) with ``--record``. The folder's ``runs/signoff.csv`` was committed
as 4a10c89, "Sign-off run 9 from a clean checkout: the figures of release
1.1", once the top's run had ended, and the release runs ran on that
commit in the same folder while the own checks of ``make signoff`` went
on:

::

    signoff run signoff/abe_tile.toml --release -j 6 --out build/signoff/abe_tile.release   (21 minutes)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS abe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/abe_top.toml --release -j 7 --out build/signoff/abe_top.release    (53 minutes)
    PASS  slack        54 of 54 items passed, 804 s
    PASS  drc          3 of 3 items passed, 3173 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS abe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports hold ``"release": true`` and no check left out. ``make
signoff`` ended after 124 minutes with a failure status, since two own
checks fail as listed in ``signoff/pending`` (7 passed, 2 failed). The
tile's release run shared the machine with the own checks, and the top's
with the own checks for its first 30 minutes and with a run of
``.ci/run`` for 20 minutes. ``make handoff`` in the same folder then wrote
all 38 files in 27 s.

Release 1.1 is therefore the commit 4a10c89. The own virus ratio check
(1.002 at the top, 1.079 at the tile) and the tile's utilization (60.1%)
still fail and stand in ``signoff/pending``.

A later commit moves the layout tool's own repair command out of
``flow/common/route_again.tcl`` into ``tools/routed_repair.tcl``, which
that script sources, so that the layout scripts keep to the open flow's
commands. Both levels built from that commit (07df6e2, ``make gds-tile
views-tile gds-top``, eight threads) gave final DEFs and netlists
byte-equal to those of sign-off run 9.

Release 1.0
-----------

We cloned the repository at 560bd3a ("Hand-off: the virus bench, its case
and its activity on each level's final netlist") into a fresh folder with
an empty ``build/`` and ran ``make signoff SIGNOFF_THREADS=8`` (sign-off
run 8, record ``top-signoff``). It built both levels from their sources,
signed off the tile (SIGNOFF PASS, 27 checks) and the top (SIGNOFF PASS,
29 checks) with ``--record``, and ran the own checks: 8 passed and the
virus ratio failed, as listed in ``signoff/pending``, so the target ended
with a failure status after 118 minutes. Every recorded figure equalled
run 7's except ``bench_run_end_ns``, now that of the four-step virus case
(56,196 ns at both levels). The folder's ``runs/signoff.csv`` was committed
as 91b9be5, "Sign-off run 8 from a clean checkout", and the release runs
ran on that commit in the same folder:

::

    signoff run signoff/abe_tile.toml --release -j 6 --out build/signoff/abe_tile.release   (16 minutes)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS abe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/abe_top.toml --release -j 7 --out build/signoff/abe_top.release    (55 minutes)
    PASS  slack        54 of 54 items passed, 672 s
    PASS  drc          3 of 3 items passed, 3287 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS abe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports hold ``"release": true`` and no check left out. The top's
release run shared the machine with the own checks for its first 23
minutes, and later for 16 minutes with a run of ``.ci/run``. ``make handoff`` in the same folder then wrote all 38 files (the
21 views of both levels, the virus bench, its case and its activity on
both final netlists) in 41 s.

Release 1.0 is therefore the commit 91b9be5. The own virus ratio check
still fails (0.999 at the top, 1.071 at the tile, against 1.2) and stands in
``signoff/pending``. The release bars of the sign-off command do not read
the project's own rows.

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
