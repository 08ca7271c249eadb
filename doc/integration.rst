Integration notes
=================

These notes are for the team that places Muar-ABE engines on the die and
connects them into a ring. The ports, packets and registers are in the
interface note.

Ring connection
---------------

Each engine's ``link_out`` drives the next engine's ``link_in`` on
``fab_clk``. The link is a plain valid/ready stream with no pipeline
registers required between engines. The host sits on one link of the ring
and sends packets between the packets that pass it. It keeps to the host
rules of the interface note: read requests only into an idle ring, one at a
time, ``STATUS_HOPS`` set to the number of engines minus one, and the same
``STEPS`` everywhere.

A run is set up in this order:

1. Configuration writes (``STEPS``, ``SCALE_LOG2E``, ``SCALE``,
   ``STATUS_HOPS``) to every engine, by hop count.
2. 64 row loads to every engine.
3. Two load blocks to every engine.
4. One start packet with a hop count of the number of engines minus one.

The host then waits for every engine's end-of-run status packet before it
reads results.

Clocks and resets
-----------------

``core_clk`` enters at the south-west corner of the block, where the chip's
clock spine drops it, and ``fab_clk`` on the west edge of the central band.
The two clocks are asynchronous. Both resets are asynchronous inputs and are
synchronized inside. A reset of either domain alone in a run breaks the
packet in flight on the neighbouring links, so it must be followed by a
ring-wide reset of both domains.

Test
----

``test_mode`` is static and high in scan shift and capture. ``scan_en``
selects shift. Scan chains never mix the two clocks and never cross between
a tile and the top. The chain map is in the interface note. Memory BIST runs
with ``mbist_en`` high after a reset and ends with ``mbist_done``; memory
contents are undefined afterwards, so rows and blocks are loaded after it.

Power
-----

The block is fed from bumps at 50 um pitch over its whole outline, VDD and
VSS alternating, through its M8 and M9 straps. Tiles connect to M7 straps of
the top over their M6 pins.

Hand-off views
--------------

``make`` builds the views of both levels into ``build/``: the GDS, the
netlists, the tile's LEF and its Liberty views at the slow, typical and fast
corners, the parasitics and the constraints by mode. Figures that rest on
the typical-only memory views are estimates.
