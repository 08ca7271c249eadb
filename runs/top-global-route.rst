Trial global route at placement
===============================

To see whether the placed levels can route, we ran the global router on the
placed databases of the tile and the top from run 8 of ``top-placement``
in a scratch session, with the platform's layer adjustment of 0.25 and
signal layers up to each level's top layer. No clock tree was built, and
nothing of this run is kept. Run 5 of the top gave 1,015,068 tracks of
overflow in the same way.

===========  ===========================  ==========  ==============  =========
Level        Overflow after the router's  Usage       Worst layer     Seconds
             extra iterations
===========  ===========================  ==========  ==============  =========
Tile         7 tracks                     34.8%       M4 at 41.8%     3
Top          1,091,178 tracks             75.6%       M6 at 109.7%,   54
                                                      M4 at 91.3%
===========  ===========================  ==========  ==============  =========

The tile routes. The top does not: demand exceeds the M6 tracks of the
band, and M2 to M5 run at 72 to 91%. Summing the congestion of the
reported edges by position puts most of it in three places: along the
band's south edge where the south tiles' pins meet the band (y 60 to
80 um), in the logic strip between the macro rows (y 100 to 140 um), and
at the two sides of the centre, where the block macros' buses meet the
memory groups (x 150 to 200 and 300 to 350 um).

The band holds 11,908 um2 of placed cells, 44,933 of them repair buffers,
and the top's nets take 3,562 mm of wire, most of it in the band. With the top's own logic
at three and a half times its estimate, the band cannot carry it. Routing
space comes back only with less logic in the band or a taller band, which
the 2:1 outline and the tile's height do not leave. This is the top's main
open item, ahead of its timing.
