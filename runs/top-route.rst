Top floorplan for routing, and the first routed top
====================================================

The top of record ``top-band`` did not route: its trial global route
overflowed by 162,275 tracks. We took it from there in two steps, the RTL
first and then the floorplan, and judged each step by the trial global
route of record ``top-global-route`` (layer adjustment 0.25, signal layers
M2 to M7) on the placed database. Runs 20 to 25 below are placements of
the top, each through the placement's timing repair. Overflow counts tracks
over the router's adjusted capacity after its extra iterations. Timing is at
SS with ideal clocks.

Where the overflow came from
----------------------------

Run 20 repeated run 19 on this session's routed tile views (187,056
tracks, M6 at 69.9%). Summing the congested edges in 20 um squares put
most of it in the gaps between the tile rows and the memory rows, over the
second and third columns, and in the pin channel of the middle block
macro. Two causes stood out:

* The two 256-bit broadcasts, ``kv_rdata`` to all eight tiles and the Q/dO
  write data to all eight Q/dO macros, each ran the length of both gaps.
* The second and third columns' memory groups stood 66 um from their tiles'
  memory pins, since the block macros held the centre. Each of those tiles'
  768 data wires jogged along a gap of 14.58 or 23.22 um.

Fixes
-----

* RTL (run 21): a block word now reaches the tiles as four 64-bit beats from
  one register, and Q/dO rows go through the same bus into the tile's
  ``dq_wdata`` register, whose wires reach the Q/dO macro's pin channel
  already. The tile lost 192 input registers and 192 pins.
* Floorplan (run 22): each tile's memory pins come first on its pin edge,
  and its group stands under them. The block macros take the gaps between
  the groups. A column then needs a group and a block macro side by side,
  so the tile's aspect went from 0.4667 to 0.43 (tile 123.98 x 54 um, die
  530.5 x 265.7 um, band 153.36 um).
* Floorplan (run 24): the eastern columns' tiles stand mirrored (MY north,
  R180 south), which puts their memory pins at their east ends. The two
  middle groups then leave 93.8 um in the centre, where two block macros
  face one pin channel. The third block macro follows the first group and
  the L/D macro the third group. A mirrored tile keeps its pins on the top's
  tracks only with all of them on M5 (tracks 0.012 um from the tile's edge)
  and the tile moved 0.024 um east. With pins on M3 and M5 the placer
  stopped: ``MPL-0005 Couldn't align pin u_tile[2].u_tile/kv_rdata[63]
  from the RightWayOnGridOnly layer M5 with the track-grid``.

=====  ================================================  ========  =========  ==========
Run    Change                                            WNS (ps)  TNS (ps)   Overflow
=====  ================================================  ========  =========  ==========
20     run 19 again, routed tile views                   +38.6     0          187,056
21     64-bit kv beats, Q/dO rows through the tile       -69.5     -340.1     132,074
22     groups under the tiles, tile aspect 0.43          -29.9     -203.1     40,390
23     run 22 with gaps of 20.52 and 27.54 um            -53.3     -5,121.9   56,288
24     eastern tiles mirrored, block pair in the centre  -59.1     -618.1     33,874
25     run 24, gaps under soft blockages of 40%          -267.1    -55,885.5  725,055
=====  ================================================  ========  =========  ==========

Run 23 took the band's spare height from the strip between the memory rows
(21.96 to 11.70 um) and gave it to the gaps. The top's logic then moved
into the gaps, and both overflow and timing got worse. Run 25 tried to keep
the logic in the strip with partial blockages over the gaps. A partial
blockage stopped the detailed placer on the tap cells beneath it
(``DPL-9532``), and as a soft blockage it kept every cell but buffers out,
which wrecked both timing and routing. Both settings were dropped.

In run 24 the router reports no gcell edge short of free tracks, and the
overflow lies along the gaps over the middle columns' groups, where the
tiles' memory wires meet the wires between the centre and the outer tiles
(the kv bus, the broadcast, partials and scan).

The first clock tree and routes
-------------------------------

Run 24 went on through the clock tree. After the tree, setup was +57.9 ps
at SS and hold +10.2 ps at FF, with a mean register clock arrival of
465.5 ps at SS on placement parasitics.

The flow's repair after global routing then found ``28090 net(s) into or
over blocks that need sharper edges`` and put in 56,772 buffers. The routes
were rebuilt and overflowed by 183,480 tracks, and global routing stopped
(``GRT-0232``). That repair answers no limit of the specification, so the
top now skips it (``SKIP_INCREMENTAL_REPAIR``) and repairs timing after the
tree and on the routed database. Global routing then overflowed by 40,736
tracks with 256 edges short, and timing on its parasitics read -54.9 ps of
setup at SS and -27.0 ps of hold at FF, with the mean clock arrival at
545.0 ps. Detailed routing fell from 7,115 shorts in its first pass to 404
violations at its tenth and stayed near 400. We stopped it there, since a
review of the kv beat change had found the fetch order that the next
netlist changes (record entry below).

Review of the kv beat change
----------------------------

A review of the kv beat change worked the block move through the virus run
and found it slower than the specification's 1,536 fabric cycles: 1,585 at
the bench's timing and up to 1,591 with the upstream block delayed, against
1,537 before. A key's fetch read one memory for 32 cycles in a row, and the
link's block writes into that memory waited until the receive FIFO filled.
Fetch reads now take turns between the three block memories, and a move
takes 1,537 cycles again at seven upstream delays. The workload run then
read ``block_cycles`` 10,241. A probe of the engine's hand-overs put them
exactly 10,240 core cycles apart both before and after the change, with no
issue slot lost. The bench takes the figure at the fabric clock's edges, and
moving the fabric clock's start between 0.1 and 0.9 ns gave 10,239 to
10,241 on both netlists, so the figure moved with the header's phase, not
with the step.

Routing the fetch-order netlist
-------------------------------

Run 26 is the netlist with the fetch reads in turns (placed WNS -100.4 ps,
TNS -2,147.1 ps, 52.2% utilization by the floorplan check). After the tree
setup was +24.2 ps and hold +10.1 ps. Global routing overflowed by 46,522
tracks with no edge short of free tracks, and read -73.9 ps of setup and
-17.2 ps of hold on its parasitics. The detailed router, stopped after 30
passes, left 86 violations, 65 of them shorts, and extraction then refused
the layout for its 65 faults and kept no parasitics,
so the final stage stopped.

The violations lay in a 60 um square of the south gap over the second
column's group. A picture of the routes there showed the gap and both
memory macros of that group covered by wires on M5 to M7, where the first
column's group stands almost bare. The third block macro's read data pins
stood at the height of the south memory row, and its 256 read wires ran
east to the centre across that group. Run 27 mirrors that macro, so that
its read pins face the strip.

Three ways of clearing the last violations were tried on run 26's routed
database, each in a scratch session:

=============================================  ===========  ============
Trial                                          Violations   Wall time
=============================================  ===========  ============
Wires of the 94 nets removed, incremental      1,388, then  3.4 min,
global route, detailed route (three rounds)    rising       stopped
A second detailed route call, starting from    73           4.2 min
the first call's wires
=============================================  ===========  ============

Removing wires let the incremental global route move the neighbouring nets
as well, and each round started from thousands of violations. The second
call keeps every sound wire, and the flow now makes it whenever the first
leaves violations.

Run 27 (placed WNS -10.7 ps, TNS -41.7 ps) overflowed by 33,264 tracks at
global routing. The first detailed route call left 51 violations and the
second 40, all in a 20 um square of the north gap over the third column's
pin channel, 28 of them shorts. Removing only those nets' wires and
calling the router again left 33. The nets there are the third column
tile's memory wires with the write data gates of its two macros, the
broadcast from the softmax unit and the kv bus to the fourth column.
Global routing read -107.4 ps of setup and -22.6 ps of hold, so the top
now repairs setup and hold on the global routes (without the repair of slew
and load, record above).

Run 28 pads every top cell by a site on each side, since most of the last
violations were M2 shorts between dense cells in the gaps, and places the
tile at 56%, since the routed tile stood at 62.6% against 58% within 4
points (the own utilization check on the tile's sign-off layout).

The first routed top
--------------------

Run 28 routed clean. With the padding, global routing overflowed by 12,703
tracks, against 33,264 in run 27, and the detailed router's first call ended
with no violation. The tile is now 126.144 x 55.08 um and its routed layout
reads 61.0% by the own utilization check.

::

    [INFO DRT-0199]   Number of violations = 0.
    route again: 0 violations after the first call

=============================  ========  ========  ========  ========
Top, run 28                    Placed    Tree      Global    Final,
                                                   route     extracted
=============================  ========  ========  ========  ========
Setup WNS at SS (ps)           -126.1    +150.0    +109.4    +121.4
Hold WNS at FF (ps)            +13.6     +10.0     +6.6      +12.2
Mean clock arrival, SS (ps)    ideal     481.5     536.4     467.5
Overflow (tracks)              not run   not run   12,703    none left
=============================  ========  ========  ========  ========

The placed figure is at ideal clocks. From the tree on, the repairs after
the tree and on the global routes closed setup and hold at both corners.
The final figures are the flow's own report on extracted parasitics. The
flow's total negative slack at the end (-3,648.8 ps) counts a group that
the worst-slack figures above leave out, and was not traced further here;
the sign-off run's timing checks judge it.

The final stage stopped once more, on the platform's M8 and M9 without
resistance (``PSM-0021``), before it gave them the extraction rules' values.
That run's finish and GDS merge were made by calling the flow's final
targets on the routed database with the new setting, in place of the
project's make rule, whose stamps would have rebuilt both levels.

Runs 29 and 30
--------------

Run 29 is run 28 with the fixes of the top's first sign-off run (the
registered ``link_out_ready`` and the repair of slew and load after the
timing repair on global routes), and run 30 adds the fixes of the second
(the dQ read-out in two halves and the registered ``link_in_ready``). Both
routed with no router violation. The flow's final reports read -4.8 ps and
-82.8 ps of setup at SS, on paths from ``core_rst_n`` and ``fab_rst_n``
under the bound of one fabric period that the constraints give the reset
ports, which charges a port the clock's mean arrival. Sign-off run 2 of
``top-signoff`` did not report such a path on run 29; why the flow's
report and sign-off differ there was not traced.

Run 31 takes the registered ``link_in_ready`` of run 30 back out (record
``top-signoff``, run 3). It routed clean, with 10,205 tracks of overflow at
global routing and the flow's final report at +195.4 ps of setup at SS and
+13.0 ps of hold at FF, a mean register clock arrival of 437.0 ps at SS and
51.3% utilization.

Runs 32 and 33 change only the order of the scan chains, so that none ends
on a synchronizer's first stage (record ``top-signoff``, runs 4 and 5).
Both routed clean. Run 33 reads +220.9 ps of setup at SS and +10.7 ps of
hold at FF in the flow's final report, 51.1% utilization, and no chain
ends on a synchronizer's first stage (a scratch trace from every scan
output back through its buffers).

Runs 34 and 35: slew behind test_mode, bump pins
-------------------------------------------------

Sign-off run 6 left two pins over the 320 ps slew limit, both on one net:
an ``INVx1`` at (94.7, 148.5) um driving an ``AO21x2`` at (190.6, 201.2) um,
in the reset bypass behind ``test_mode`` and ``core_rst_n``::

    fail slew/func/SS: 2 pins over; worst _087406_/B 0.4983 ns (at most 0.32), _069851_/Y 0.4845 ns (at most 0.32)

The net was 150 um long from placement on. Under the functional case
analysis (``test_mode`` at 0) it is constant, and the layout tool then
gives it neither a wire estimate nor a slew, so no repair saw it. With
``test_mode`` released before the estimate, the placement estimate reads
446 ps at SS on the same database. Run 34 released it after the estimate
and repaired nothing (the debug run printed 0 fF of wire on the net). Run
35 releases it before the estimate in the global route hook: the repair
found one slew violation and three long wires and added five buffers, and
a scratch timer session on run 35's final database at SS, with
``test_mode`` free and the flow's parasitics, reports no pin over the slew
or capacitance limits.

Run 35 also cuts the supply pins down to the bump pads (record ``top-ir``),
merges the tile's GDS without its library cells, whose shapes the merge had
added a second time to the kit's own cells, and sorts the flow's timing
reports by slack (record ``top-timing-trace``). It routed with no router
violation and 11,443 tracks of global-route overflow, as run 33. The flow's
final report reads +40.2 ps of setup at SS and +10.7 ps of hold at FF.

Clock tree study
----------------

The plan's clock tree has an unbuffered M7 wire from the south-west corner
to the band and a placed trunk along it. On the placed database of run 26
we built the tree twice in a scratch session, at SS on placement
parasitics: once as the flow does, from the corner pin, and once from a
root buffer placed at the west end of the strip, fed by the pin's wire
alone. The tiles' registers are counted as the tile's clock pin plus the
144 ps that its view gives.

=====================  ==================  ==================
Arrival at SS (ps)     From the pin        From a root buffer
=====================  ==================  ==================
Top registers          474.3 to 484.3      562.8 to 581.2
Tile registers         467.1 to 474.3      549.0 to 572.2
Macro clock pins       473.7 to 488.7      566.2 to 586.1
=====================  ==================  ==================

The root buffer added a stage and the builder's tree below it came out no
shorter, so the flow's own tree from the corner pin is kept. Spread over
top registers, tiles and macros was 17 ps in the first case.

Not done
--------

* No placement between runs 20 and 25 was routed in detail except run 24.
* The soft and partial blockages were tried only over the full length of
  both gaps.
