Spare cells
===========

Release 1.4 adds islands of spare cells to both levels (plan, section
"Spare cells"). This record covers the trials that set the islands and the
two settings that keep each level in its utilization band, and the spare
lists of the release. Every trial ran the flow from synthesis to GDS at 8
threads, unless a table says otherwise, on the merged sources of release
1.4.
The figures of each trial are the flow's final report and the own
utilization check on its routed DEF. Sign-off figures are in the release
record and in ``top-signoff``.

Islands on release 1.3's databases
----------------------------------

The insertion script was first run on release 1.3's placed databases, with
the distance from every standard cell to its nearest island measured in
the same session.

=======================  =======  ========  =======  =================
Grid                     Islands  Spares    Shift    Farthest cell
=======================  =======  ========  =======  =================
Tile 4 x 2               8        192       8 um     20.7 um
Top 16 x 5               49       1,176     8 um     cells in channels
                                                     over 25 um
Top 16 x 5               61       1,464     16 um    24.5 um
Top 14 x 5               52       1,248     16 um    26.1 um
Top 14 x 4               52       1,248     18 um    27.8 um
Top 13 x 5               57       1,368     18 um    27.2 um
=======================  =======  ========  =======  =================

An 8 um shift left the memory rows without islands, since every field
there is centred on a macro. With 16 um the islands move into the gaps
between the macros. The first plan took the top's 14 x 5 grid, as the one
nearest 1% of the cells.

Tile utilization
----------------

The first routed tile with its spares read 59.1% against its band of 57%
to 59%:

::

    utilization FAIL: abe_tile 59.1% (cells 4000.6 um2 over rows 6765.1 um2), target 58% within 1 point

The spares take 24.0 um2. The other 27.2 um2 over release 1.3 (3,949.4
um2) came from repair. The stages' areas, read from each stage's database,
show where.

==========================  ===========  ================
Stage                       Release 1.3  First with spares
==========================  ===========  ================
Global placement            3,879.0      3,903.0
Timing repair at placement  3,892.0      3,917.5
Tree and its repair         3,939.9      3,987.8
Global route                3,949.4      4,000.6
==========================  ===========  ================

At release 1.3 the repair after the tree met missed paths, and its
rebuffering took out 514 buffers and put in 334. With the spares the tree
came out better balanced (17.8 ps of skew against 33.2), no path missed,
and the repair did nothing, so the placement stage's buffers stayed (102
BUFx6f among them, against 10).

=====  =============================================  =====  ==========
Trial  Change                                         Tile   Setup (ps)
=====  =============================================  =====  ==========
T1     none                                           59.1%  +51.4
T2     power recovery on paths with over 35 ps        59.1%  +52.0
T3     setup repair spends slack on area              59.3%  +24.1
T4     six islands (3 x 2 grid)                       59.1%  +37.0
T5     repair after the tree aims at +30 ps           59.0%  +46.4
T6     repair after the tree aims at +50 ps           58.8%  +54.6
=====  =============================================  =====  ==========

T2 changed nothing: in a session of its own the recovery took 40 to 62 um2
off, but only by choosing cells that the flow bars, and with the barred
list set it took every step back. T3 and T4 were dropped for their setup.
T6 aims the repair after the tree at +50 ps, the least setup that the tile
may read at sign-off (release 1.3's +53.6 ps less 5 ps). The near paths are
then reworked on the real clocks, and the placement buffers on them go:
3,980.8 um2, 58.8%, with 19.1 ps of hold at the slow corner and 10.3 ps at
the fast one. T6 is the release's setting (``ABE_CTS_SETUP_MARGIN``). T1
and T6 ran at 6 and at 8 threads with the same result, T2 to T5 at 6.

Top utilization
---------------

With T6's tile, the top's own repair shrank: 8,571 flops, 42,704 repair
buffers and 10,990 hold buffers (release 1.2: 43,542 and 15,595), so the
top came to 50.95% with its 52 islands, under its band.

=====  ============================================  =====  =====  =====
Trial  Change                                        Top    Setup  Hold
=====  ============================================  =====  =====  =====
P1     14 x 5 grid, 52 islands                       51.0%  +45.2  +9.9
P2     16 x 5 grid, hold repair to 15 ps             51.1%  +20.0  +6.5
P3     16 x 5 grid, 61 islands                       51.1%  +27.4  +5.2
P4     16 x 5 grid, four flops and four BUFx2 an     51.4%  +5.9   +5.0
       island
=====  ============================================  =====  =====  =====

Setup is at the slow corner and hold at the fast one, in ps, from the
flow's final report. P1 read 50.95%. P3 keeps the plan's mix, brings every
cell within 24.3 um of an island (26.0 um on P1), and is the release's
grid. P4's islands would suit a fix like release 1.3's better, but it lost
the most setup. The 16 x 5 grid gives 1,464 spares, 1.51% of the top's
97,167 cells, over the 1% aimed at. We kept it, since the band's lower edge
and the coverage both ask for it.

The spare check on P3's top and T6's tile:

::

    spares PASS: abe_tile 192 spares in 8 islands of 24 cells (plan 8 islands), 24.0 um2, 0.90% of 21445 standard cells and 0.60% of their area (spares counted, fill, decap and tap cells not), clock pins tied 24 and 24 of 24 (DEF, netlist), farthest cell 20.5 um from island i03 (input201, bar 27.5 um)
    spares PASS: abe_top 1464 spares in 61 islands of 24 cells (plan 61 islands), 183.2 um2, 1.51% of 97167 standard cells and 1.49% of their area (spares counted, fill, decap and tap cells not), clock pins tied 183 and 183 of 183 (DEF, netlist), farthest cell 24.3 um from island i43 (_050623_, bar 27.5 um)

Both levels sit close to a band edge: the tile 0.2 points under its upper
edge, the top 0.1 over its lower one. Each trial above moved a level by up
to 0.4 points, so any later change to the netlist or the flow must be
checked against the bands again.

Release layouts
---------------

Sign-off run 12 (record ``top-signoff``) rebuilt both levels from a clean
checkout, and their final DEFs came out byte-equal to those of T6 and P3.
``make spares`` on that run wrote the lists that the hand-off carries and
this summary.

==============================  =====  =====
Figure                          Tile   Top
==============================  =====  =====
Check                           PASS   PASS
Islands                         8      61
Spares                          192    1464
Spare area (um2)                24.0   183.2
Share of standard cells         0.90%  1.51%
Share of their area             0.60%  1.49%
Farthest cell from island (um)  20.5   24.3
==============================  =====  =====

By cell type
~~~~~~~~~~~~

===================  ==========  ====  ====  ===============
Cell                 Per island  Tile  Top   Area each (um2)
===================  ==========  ====  ====  ===============
AND2x2_ASAP7_75t_R   1           8     61    0.0875
AND3x1_ASAP7_75t_R   1           8     61    0.0875
AO22x1_ASAP7_75t_R   1           8     61    0.1312
AO32x1_ASAP7_75t_R   1           8     61    0.1166
AOI21x1_ASAP7_75t_R  1           8     61    0.1166
BUFx2_ASAP7_75t_R    2           16    122   0.0729
BUFx4_ASAP7_75t_R    1           8     61    0.1021
ICGx3_ASAP7_75t_R    1           8     61    0.2916
INVx1_ASAP7_75t_R    2           16    122   0.0437
INVx4_ASAP7_75t_R    1           8     61    0.0875
NAND2x1_ASAP7_75t_R  1           8     61    0.0875
NOR2x1_ASAP7_75t_R   1           8     61    0.0875
OA332x1_ASAP7_75t_R  1           8     61    0.1604
OAI21x1_ASAP7_75t_R  1           8     61    0.1166
OR2x2_ASAP7_75t_R    1           8     61    0.0875
SDFHx1_ASAP7_75t_R   2           16    122   0.3645
TIEHIx1_ASAP7_75t_R  1           8     61    0.0437
TIELOx1_ASAP7_75t_R  2           16    122   0.0437
XNOR2x1_ASAP7_75t_R  1           8     61    0.1750
XOR2x1_ASAP7_75t_R   1           8     61    0.1750
All                              192   1464
===================  ==========  ====  ====  ===============

Tile by island
~~~~~~~~~~~~~~

======  ======  ==========  =============  =============  ===========
Island  Spares  Area (um2)  Centre x (um)  Centre y (um)  Extent (um)
======  ======  ==========  =============  =============  ===========
i00     24      3.0         16.02          14.12          3.78 x 1.89
i01     24      3.0         47.20          14.07          3.78 x 1.62
i02     24      3.0         78.53          14.07          3.40 x 2.16
i03     24      3.0         109.91         13.97          3.29 x 1.62
i04     24      3.0         16.06          41.13          3.46 x 1.89
i05     24      3.0         47.34          41.08          3.67 x 1.62
i06     24      3.0         78.58          41.13          4.59 x 1.89
i07     24      3.0         109.62         40.96          3.89 x 2.16
======  ======  ==========  =============  =============  ===========

Top by island
~~~~~~~~~~~~~
======  ======  ==========  =============  =============  ===========
Island  Spares  Area (um2)  Centre x (um)  Centre y (um)  Extent (um)
======  ======  ==========  =============  =============  ===========
i00     24      3.0         18.61          72.93          3.83 x 1.35
i01     24      3.0         52.18          72.84          3.89 x 2.16
i02     24      3.0         85.43          72.90          3.29 x 1.62
i03     24      3.0         118.84         72.88          3.35 x 1.62
i04     24      3.0         152.11         72.96          3.89 x 1.89
i05     24      3.0         185.56         72.93          3.51 x 1.89
i06     24      3.0         219.11         72.88          4.16 x 2.43
i07     24      3.0         252.72         72.96          5.29 x 1.89
i08     24      3.0         286.02         73.01          4.64 x 2.16
i09     24      3.0         319.47         72.91          3.29 x 2.16
i10     24      3.0         352.99         72.81          3.94 x 2.16
i11     24      3.0         386.48         72.88          3.78 x 2.16
i12     24      3.0         419.53         72.98          3.89 x 1.89
i13     24      3.0         453.16         72.93          3.19 x 1.62
i14     24      3.0         486.70         72.91          3.56 x 2.16
i15     24      3.0         519.87         72.93          3.73 x 1.62
i16     24      3.0         89.26          89.96          3.83 x 1.35
i17     24      3.0         118.94         89.92          2.97 x 1.62
i18     24      3.0         225.29         89.93          4.43 x 1.89
i19     24      3.0         252.64         90.02          3.67 x 1.89
i20     24      3.0         286.14         89.90          3.56 x 1.62
i21     24      3.0         312.86         90.07          4.05 x 1.89
i22     24      3.0         419.96         102.94         4.37 x 1.89
i23     24      3.0         448.85         104.00         3.19 x 1.62
i24     24      3.0         18.67          135.00         3.62 x 1.62
i25     24      3.0         52.08          134.98         4.05 x 2.16
i26     24      3.0         85.47          135.07         3.94 x 2.16
i27     24      3.0         152.52         135.05         3.83 x 2.70
i28     24      3.0         185.74         135.12         3.24 x 1.89
i29     24      3.0         219.12         135.10         3.78 x 1.89
i30     24      3.0         319.59         135.03         3.73 x 1.89
i31     24      3.0         352.96         134.97         3.67 x 2.16
i32     24      3.0         386.43         135.00         3.83 x 2.70
i33     24      3.0         419.61         135.01         3.51 x 1.62
i34     24      3.0         452.94         135.05         3.29 x 1.89
i35     24      3.0         486.82         134.99         3.78 x 1.62
i36     24      3.0         519.87         134.92         3.29 x 1.62
i37     24      3.0         89.37          179.57         3.46 x 1.62
i38     24      3.0         118.81         179.56         3.67 x 1.62
i39     24      3.0         225.07         179.67         3.35 x 2.16
i40     24      3.0         252.73         179.61         3.19 x 2.16
i41     24      3.0         286.21         179.54         4.43 x 1.89
i42     24      3.0         312.94         179.63         3.46 x 2.16
i43     24      3.0         419.89         166.07         3.94 x 1.08
i44     24      3.0         448.83         166.11         3.56 x 1.62
i45     24      3.0         18.80          200.94         3.94 x 1.35
i46     24      3.0         52.31          200.91         4.27 x 2.16
i47     24      3.0         89.41          197.11         3.56 x 1.62
i48     24      3.0         118.78         197.08         3.24 x 1.62
i49     24      3.0         152.40         200.98         3.73 x 1.89
i50     24      3.0         185.85         201.01         4.00 x 1.89
i51     24      3.0         219.08         201.05         4.00 x 2.43
i52     24      3.0         252.78         197.19         3.89 x 1.89
i53     24      3.0         285.99         197.17         3.73 x 1.89
i54     24      3.0         319.81         200.92         3.62 x 2.16
i55     24      3.0         353.02         200.84         4.10 x 2.16
i56     24      3.0         386.28         200.97         3.67 x 1.89
i57     24      3.0         419.72         197.01         4.43 x 1.89
i58     24      3.0         453.23         200.90         3.19 x 1.62
i59     24      3.0         486.91         200.97         4.81 x 1.89
i60     24      3.0         519.96         200.90         3.67 x 1.62
======  ======  ==========  =============  =============  ===========

Not done
--------

* The islands were not tried with their cells spread over more rows, or
  at positions chosen for free room rather than on the grid.
* The tile was not tried with a slimmer mix, since T4 showed that its own
  repair moves by more than the spares' area.
