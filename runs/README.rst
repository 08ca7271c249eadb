Runs
====

Each row is one flow run. Timing is at SS with ideal clocks and placement
parasitics unless the stage says otherwise; hold is the worst hold slack at
the same corner. From the clock tree on, clocks are propagated, hold is the
worst of SS and FF (FF in every such row), and a routed row is timed on
extracted parasitics. Overflow of a placed row comes from a trial global
route of the placed database (record ``top-global-route``); that of a
routed row counts tracks over the router's adjusted capacity, with free
tracks left on every edge. DRC is the detailed router's count. A record in
this folder tells what each run decided.

=========================  ======  ========================  ==========  ============  =========  ==========  =======  =============
Record                     Level   Stage reached             WNS (ps)    TNS (ps)      Hold (ps)  Overflow    DRC      Area (um2)
=========================  ======  ========================  ==========  ============  =========  ==========  =======  =============
first-synthesis            tile    synthesis                 +6 (est.)   not given     not timed  not run     not run  3,372 um2
first-synthesis            top     synthesis                 -3 (est.)   not given     not timed  not run     not run  8,275 um2
first-synthesis            tile    detailed placement        +2.5        0             +28.4      not run     not run  4,026 um2
top-floorplan-fit          top     detailed placement,       not timed   not timed     not timed  not run     not run  13,871 um2
                                   failed (four stops)
top-timing-repair          top     detailed placement        -2,346.1    -2,319,632    +29.1      not run     not run  12,335 um2
top-timing-repair          top     placement timing repair   -67.6       -2,377.6      +26.5      not run     not run  12,091 um2
top-placement, run 4       top     placement timing repair   -294.9      -14,110.0     +27.5      not run     not run  12,810 um2
ci-timing                  tile    placement timing repair   +49.1       0             +30.6      not run     not run  4,000 um2
top-placement, run 5       top     placement timing repair   -127.7      -7,745.2      +25.2      1,015,068   not run  12,427 um2
top-placement, run 6       top     placement timing repair   -11.4       -49.8         +27.4      not run     not run  12,459 um2
top-placement, run 7       top     placement timing repair   -239.7      -45,965.4     +25.8      not run     not run  12,311 um2
top-placement, run 8       tile    placement timing repair   +83.6       0             +29.8      7           not run  4,098 um2
top-placement, run 8       top     placement timing repair   -70.3       -5,413.9      +29.5      1,091,178   not run  11,908 um2
tile-clock-tree, run 1     tile    clock tree                +20.9       0             +9.4       not run     not run  4,249 um2
tile-clock-tree, run 2     tile    GDS                       +25.1       0             +8.8       13          0        4,261 um2
tile-route, run 3          tile    GDS                       +21.8       0             +8.5       5           0        4,262 um2
tile-route, run 4          tile    GDS                       +21.8       0             +8.3       5           0        4,262 um2
tile-route, run 5          tile    GDS                       +21.8       0             +8.3       5           0        4,262 um2
top-band, run 9            top     placement timing repair   +40.4       0             +18.7      297,475     not run  13,014 um2
top-band, run 10           top     placement timing repair   +35.6       0             +36.3      226,853     not run  12,131 um2
top-band, run 11           top     placement timing repair   -71.0       -1,569.9      +36.3      364,327     not run  12,479 um2
top-band, run 12           top     placement timing repair   +38.2       0             +36.3      202,347     not run  12,120 um2
top-band, run 13           top     placement timing repair   -77.1       -896.4        +36.3      360,966     not run  12,532 um2
top-band, run 14           top     placement timing repair   +38.2       0             +36.3      202,347     not run  12,120 um2
top-band, run 15           top     placement timing repair   +28.9       0             +36.3      162,275     not run  12,189 um2
top-band, run 16           top     placement timing repair   +3.7        0             +36.3      257,113     not run  12,766 um2
top-band, run 17           top     placement timing repair   +28.9       0             +36.3      162,275     not run  12,189 um2
top-band, run 18           top     placement timing repair   +33.0       0             +36.3      182,609     not run  12,137 um2
top-band, run 19           top     placement timing repair   +28.9       0             +36.3      162,275     not run  12,189 um2
top-route, run 20          top     placement timing repair   +38.6       0             +33.3      187,056     not run  not read
top-route, run 21          top     placement timing repair   -69.5       -340.1        +12.5      132,074     not run  not read
top-route, run 22          top     placement timing repair   -29.9       -203.1        +17.8      40,390      not run  not read
top-route, run 23          top     placement timing repair   -53.3       -5,121.9      +15.3      56,288      not run  not read
top-route, run 24          top     clock tree                +57.9       not read      +10.2      not run     not run  not read
top-route, run 24          top     global route, stopped     -54.9       not read      -27.0      40,736      404      not read
                                   in detailed routing
top-route, run 25          top     placement timing repair   -267.1      -55,885.5     +16.2      725,055     not run  not read
top-route, run 26          top     placement timing repair   -100.4      -2,147.1      +15.9      not run     not run  11,961 um2
top-route, run 26          top     clock tree                +24.2       not read      +10.1      not run     not run  not read
top-route, run 26          top     detailed route, stopped   -73.9       not read      -17.2      46,522      86       not read
                                   at extraction
top-route, run 27          top     placement timing repair   -10.7       -41.7         +16.3      33,264      not run  not read
top-route, run 27          top     detailed route, stopped   -107.4      not read      -22.6      33,264      40       not read
                                   at extraction
top-route, run 28          top     placement timing repair   -126.1      -1,022.3      +13.6      not run     not run  not read
top-route, run 28          top     clock tree                +150.0      not read      +10.0      not run     not run  not read
top-route, run 28          top     global route, repaired    +109.4      not read      +6.6       12,703      not run  not read
top-route, run 28          top     GDS, extracted            +121.4      not read      +12.2      12,703      0        not read
top-route, run 29          top     GDS, extracted            -4.8        -11,897.9     +10.3      29,321      0        not read
top-route, run 30          top     placement timing repair   -72.6       -403.9        +10.6      not run     not run  not read
top-route, run 30          top     GDS, extracted            -82.8       -5,779.9      +11.0      14,110      0        12,468 um2
top-route, run 31          top     placement timing repair   -0.9        -0.9          +15.8      not run     not run  not read
top-route, run 31          top     GDS, extracted            +195.4      -59.8         +13.0      10,205      0        12,529 um2
top-route, run 32          top     GDS, extracted            +239.2      not read      +12.5      10,677      0        not read
top-route, run 33          top     placement timing repair   -2.9        -2.9          +14.7      not run     not run  not read
top-route, run 33          top     GDS, extracted            +220.9      0             +10.7      11,443      0        12,359 um2
top-route, run 35          top     GDS, extracted            +40.2       not read      +10.7      11,443      0        not read
top-signoff, run 7         tile    sign-off, SIGNOFF PASS    +57.6       0             +6.2       not run     0        4,124 um2
top-signoff, run 7         top     sign-off, SIGNOFF PASS    +43.4       0             +11.0      not run     0        12,359 um2
top-timing-trace           top     GDS of run 33, timed      +33.5       0             +10.9      not run     not run  12,359 um2
                                   again on sign-off's
                                   extraction
clock-gating, trial 1      tile    GDS, sign-off slack       +60.3       0             +6.2       not read    0        4,110 um2
clock-gating, trial 1      top     GDS, sign-off slack       -3.2        -4.2          +5.0       not read    0        12,687 um2
clock-gating, trial 3      tile    GDS, sign-off slack       +50.0       0             +7.6       not read    0        4,070 um2
clock-gating, trial 3      top     GDS, sign-off slack       +16.5       0             -0.9       not read    21       12,116 um2
clock-gating, trial 5      tile    GDS, sign-off slack       +24.6       0             +5.0       not read    0        4,063 um2
clock-gating, trial 5      top     GDS, sign-off slack       +10.8       0             +4.5       not read    0        12,641 um2
clock-gating, trial 6      top     GDS, flow's timing        -55.3       -303.2        +5.3       not read    0        12,670 um2
clock-gating, trial 7      top     GDS, sign-off slack       +9.0        0             +4.5       not read    0        12,676 um2
tile-area, trial 1         tile    GDS, flow's timing        +20.9       0             +11.8      not read    0        3,932 um2
tile-area, trial 2         tile    GDS, sign-off slack       +53.6       0             +8.9       7           0        3,949 um2
top-signoff, run 10        tile    sign-off, SIGNOFF PASS    +53.6       0             +8.9       not run     0        3,949 um2
top-signoff, run 10        top     sign-off, SIGNOFF PASS    +23.1       0             +6.5       not run     0        12,607 um2
eco-error-count, trial 1   top     ECO, routed repair        +21.2       not read      +8.7       not read    not run  not read
eco-error-count, trial 4   top     ECO, GDS; sign-off        +15.4       0             +8.2       not read    0        not read
                                   failed frozen and
                                   electrical
eco-error-count, trial 5   top     ECO, routed repair        -1,122.7    not read      +8.1       not read    not run  not read
eco-error-count, trial 10  top     ECO, GDS                  +13.4       0             +8.2       not read    0        12,629 um2
top-signoff, run 11        tile    sign-off, SIGNOFF PASS    +53.6       0             +8.9       not run     0        3,949 um2
top-signoff, run 11        top     sign-off, SIGNOFF PASS    +23.1       0             +6.5       not run     0        12,607 um2
top-signoff, run 11        ECO'd   sign-off, SIGNOFF PASS    +21.0       0             +6.4       not run     0        12,629 um2
                           top
spare-cells, T1            tile    GDS, flow's timing        +51.4       0             +12.2      not read    unread   4,001 um2
spare-cells, T3            tile    GDS, flow's timing        +24.1       0             +11.1      not read    unread   4,014 um2
spare-cells, T4            tile    GDS, flow's timing        +37.0       0             +13.1      not read    unread   3,998 um2
spare-cells, T5            tile    GDS, flow's timing        +46.4       0             +10.2      not read    unread   3,992 um2
spare-cells, T6            tile    GDS, flow's timing        +54.6       0             +10.3      not read    unread   3,981 um2
spare-cells, P1            top     GDS, flow's timing        +45.2       0             +9.9       not read    unread   12,211 um2
spare-cells, P2            top     GDS, flow's timing        +20.0       0             +6.5       not read    unread   12,329 um2
spare-cells, P3            top     GDS, flow's timing        +27.4       0             +5.2       not read    unread   12,299 um2
spare-cells, P4            top     GDS, flow's timing        +5.9        0             +5.0       not read    unread   12,643 um2
top-signoff, run 12        tile    sign-off, SIGNOFF PASS    +68.5       0             +10.2      not run     0        3,981 um2
top-signoff, run 12        top     sign-off, SIGNOFF PASS    +37.1       0             +4.9       not run     0        12,299 um2
top-signoff, run 13 dev    top     sign-off, slack failed    -1.9        -1.9          +7.4       not run     0        12,805 um2
top-signoff, run 13        tile    sign-off, SIGNOFF PASS    +68.5       0             +10.2      not run     0        3,981 um2
top-signoff, run 13        top     sign-off, SIGNOFF PASS    +14.3       0             +7.4       not run     0        12,805 um2
=========================  ======  ========================  ==========  ============  =========  ==========  =======  =============

Synthesis figures are the synthesis tool's own layout estimate. Areas are
standard-cell area without taps; the top's 20 macros add 33,638 um2 and its
tiles are not counted.

Records
-------

* ``first-synthesis``: cell counts at ``LANES`` 4 and 2, the lane count, the
  top's units.
* ``top-floorplan-fit``: what stopped the first top placements, and the
  blockage, tap and halo rules that followed.
* ``top-timing-repair``: the floorplan's early repair chain and the setup
  repair at the end of placement.
* ``grid-sizing``: the virus power estimate and the strap pitches.
* ``ci-timing``: the CI pieces from a clean build, with their times.
* ``top-placement``: placements 4 to 8 of the top, barred cells in the
  last repair, the current worst paths and what the RTL can do about them.
* ``top-global-route``: a trial global route of both placed levels.
* ``checks-seen-to-fail``: each check of the flow and of the floorplan
  script, run once on a bad input.
* ``tile-clock-tree``: the tile's tree in LVT and in SLVT, and its
  insertion against the 150 ps aim.
* ``tile-route``: global and detailed routing of the tile, the scan port
  buffers, the routed figures and views.
* ``tile-signoff``: the first whole sign-off runs of the routed tile and
  each item that failed.
* ``top-band``: the top's die and band on the cut RTL and the flatter tile,
  placements 9 to 19, the channels along the tile rows, the congestion and
  what it comes from.
* ``top-route``: the 64-bit kv beats, memory groups under their tiles and
  the mirrored eastern tiles (runs 20 to 30), the first clock tree and
  routes of the top, the first top routed clean, and the block move time
  after the review.
* ``top-signoff``: the whole sign-off runs of the routed top, each failure
  and its fix.
* ``top-timing-trace``: why the flow's final timing differed from sign-off's,
  the report and extraction that follow it, and the margin left at the last
  repair.
* ``clock-gating``: the register banks of release 1.0 that hold their
  value under an enable, their clock gates in release 1.1, and the layouts
  of the gated RTL.
* ``top-ir``: the top fed at its bumps, the tiles' power in the top's drop
  run, the tile fed where the top's straps cross its pins, and the drop of
  both levels added at each tile placement.
* ``virus-power``: the power virus against the workload unit by unit, three
  stimuli, and why the ratio stays under 1.2.
* ``release``: the release runs of release 1.0, and what stopped the first ones.
* ``tile-area``: the routed tile's cell area by class, the scan chains in
  clock-leaf order and the output buffers behind an inverter, trials 1 and 2.
* ``eco-error-count``: the error count added as an ECO on release 1.2's
  routed top, its cones, its ten trials and what each changed.
* ``spare-cells``: the spare islands of release 1.4, their grids, and the
  trials that set the tile's repair after the tree and the top's grid
  (T1 to T6, P1 to P4).
