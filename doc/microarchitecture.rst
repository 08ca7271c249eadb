Muar-ABE microarchitecture
==========================

This note fixes the units inside ``abe_top`` and the signals between them.
Port behaviour is in the interface note. Constants live in ``abe_pkg``.
Every module has ``clk`` (or ``core_clk`` and ``fab_clk`` where it crosses)
and a synchronous active-low ``rst_n`` of its domain unless stated. Buses of
the eight tiles are packed arrays ``[7:0][W-1:0]``.

Top blocks
----------

==================  ==========================================================
Instance            Role
==================  ==========================================================
``u_core_reset``    ``abe_reset_sync`` of ``core_rst_n`` on ``core_clk``
``u_fab_reset``     ``abe_reset_sync`` of ``fab_rst_n`` on ``fab_clk``
``u_link_rx``       receive FIFO, framing, packet parse and dispatch
``u_link_tx``       transmit FIFO, packet build, framing and padding
``u_cfg``           registers and status
``u_block_buffer``  the three block memories, in-place exchange, arbitration
``u_sequencer``     run control, key and row loops, Q/dO, dQ and L/D addresses
``u_softmax``       ``abe_softmax_grad``
``u_mbist``         March C- controller
``u_qdo[t]``        ``abe_sram_64x256``, Q/dO of tile t
``u_dq[t]``         ``abe_sram_64x256``, dQ of tile t
``u_ld``            ``abe_sram_128x64``, L and D
``u_tile[t]``       ``abe_tile``
==================  ==========================================================

Memory wrappers
---------------

``abe_sram_64x256``, ``abe_sram_256x256`` and ``abe_sram_128x64`` share one
port list (``A`` address bits, ``W`` data bits, ``DEPTH`` words).

=================  =====  ====================================================
Port               Dir    Description
=================  =====  ====================================================
``clk``            in     core clock
``test_mode``      in     read data bypass: ``rdata = wdata`` while high
``scan_en``        in     clock gate test enable
``ce``             in     functional access
``we``             in     functional write
``addr``           in     [A-1:0]
``wdata``          in     [W-1:0]
``rdata``          out    [W-1:0], one cycle after a read
``bist_en``        in     the BIST owns the memory
``bist_ce``        in     BIST access, masked inside where ``bist_addr`` >= DEPTH
``bist_we``        in     BIST write of ``{W{bist_wbit}}``
``bist_addr``      in     [7:0]
``bist_wbit``      in     data background bit
``bist_check``     in     compare this read's data, one cycle later, with
                          ``{W{bist_ebit}}``
``bist_ebit``      in     expected background bit
``bist_mismatch``  out    registered, high for one cycle after a failing read
=================  =====  ====================================================

The wrapper holds the BIST mux, the compare, an ``abe_clock_gate`` enabled by
the access (functional or BIST) with its test enable on ``scan_en``, and the
test-mode bypass. The bypass is the only gate between a Q/dO or dQ macro
output and a tile input register. Block memory read data passes the 3:1
memory select and the beat select into the block buffer's kv bus register,
which drives the tiles with no gate after it.

Sequencer
---------

``abe_sequencer`` owns the Q/dO, dQ and L/D memories in both phases and the
run's loops.

=====================  =====  =================================================
Port                   Dir    Description
=====================  =====  =================================================
``run_start``          in     pulse: start a run (from ``u_link_rx``)
``cfg_steps``          in     [7:0]
``run_abort``          in     pulse: end the run at once
``running``            out    high from ``run_start`` until idle
``run_done``           out    pulse in the last cycle of a run
``steps_done``         out    [7:0]
``cmp_valid``          out    compute access to a block memory
``cmp_we``             out
``cmp_mem``            out    [1:0] 0 K/V, 1 dK, 2 dV
``cmp_addr``           out    [7:0] with the buffer in bit 7
``cmp_beat``           out    [1:0] beat of a read, bits [64b+63:64b]
``cmp_wdata``          out    [255:0]
``buf_words``          in     [1:0][8:0] block words readable in each buffer:
                              the received count while it is refilled, 0
                              from its ``send_start`` until its refill
                              begins, 384 otherwise
``send_start``         out    pulse: hand buffer ``send_buf`` to the exchange,
                              one cycle after its last write-back is
                              written, or as soon as the previous exchange
                              ends; a fetch from that buffer waits for it
``send_buf``           out
``xchg_busy``          in     an exchange has not finished
``seq_*``              out    to the tiles as in the interface note;
``kv_load_*``          out
``qdo_load_valid``     out    ``seq_wb_start``, ``kv_load_valid`` and
                              ``qdo_load_valid`` are [7:0], one per tile
``row_beat_valid``     out    a Q/dO row beat for the kv bus register (idle)
``row_beat_data``      out    [63:0], beat ``kv_load_beat`` of ``row_wdata``
``acc_valid``          in     [7:0]
``acc_wdata``          in     [7:0][31:0]
``dq_wvalid``          in     [7:0]
``qdo_ce``             out    shared by the eight Q/dO memories
``qdo_addr``           out
``qdo_we``             out    [7:0]
                              (write data comes from each tile)
``dq_ce``              out    shared by the eight dQ memories
``dq_we``              out
``dq_addr``            out
                              (write data comes from each tile)
``ld_ce``              out    L/D memory,
``ld_we``              out
``ld_addr``            out
``ld_wdata``           out
                              ``ld_addr`` [6:0], ``ld_wdata`` [63:0]
``ld_rdata``           in     [63:0]
``row_valid``          in     row-load entry from ``u_link_rx`` (idle)
``row_ready``          out
``row_target``         in     [3:0] 0..7 Q/dO of tile t, 8 L/D
``row_index``          in     [5:0]
``row_wdata``          in     [255:0]; for L/D, L in [31:0], D in [63:32]
``dqr_valid``          in     dQ row read for the read-out (idle)
``dqr_ready``          out
``dqr_index``          in     [5:0]; the eight rows appear on the dQ
                              memories' ``rdata`` one cycle after the accept,
                              where the top's dQ read-out selects one word
``ld_valid``           out    L and D of an issued pair, in pair order
``ld_l``, ``ld_d``     out    [31:0]
=====================  =====  =================================================

Operand fetch and row loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tiles take block words and Q/dO rows as 64-bit beats from the kv bus
register, and every qualifier of a beat comes from a sequencer register in
the same cycle as the beat.

* A key's fetch reads each of its 24 block words once a beat, so it makes 96
  reads. The reads take turns between the K/V, dK and dV memories. Beat b of
  K/V word i is followed by beat b of dK word i and of dV word i, then by beat
  b + 1 of the three words, and word i + 1 follows beat 3. Every read waits on
  the received-word count of its buffer and on a pending hand-over of that
  buffer. The set counts as loaded one cycle after the last read, beat 3 of dV
  word 7.
* The qualifiers of a fetch beat pass two registers after the compute port
  access, since the read data passes the memory and the kv bus register.
* A Q/dO row load for tile t sends the four beats of ``row_wdata`` in
  consecutive cycles with ``qdo_load_valid[t]``. Three cycles after the last
  beat is sent the whole row is in tile t's ``dq_wdata``, which is the write
  data of both of its memories. The sequencer then writes Q/dO memory t and
  raises ``row_ready`` in one cycle, the seventh cycle of the row.

A write-back word pair wins the compute port over a fetch read. At four lanes
a key's fetch holds the compute port for 96 of the key's 640 cycles, 32 at
each block memory. The link side waits while compute holds the memory that it
needs. Since the fetch reads a memory at most one cycle in three, this wait is
one cycle, or two when a write-back write comes next to a fetch read of the
same memory.

Block buffer
------------

=====================  =====  =================================================
Port                   Dir    Description
=====================  =====  =================================================
compute port           in     ``cmp_*`` from the sequencer, served in its cycle
``row_beat_valid``     in     Q/dO row beat from the sequencer (idle)
``row_beat_data``      in     [63:0]
``kv_rdata``           out    [63:0] kv bus register: beat ``cmp_beat`` of
                              the memory read data two cycles after a
                              compute read, or the row beat one cycle after
                              ``row_beat_valid``
``buf_words``          out    [1:0][8:0]
``send_start``         in
``send_buf``           in
``xchg_busy``          out
``xchg_abort``         in     ``run_abort``: ends an exchange at once
``blk_wr_valid``       in     block word from ``u_link_rx``
``blk_wr_ready``       out
``blk_wr_run``         in     1 run block (into the exchange buffer), 0 load
``blk_wr_buf``         in     buffer of a load block
``blk_wr_word``        in     [8:0] block word 0..383
``blk_wr_data``        in     [255:0]
``snd_valid``          out    outgoing run block words, 384 a block
``snd_ready``          in
``snd_first``          out    first word of a block (tx puts the header first)
``snd_data``           out    [255:0]
``rdb_valid``          in     read-out of a buffer word (idle)
``rdb_ready``          out
``rdb_buf``            in
``rdb_word``           in
``rdb_rvalid``         out    two cycles after the accept
``rdb_rdata``          out    [255:0], the send register, which holds the
                              read-out word outside an exchange; the
                              transmitter takes it from ``snd_data``
BIST and test          both   the three wrappers' ``bist_*``, ``test_mode``,
                              ``scan_en``; ``bist_mismatch`` [2:0]
=====================  =====  =================================================

Softmax and gradient
--------------------

``abe_softmax_grad`` takes ``part_valid`` [7:0], ``part_s`` and ``part_dp``
[7:0][31:0] from the tiles, ``ld_valid``, ``ld_l`` and ``ld_d`` from the
sequencer (queued inside, four deep), ``cfg_scale_log2e`` and ``cfg_scale``,
and drives ``bc_valid``, ``bc_p`` and ``bc_ds`` to every tile from one
register. Its latency from ``part_valid`` at the tile ports to ``bc_valid`` at
the tile ports is ``SOFTMAX_LATENCY`` in ``abe_pkg``, at most 19.

The unit relies on pairs arriving at most once every ``PAIR_CYCLES`` cycles,
and shares its arithmetic across that frame. Each operation has a fixed cycle
after ``part_valid``. The inputs of adders 0 and 1 and of the multiplier read
as zero outside the cycles of their operations.

=========  =======================================  ==========================
Cycle      Operation                                Unit
=========  =======================================  ==========================
1          first level of S, four adds              adders 0 to 3
2          first level of dP, four adds             adders 0 to 3
3, 4       second level of S, then dP               adders 0 and 1
5, 6       third level of S, then dP                adder 0
7          S x ``SCALE_LOG2E``                      multiplier
10         S x ``SCALE_LOG2E`` - L, dP - D          adders 0 and 1
12         (dP - D) x ``SCALE``                     multiplier
15         P x u                                    multiplier
=========  =======================================  ==========================

The adders take two cycles and the multiplier three, so the next pair's first
level, in cycle 11 at the earliest, finds the adders free.

Link and registers
------------------

``abe_link_rx`` (both clocks) holds the receive FIFO, the framing in the
fabric domain and, on the core side, the parse and dispatch: register writes
to ``u_cfg``, row loads to the sequencer's row port, block words to the block
buffer, start and abort pulses, read requests and forwarded packets to
``u_link_tx``, and error events to ``u_cfg``. It applies the phase rules of
the interface note (drop, forward, hold). Link words pass an input register
before the packing, and row entries leave from a register of their own; the
next packet's header waits until that register is empty.

``abe_link_tx`` (both clocks) sends, one packet at a time, forwarded packets,
read responses (from the sequencer's dQ read port or the block buffer's
read-out port), status packets, run blocks (from the block buffer's send
stream) and abort packets. Its fabric side counts out each packet and pads it
with zero words after a core reset.

Forwarded packets cross from ``abe_link_rx`` to ``abe_link_tx`` in 128-bit
halves. The header goes alone with ``fwd_first``, and every payload entry
follows as its lower half and then its upper half, the last entry of a packet
too. The transmitter keeps the lower half in its assembly register and
pushes the entry with the upper one, two core cycles an entry, which keeps up
with the link.

A dQ row response reads the dQ memories once for each of its 32 payload
words: ``dqr_word`` [4:0] (tile in [4:2], word in [1:0]) goes with each
accepted ``dqr_valid``. Beside each memory the top selects that word of the
read data under a select register of its own. The four western tiles
(columns 0 and 1) and the four eastern tiles each OR their results into a
64-bit register, and the two registers are ORed into ``dqr_rdata`` a cycle
later, so ``dqr_rvalid`` and ``dqr_rdata`` [63:0] arrive three cycles after
the accept. The transmitter shifts three words into its assembly register and
pushes the entry with the fourth. It reads a word only while the FIFO has
room, and only this state pushes, so the room seen at the read of an entry's
last word is still there when the word arrives. This holds for a read-out
latency of at most three cycles, because the previous entry's push must reach
the FIFO's full flag before the read of the next entry's last word, four
reads later.

The block read-out returns each word through the block buffer's send
register, two cycles after the accept, and the transmitter takes it from
``snd_data``.

``abe_cfg`` holds the registers and the status word. Its outputs are
``cfg_steps``, ``cfg_scale_log2e``, ``cfg_scale``, ``cfg_status_hops`` and
``status_word``.

``abe_mbist`` drives the shared ``bist_*`` signals of all 20 wrappers and
takes their 20 ``bist_mismatch`` bits.

Link port lists
~~~~~~~~~~~~~~~

==================  ========================================================
Module              Ports beyond the clocks and resets
==================  ========================================================
``abe_link_rx``     ``link_in_*``, ``mbist_en``, ``cfg_wr_valid``,
                    ``cfg_wr_addr`` [7:0], ``cfg_wr_data`` [31:0],
                    ``cfg_steps``, ``ev_error``, ``ev_aborted``,
                    ``ev_discarded``, ``run_start``, ``run_abort``,
                    ``running``, the row port, the block write port,
                    ``fwd_valid``, ``fwd_ready``, ``fwd_first``,
                    ``fwd_data`` [127:0], ``req_valid``, ``req_ready``,
                    ``req_arg`` [31:0]
``abe_link_tx``     ``link_out_*``, the forward and request ports,
                    ``run_abort``, ``running``, ``status_word``,
                    ``cfg_status_hops``, the dQ read port with
                    ``dqr_word`` [4:0], ``dqr_rvalid`` and
                    ``dqr_rdata`` [63:0], the block read-out port without
                    read data, the send stream, ``ev_padded``
``abe_cfg``         ``wr_valid``, ``wr_addr``, ``wr_data``, the four
                    ``ev_*`` events, ``running``, ``steps_done``, the
                    register outputs and ``status_word``
==================  ========================================================

Status events raised in the fabric domain do not use toggle synchronizers,
since a reset of one domain would look like an event in the other. The
padded event rides on the FIFO flush handshake, and a fabric reset is seen
in the core domain as the fabric side's flush request.

Clock gating
------------

Every register bank of 8 or more flops that loads under one enable, and
holds its value otherwise, takes its clock through an ``abe_clock_gate``
whose enable is exactly the bank's load condition, its reset and any clear
included. The kit has no flop with an enable, so the gate replaces a hold
mux in front of every flop. The test enable of every gate is ``scan_en``,
so every gated flop shifts in scan. The link FIFO has one gate an entry,
opened by a push to that entry, and the tile's input registers load only
with their valids: the Q/dO and dQ rows on ``seq_pair_valid``, the block
word on ``kv_load_valid`` or ``qdo_load_valid`` and P and dS on
``bc_valid``. Units that have a gate take ``scan_en`` as a port. The top
has 77 gates, 20 of them in the memory wrappers, and each tile 70.
