Clock gating of the holding registers
=====================================

Release 1.0 clocked every register bank that holds its value under an
enable on every edge, through a hold mux in front of each flop, since the
kit has no flop with an enable. The record ``virus-power`` measured the
largest of them: the link FIFO entries (4,104 flops, about 4.5 mW of the
top's 33.13 mW own workload power) and the tile's input registers (608
flops a tile, 0.67 mW of 8.37 mW). Release 1.1 gates these banks with the
project's clock gate wrapper, the test enable on ``scan_en`` as in the
memory wrappers, so that every gated flop still shifts in scan.

Banks of release 1.0
--------------------

``make register-banks`` (``scripts/register_banks.py``) finds every flop
whose D input comes back from its own output under one net, groups the
flops by that net, and reads the net's share of high time and the flops'
and the clock tree's power from a level's sign-off power run on the
workload's steady window at TT. We ran it on sign-off run 8, the run of
release 1.0. The clock column is each bank's share of the tree's power,
split by clock pin capacitance. The saving is an upper estimate: one less
the load share, times the flop and clock power, plus the hold logic.

It found 3 banks of 8 or more flops in the tile and 53 in the top. Of the
top's 8,477 flops, 6,906 sit in hold banks. In the tile, 4,224 of the
6,618 flops were already behind the operand gates, and the input
registers load on every edge with no hold at all, so they appear only in
the script's second table of registers without an enable. Eleven tile
flops and 31 top flops feed back through logic that no single net
controls (state bits of 1 to 6 flops), and are listed as unclassified.

.. list-table:: Largest banks of release 1.0 (sign-off run 8, workload, TT, mW)
   :header-rows: 1
   :widths: 34 8 9 9 9 9

   * - Unit and bank
     - Flops
     - Load share
     - Flops
     - Clock
     - Saving
   * - ``u_link_rx.u_fifo`` entries, 8
     - 2,056
     - 0.004
     - 2.37
     - 1.21
     - 3.59
   * - ``u_link_tx.u_fifo`` entries, 8
     - 2,048
     - 0.005
     - 2.01
     - 0.93
     - 2.94
   * - ``u_block_buffer`` received word (``pend_*``)
     - 276
     - 0.037
     - 0.28
     - 0.12
     - 0.39
   * - ``u_link_rx`` row word (``row_index``, ``row_wdata``)
     - 262
     - 0.000
     - 0.27
     - 0.12
     - 0.39
   * - ``u_block_buffer`` send word (``snd_data``)
     - 256
     - 0.037
     - 0.26
     - 0.11
     - 0.36
   * - ``u_softmax`` L/D queue
     - 258
     - 0.100
     - 0.25
     - 0.11
     - 0.33
   * - ``u_sequencer`` write-back row (``cmp_wdata``)
     - 256
     - 0.200
     - 0.28
     - 0.12
     - 0.33
   * - ``u_link_rx`` payload words (``pack``)
     - 192
     - 0.128
     - 0.23
     - 0.11
     - 0.29
   * - ``u_link_tx`` dQ assembly
     - 192
     - 0.000
     - 0.20
     - 0.08
     - 0.28
   * - dQ read-out halves (``dqr_west``, ``dqr_east``)
     - 128
     - 0.000
     - 0.13
     - 0.08
     - 0.21
   * - 29 more top banks of 8 to 67 flops
     - 809
     - 0 to 1.000
     - 0.88
     - 0.40
     - 1.06
   * - Tile input registers, no enable (``in_qdo``, ``in_dq``, ``in_kv``, ``in_bc_*``)
     - 608
     - 0.019 to 0.100
     - 0.66
     - 0.25
     - 0.82
   * - Tile: ``acc_wdata``, ``part_s``, first partial sums
     - 100
     - 0.025 to 0.200
     - 0.11
     - 0.04
     - 0.14

The estimate over all the top's banks of 8 or more is 10.2 mW. The record
``virus-power`` estimated the FIFO entries alone at 4.3 mW against 6.5 mW
here, since the upper estimate also scales the flops' data power.

Gates
-----

Every bank of 8 or more flops with one enable that is low in at least
half of the workload's steady cycles now takes its clock through an
``abe_clock_gate``, enabled exactly where the register could change
before, its synchronous reset and any clear or abort included. A gated
register therefore takes the same value in every cycle as before. The
test enable is ``scan_en`` at every gate.

================================  =====  ======  ==============================================
Unit                              Gates  Flops   Banks
================================  =====  ======  ==============================================
``abe_async_fifo``, both links    16     4,104   one gate an entry, on its write
``abe_link_rx``                   9      563     row word, payload words (one gate a word),
                                                 header, framing count, entry index, entry
                                                 count, block count
``abe_link_tx``                   6      406     dQ assembly, output and skid words, header,
                                                 entry count, word count
``abe_block_buffer``              6      633     received word, send word, kv bus register,
                                                 received count, send count, send position
``abe_softmax_grad``              1      256     L/D queue
``abe_sequencer``                 10     420     write-back row, L and D words, issue, fetch
                                                 and write-back keys, row counters, steps,
                                                 compute address
``abe_cfg``                       4      80      steps, scale, scale of log2(e), status hops
``abe_mbist``                     1      12      address, element, second operation
``abe_top``                       4      224     dQ read-out select, west and east halves,
                                                 read data
``abe_tile``                      3      608     input registers: Q/dO and dQ rows on
                                                 ``seq_pair_valid``, block word on
                                                 ``kv_load_valid`` or ``qdo_load_valid``,
                                                 P and dS on ``bc_valid``
``abe_tile_operands``             1      32      write-back word ``acc_wdata``
``abe_partial_sum``               2      64      ``part_s`` and the first partial sum
================================  =====  ======  ==============================================

The top has 57 new gates beside the 20 of the memory wrappers, and the tile
6 beside its 64. The tile's input registers had no enable at all: they
loaded every edge, and their readers take them only in the cycle after the
valid that now enables the gate.

Left ungated:

* ``u_link_rx.in_data`` (64 flops) loads whenever ``link_in_ready`` is
  high, nearly every cycle. Gating it on ``link_in_valid`` would change its
  value in some cycles and put the port's 450 ps input delay on a gate's
  enable.
* ``u_link_tx.pushed`` (10 flops) is cleared in every idle cycle, a load
  share of 0.91.
* ``u_block_buffer.send_issued``, ``send_first_inflight`` and ``send_mem``
  as one bank of 12 (load share 1.0) are a hold only under a clear; their
  send position now has its own gate on its real load condition.
* The kv beat select (4 flops in the block buffer, 5 in the sequencer)
  shares one enable across two units, under 8 flops in each.
* ``u_sequencer.pairs_pending`` is written every cycle, and ``job``, ``slot``,
  ``fwd_upper`` and the other registers under 8 flops are left.
* The softmax's ``in_dp`` and ``tree_in`` and the tile's lane and adder
  pipelines have no enable in the RTL: they load every edge and are read
  under a valid, as the tile's input registers were. Only the input
  registers were gated that way. ``in_dp`` (256 flops) would save up to
  0.44 mW by the upper estimate, and is left for a later release with the
  rest of these pipelines.
* ``u_sched.wb_count`` (4 flops) in the tile.

Layouts
-------

Both levels were built again from synthesis on the gated RTL (eight
threads), and each trial was judged by sign-off's slack, electrical and
power checks (``--only``) and by the own flat timing check. The first trial
held only the FIFO entry and tile input gates.

* Trial 1. The tile met timing (+60.3 ps setup at SS, +6.2 ps hold at FF)
  and drew 7.57 mW. The top missed setup by 3.2 ps at SS on the transmit
  FIFO's read select (``u_link_tx.u_fifo.rbin[1]`` to ``out_word[12]``),
  which had +40.2 ps on release 1.0: the new ``fab_clk`` tree brought the
  launch clock 84 ps and the capture clock 71 ps later. Each gated entry's
  flops lie over the whole FIFO, so its gate needs three levels of
  buffers behind it, and the tree balanced every register to those
  branches: the top's latest ``core_clk`` register arrived at 577.6 ps
  against 501.7 ps on release 1.0 (the flow's extraction, SS), and the own
  clock check read 579.5 ps of insertion (limit 595 ps) and 52.5 ps of
  skew.
* Trial 2 asked the tree builder to copy gates for their clusters. It made
  no copy, and the tree came out the same, so the setting was dropped.
* Trial 3 held all the gates. The gated registers in the band shortened
  the trees: 513.2 ps of insertion and 41.1 ps of skew, and the top's
  ``fab_clk`` mean arrival fell back to 456.8 ps. The tile drew 7.42 mW
  and the top's own logic and memories 24.23 mW. The top met setup
  (+16.5 ps) but missed hold at FF by 0.9 ps on a scan hop from
  ``u_link_tx.u_fifo.rgray[1]`` into ``u_link_rx.g_pack[2].word[5]``,
  a gated flop, which the flow's last repair on global-route estimates
  had read as met. The tile's outline had also followed its smaller
  netlist, 0.432 um narrower, and the top's router left 21 spacing
  violations on ``VSS`` at ``u_tile[6]``.
* Trial 4 repaired the top once more on its extracted routed wires, after
  the second detailed route, with 5 ps of setup and hold kept (the layout
  tool's own repair, in ``tools/routed_repair.tcl``). Trial 5 also froze the tile's outline at 126.144 x
  55.08 um, and the top's die at 539.136 x 270.0 um with it. The router
  then left no violation, the top met setup (+10.8 ps) and hold (+4.5 ps),
  and its own power was 25.22 mW, but sign-off's electrical check failed
  in shift and BIST: 21 pins over the 0.32 ns slew limit on the
  ``test_mode`` tree (0.437 ns), whose buffers the routed repair had taken
  down to HB1xp67, since the tree is constant in the functional mode that
  it times.
* Trial 6 repaired slew with ``test_mode`` free after the routed repair.
  That call also buffered 311 long wires and 260 nets over the tiles, and
  setup fell to -55.3 ps in the flow's own timing, so it was dropped.
* Trial 7 keeps the ``test_mode`` tree's buffers and nets out of the routed
  repair (``set_dont_touch``), as the repair at global route sized them.

Release 1.1
-----------

Trial 7 is the layout of release 1.1. Sign-off run 9 (record
``top-signoff``) built it again from a clean checkout and gave SIGNOFF PASS
at both levels. The power figures are the sign-off power runs of that run
on the workload's steady window at TT, and the top's own figure is
``check_power_ratio.py``'s workload side, as for release 1.0.

=============================================  ===========  ===========  ========
Workload power, TT                             Release 1.0  Release 1.1  Target
=============================================  ===========  ===========  ========
Tile                                           8.37 mW      7.41 mW      7.85 mW
Top's own logic and memories                   33.13 mW     25.23 mW     29.5 mW
Top's own logic                                24.38 mW     16.48 mW
Tile clock tree                                1.26 mW      1.05 mW
Top clock tree                                 4.40 mW      2.81 mW
Engine with its eight tiles                    159.0 mW     143.4 mW
=============================================  ===========  ===========  ========

Both targets are met. The top's logic lost a third of its power: its
synthesized netlist lost 9,692 cells, nearly all of them hold muxes, and
6,698 of its 8,477 flops now take their clock through a gate. In the tile
4,928 of the 6,618 flops are gated, against 4,224 before.

``make register-banks`` on sign-off run 9 finds one bank of 8 or more flops
in the tile and 19 at the top that still hold under an enable, 0.13 mW in
all by the upper estimate:

* In the tile, the scheduler's ``issue_slot``, ``product_set``,
  ``product_slot`` and ``slot_set`` hold under one net (9 flops, load
  share 0.10, 0.011 mW). Each register is under 8 flops and they were
  taken one by one, so this group was missed. It is left for a later
  release, since gating it needs the tile built again.
* At the top, most of the rest hold under an inner condition behind their
  gate: the L/D queue's four entries (256 flops behind one gate, each entry
  loaded when the write pointer names it), the sequencer's read row flags
  and keys, the March position and the send count. The receive side's input
  word, the transmit side's ``pushed`` and the send position load in over
  90% of the cycles.

The own checks of sign-off run 9 read 533.4 ps of ``core_clk`` insertion
and 62.5 ps of skew across top and tiles (limits 595 ps and 100 ps), against
514.1 ps and 49.4 ps on release 1.0, and a worst flat slack of +4.5 ps
(hold at FF). Hold at FF is thinner than release 1.0's +6.2 ps in the tile
(+5.0 ps) and +11.0 ps at the top (+4.5 ps). The drop at 1.25 times virus
power fell to 1.805% on ``VDD`` and 1.635% on ``VSS``, from 2.079% and
1.825%. The virus also lost power with the gates, so its ratio to the
workload barely moved: 1.002 at the top and 1.079 at the tile, against
0.999 and 1.071, and it stays pending.

Not done: the register bank report was run on the final netlists only, not
on the synthesized ones, and its hold detection rests on random patterns,
not on a proof. The TT corner was not compared between the trials.
