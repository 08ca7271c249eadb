Tile cell area
==============

The routed tile of release 1.1 held 4,063.2 um2 of cells over rows of
6,765.1 um2, 60.1% against the specification's 58% within one point. Its
outline is frozen, so the cells had to come down to 3,991 um2 (59.0%) to
pass, and towards 3,924 um2 for the target. No function, register or scan
flop could go.

Area by class
-------------

``make cell-area`` (``scripts/cell_area.py``) reads a routed DEF against
the netlist that synthesis wrote. A cell that synthesis wrote is counted at
its synthesized size, and the difference to its routed size is the
upsizing by repair. Every other cell is classed by the name the layout
tool gives it: hold buffers, port buffers, clock tree cells, logic that
repair remapped, and the remaining repair buffers. Hold buffers are split
by the pin at the end of their chain (a scan input, a data pin) or by an
input port at its start, and port buffers by port. We ran it on the tile
built again from 3a8591e, whose layout equals release 1.1's (record
``release``).

=================================  ======  =========  ======
Class, release 1.1                 Cells   um2        Points
=================================  ======  =========  ======
Flops and clock gates              6,688   2,430.6    35.93
Logic at synthesized size          12,418  1,309.1    19.35
Upsizing by repair                 274     3.3        0.05
Timing repair buffers              834     78.0       1.15
Hold buffers                       1,366   100.6      1.49
Port buffers                       1,010   75.4       1.11
Clock tree                         284     66.1       0.98
Total                                      4,063.2    60.06
=================================  ======  =========  ======

What each class comes from:

* Flops. 6,617 of the 6,618 flops are ``SDFHx1``, the smallest scan flop,
  and one is ``SDFHx2``. Repair upsized no flop that it could take back.
* Upsizing. Repair resized 274 cells, and the ups and downs net to 3.3 um2.
* Hold buffers. 1,339 of the 1,366 sit on scan hops, 19 on functional
  paths and 8 behind input ports. Every buffered hop joins flops of
  different clock leaves. Of 6,579 hops, 2,284 lie within one leaf and
  none of them needed a buffer; 468 cross leaves under one gate or under
  the root, and 34 needed one; 3,827 cross from one clock gate's branch to
  another's, and 1,301 needed one. The chains were stitched by location
  after global placement, before the tree exists, so a chain crossed
  gate branches at almost every hop inside the operand columns.
* Port buffers. Every port had one. 608 inputs feed one register's data
  pin through theirs and nothing else. Each of the 355 outputs is an
  inverter behind a register's QN, since the scan flop has no Q, and its
  buffer was the only load of that inverter (322 of them) or of a repair
  buffer.
* Repair buffers. 247 of the 834 (30.4 um2) are the ``scan_en`` tree to
  6,618 flops; the rest are spread over the lanes' data paths.
* Logic and the clock tree were left as they were: synthesis is unchanged
  in this release.

The hold margin of 10 ps stays. It was set since hold inside the tile had
read 4 to 6 ps worse in the top's flat timing than alone. We timed trial 2
(below) at FF in one session a view, with the flow's extraction and the
constraints without their driving cells: alone, and flat under the top of
the same build with every tile's extraction. At each of the 6,618 register
data pins of every tile placement, hold read the same within 0.02 ps,
since the top's tree up to the tile's clock pin is common to launch and
capture. The 4 to 6 ps were not seen, and the scan inputs were not read in
this comparison. After the scan order below the tile's hold buffers come to
12.0 um2 in all, so a smaller margin could save at most that, and it was
left for a later build.

The scheduler's group ``issue_slot``, ``product_set``, ``product_slot`` and
``slot_set`` (9 flops under one hold net, record ``clock-gating``) was not
gated. A gate in place of its hold muxes would save under 1 um2, and the
RTL change with its review was left for a later release.

Trials
------

Both trials start from the same synthesized netlist (19,189 cells) and
outline, on eight threads.

* Trial 1. Once the tree is built, each chain is regrouped by clock leaf
  (``flow/common/scan_restitch.tcl``, in the hook after the tree and ahead
  of the repair). A chain keeps its flops and its ends. Its leaves follow
  one another in the order of their mean place on the old chain, and the
  flops of one leaf keep their old order. A flop that feeds the next one's
  data pin stays ahead of it, and each old link keeps its wiring. Leaf
  changes along the chains fell from 4,315 to 1,106, and the hold repair
  after the tree inserted 87 buffers instead of 791. The same trial removed
  the port buffers of the 608 inputs that feed one data pin and of the 322
  outputs behind an inverter (``flow/common/port_buffers.tcl``). The
  routed tile held 3,931.8 um2 (58.1%), but sign-off's electrical check
  failed: ``port_buffers: 550 ports meet logic with no buffer or pad
  between``. Sign-off asks for a buffer or pad at every port that
  switches. The 69 inputs that hold repair had buffered again and the
  outputs driven by their inverters passed.
* Trial 2 keeps every input buffer and removes only the 322 output buffers
  behind an inverter. Leaf changes fell from 4,260 to 1,100, and the
  repair after the tree inserted 35 hold buffers. Sign-off's electrical,
  slack, equivalence and structure checks passed on it.

================================  ===========  =========  =========
Class, um2                        Release 1.1  Trial 1    Trial 2
================================  ===========  =========  =========
Flops and clock gates             2,430.6      2,430.6    2,430.6
Logic at synthesized size         1,309.1      1,295.8    1,290.4
Logic remapped by repair          0            not split  25.3
Upsizing by repair                3.3          2.7        5.5
Timing repair buffers             78.0         112.3      71.8
Hold buffers                      100.6        18.6       12.0
Port buffers                      75.4         5.1        50.3
Clock tree                        66.1         66.6       63.6
Total                             4,063.2      3,931.8    3,949.4
Utilization                       60.1%        58.1%      58.4%
================================  ===========  =========  =========

Trial 1's report was read before the remapped logic had a class of its
own, so its repair figure holds it. In trial 2, 161 hold buffers are left,
158 of them on scan hops. The flow's own final timing read +46.7 ps of
setup at SS and +9.4 ps of hold at FF. Sign-off run 10 built the same
final DEF again from a clean checkout, and its slack check read +53.6 ps
of setup at SS and +8.9 ps of hold at FF (release 1.1: +24.6 and +5.0 ps).
Its power check read 7.41 mW on the workload's steady window at TT, as
release 1.1, and 1.01 mW of it in the clock tree (1.05 mW).

Trial 2 is the tile of release 1.2.

Top
---

The top was built again on the new tile's abstract and timing views, on
its frozen die, with its own settings unchanged. It holds 51.4% (cells of
12,607.3 um2 and macros of 33,637.8 um2 over 89,982.6 um2 of die less
tiles; release 1.1: 51.5%). ``make cell-area`` on it finds 15,595 hold
buffers (1,291.7 um2), 11,183 of them (934.3 um2) on scan hops, where
the top's chains are still stitched before its tree. The same order there
would take the top to about 50.4%, under its band of 51 to 53%, so the top
keeps its chains as they are.
