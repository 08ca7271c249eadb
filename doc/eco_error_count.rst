Error-count ECO
===============

Release 1.3 adds an error count to the status word. The change comes after
release 1.2 was signed off and its layouts frozen, so it is made as an ECO on
the routed top of release 1.2 and not as a new build. The tile does not
change. This note is the plan of the ECO: what changes in the RTL, how the
routed database is edited, and what sign-off holds fixed.

Since release 1.4 the count is in the RTL and both levels are built from
synthesis. The ECO's patches, layout script, make include and
configuration named below stand in release 1.3's commit, 69b8a10; the cone
copy (``scripts/eco_cones.py``) and the net report (``scripts/eco_nets.py``)
stay for a later ECO, with their tests.

The change
----------

Status bits [31:16] hold the number of core cycles in which an event set the
error bit, saturating at 65,535 (``doc/interface.rst``, status register).
The count lives in ``abe_cfg`` beside the error bit:

* ``error_event`` is ``ev_error || bad_address``, the same term that sets
  the error bit.
* A clock gate (``u_error_count_gate``) opens on a core reset, an event or a
  ``STATUS_CLEAR`` write with bit 1. Its test enable is ``scan_en``, as for
  the other register banks of ``abe_cfg``.
* Behind the gate, a reset loads 0, a clear loads ``{15'd0, error_event}``
  and otherwise the count adds ``error_count != 16'hFFFF``. The gate opens
  for the last branch only on an event, so the count needs no hold mux.
* ``status_word`` takes ``error_count`` in place of the constant 0.

The status word reaches the ports only through the transmit side, which
writes it into bits [31:0] of the first payload entry of a status packet.
The registers whose next state changes are therefore the 16 count flops,
the clock gate and bits [31:16] of the eight entries of the transmit FIFO
(128 flops). No port, macro pin or tile pin changes.

The frozen sources (RTL, bench, cases, constraints and flow scripts) stay as
they are, so ``make`` still rebuilds release 1.2. The RTL change and the bench
change are patches in ``eco/error_count/``, which ``make eco-src`` applies to
a copy under ``build/eco/error_count/src`` with a design description of its
own.

Cone copy
---------

No tool computes a functional patch, so the patched RTL is synthesized as the
top is (``make eco-synth``), and ``scripts/eco_cones.py`` copies what changed
from that netlist into the routed database of release 1.2:

1. New registers are those of the new netlist that the routed top lacks.
2. Changed registers are those that read a new register through logic. The
   only functional change is the new state and its read-out, so every other
   register keeps its next state.
3. From each input of a new register and from the data pin of each changed
   register, the new netlist is traced back to registers, macros and ports.
   Register and macro outputs map to the same pins in the routed top, where
   register names match. Input ports map to the net behind their port
   buffer. The clock and the scan enable map to the nets of the register
   beside which the new ones go (``u_cfg.error``).
4. A gate of the cone whose inputs all map to routed nets is not copied where
   the routed top has a gate of the same function on the same nets (nets
   joined by buffers count as one), and a buffer is not copied at all.
5. A changed register whose data pin sits behind a buffer tree in the routed
   top, with every end of that tree taking the same new net, keeps the tree:
   the tree's input moves instead of its ends.

The ECO's layout script (``eco/error_count/layout.tcl``) applies the edits to
a copy of release 1.2's ``6_final.odb``, then removes every gate whose output
no longer reaches anything, and the gates that fed only it. This removes the
old cones of bits [31:16] and the constant that fed them in the status state.

Scan and clocks
---------------

* The count flops are created as ``SDFHx1_ASAP7_75t_R``, the scan twin of the
  synthesized ``DFFHQNx1``, as the floorplan's swap does.
* They go into the chain of ``u_cfg.error``, just ahead of it, in the order
  of their names. The chain keeps its ends and grows from 247 to 263 flops,
  under the limit of 400. Each added flop adds one inversion, as every SDFH
  does, and the ECO's ``scan_chains.txt`` gives the new length.
* The cone copy puts the clock gate on the leaf net that clocks
  ``u_cfg.error``. The layout script then moves the gate's clock two tree
  levels up, where the tree arrives about 55 ps earlier, and gives it the x3
  size, since it drives 16 flops. On the leaf, the gate and its bank added
  about 110 ps, and the count flops arrived at 599 ps, over the insertion
  limit of 595 ps (own clock tree check, SS). Two levels up, the count flops
  arrive within 7 ps of ``u_cfg.error`` in the flow's timing. No tree buffer
  is added or moved.
* The gate's test enable and the flops' scan enable are the scan enable net
  of ``u_cfg.error``.
* The synchronous reset enters the count's logic from the core reset
  synchronizer, as for every other register of ``abe_cfg``.

Placement and routing
---------------------

* Fillers are removed and an incremental global route is opened before the
  edits.
* Each new cell starts at the mean place of the placed cells on its nets
  (clock, scan enable and scan input pins and nets of over 24 pins left
  out), and cells that meet only new cells follow them over ten rounds. A
  count flop then moves halfway to its clock gate.
* An input of a new cell that reads the root of a start buffer tree moves to
  the net of that tree whose driver is nearest.
* A start net whose new loads stand over 10 um from its driver gets one new
  buffer beside the driver, which drives those loads. Without it, a new load
  100 um away slowed the core reset synchronizer's output by 195 ps.
* Every start cell is locked, and the detailed placer legalizes the new cells
  with the top's padding of one site.
* Only the nets that the edits touched lose their wires. The incremental
  global route closes, and the detailed router routes them. Antennas are
  checked.
* The layout tool's repair on extracted wires mends setup and hold with the
  5 ps margins of the top's routed repair. Every start cell and every start
  net that the edit left alone is locked and marked dont_touch for it, so it
  sizes and buffers only the edit. Its own slew and load repair is left out,
  since it added 182 buffers in a trial.
* New drivers of nets over the slew limit (taken 10% tighter) or over their
  load limit get the next stronger cell of the same function and Vt, and the
  router mends what that changed. Fillers are then placed again.
* The flow's final stage then writes the final views, parasitics and the
  merged GDS from the ECO's database.

Sign-off
--------

``signoff/abe_top_error_count.toml`` is the ECO's configuration. It includes
the top's limits, reads the patched copy's design description and the new
netlist as ``files.synth``, and its ``[frozen]`` table names release 1.2's
``6_final.def`` as the start. It keeps the placement of every start cell,
the clock tree, the pins, the outline and the ports, and the wires and vias
of the grid's top layers (M8, V8 and M9), which carry no signal. Its
exceptions are the
count flops and the clock gate, which are new sinks of the tree, and the 47
cells of the old cones that the sweep removes. Fillers are not compared.
Goals bound the cells added, removed and resized to 400 and the cells moved
to 0, and record the nets rerouted.

Targets
-------

=========================================  ================================
Target                                     Where it is read
=========================================  ================================
At most 400 instances added, removed or    sign-off's frozen figures, and
resized, no start cell moved               ``reports/eco_changes.txt``
Only the nets of the changed cones         ``nets_rerouted``, and the list
rerouted                                   in ``eco_changes.txt``
Run time against a full top rebuild        the stage's ``.time`` files
SIGNOFF PASS with the frozen check         ``abe_top_error_count``
Setup and hold positive in every mode      sign-off's slack check
Equivalence with the patched RTL           sign-off's equiv and rtl checks
Every own check as on release 1.2          ``make own-checks`` on the ECO
=========================================  ================================
