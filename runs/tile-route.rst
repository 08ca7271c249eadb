Tile routing and final stage
============================

Runs 3 to 5 take the tile from the tree of ``tile-clock-tree`` (run 2)
through global and detailed routing, filler cells and the GDS merge, with
the routed tile's views written afterwards. Each stage starts from the
database of the stage before, and the whole chain from the tree to the GDS
takes about 80 s on 6 threads. Run 2 of ``tile-clock-tree`` was routed the
same way first, before the hooks below existed: 13 tracks over the adjusted
capacity after repair, no router violation, and after extraction +25.1 ps
of setup at SS and +8.8 ps of hold at FF, timed in a scratch session.

Global route
------------

The router keeps 25% of each layer's tracks in hand. Against that adjusted
capacity a few edges at the south edge stay over, where the pins and the
clock root meet. Every one of them has free tracks, so we started detailed
routing. Run 4, after repair:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              134284         36138           26.91%             1 /  0 /  1
    M3              229367         87229           38.03%             0 /  1 /  1
    M4              172571         78405           45.43%             1 /  0 /  9
    M5              152163         45058           29.61%             0 /  0 /  0
    M6              106766         45068           42.21%             0 /  0 /  0
    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (69.5, 1.1) (71.8, 3.4) um: 100% of what detailed routing can fill

Repair at global route added 552 hold buffers and left setup at +15.3 ps.
Detailed routing ended with no violation after five passes.

Scan port buffers
-----------------

The chains are stitched after the floorplan has buffered the ports, so the
scan inputs met a flop's scan pin directly and the scan outputs a flop or
an inverter, and the router's repair reported 11 scan outputs with no
buffer and slews up to 307 ps. The hook before the tree now puts a BUFx2 on
each scan port that has none (32 of 36) and keeps it by dont_touch.

In run 3 the hook moved the port to a new net. The netlist names a port's
net after the port, so each scan input's buffer came out driving its own
input port, and the first sign-off run stopped on it:

::

    FAIL  structure    3 of 6 items passed, 55 s
        fail undriven: 18 undriven nets and pins ...: scan_in_0_port_buffer.A, ...
        fail drivers: 19 nets with drivers that can fight ...: scan_in[0], ...

In run 4 the port keeps its net and the cells move to the new one behind
the buffer. The same run lists ``test_mode`` as an unread input in the
sign-off configuration, since the tile holds no memory that test mode would
bypass.

Run 5 renames the one tie net that kept ``scan_out[0]``'s name after the
stitch (record ``tile-signoff``). It changes no cell or wire, and its
figures equal run 4's.

Results
-------

Timing after extraction, read at each corner in the final stage:

==============================  ===========  ===========
Routed tile                     Run 3        Run 4
==============================  ===========  ===========
Setup WNS at SS                 +21.8 ps     +21.8 ps
Setup WNS at FF                 +196.9 ps    +209.3 ps
Hold WNS at SS                  +17.3 ps     +17.0 ps
Hold WNS at FF                  +8.5 ps      +8.3 ps
TNS, setup and hold             0            0
Mean clock arrival, SS / FF     142.1 /      142.2 /
                                90.4 ps      90.4 ps
Router violations               0            0
Cells, without fill and taps    not counted  24,451
Cell area, without taps         4,262 um2    4,262 um2
==============================  ===========  ===========

Of the 24,451 cells, 293 are tree buffers, 2,941 repair buffers (1,422 of
them for hold) and 573 repair inverters. The core is 63% full.

The routed tile's abstract LEF and its slow, typical and fast Liberty views
are written one corner a session, from the final constraints without the
driving cells and with the final parasitics. They replace the placed
tile's views where the top reads them. The slow view gives 317 ps from the
clock to ``part_valid`` at its smallest load, the fast one 179 ps.

Not done here: the tile's own drop and power are left to sign-off, and no
ECO was needed.
