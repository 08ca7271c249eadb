Muar-ABE interface
==================

This note gives what is seen at the ports of ``abe_top`` and ``abe_tile``, the
packets on the link, the registers, the numerics and the outcome wherever two
requests meet on one address or resource. The testbench and the reference
model are written from it.

Numerics
--------

Operands are BF16 (1 sign, 8 exponent, 7 fraction bits) and accumulation is
FP32. Every operation below is defined bit for bit, so the reference model and
the RTL agree exactly at every value of ``LANES``.

Common rules for every FP32 result:

* Denormal inputs are taken as zero of the same sign (DAZ).
* Rounding is to nearest, ties to even, on the 24-bit significand with an
  unbounded exponent. A rounded result below 2^-126 in magnitude becomes a zero
  with the sign of the exact result (FTZ). A rounded result of 2^128 or more
  becomes an infinity.
* Any NaN input gives the canonical NaN ``0x7FC00000``. So do inf - inf,
  0 x inf and inf x 0.
* An exact zero sum is +0, unless both addends are -0.

Operations:

=================  ==========================================================
``bmul(a, b)``     BF16 x BF16 to FP32. The 8 x 8 bit significand product is
                   exact in FP32, so only the FTZ and overflow rules act.
``fadd(a, b)``     FP32 + FP32, one rounding.
``fsub(a, b)``     ``fadd(a, b with its sign inverted)``.
``fmul(a, b)``     FP32 x FP32, one rounding.
``bf16(x)``        FP32 to BF16, nearest even: ``(x + 0x7FFF + bit16(x)) >> 16``
                   on the bit pattern, which rounds a large value to infinity.
                   A NaN gives ``0x7FC0``.
``exp2(x)``        FP32 to FP32, defined below.
=================  ==========================================================

Tile partial sums
~~~~~~~~~~~~~~~~~

A tile owns eight dimensions, numbered d = 0..7 inside the tile (global
dimension 8t + d for tile t). For query row i and key j it forms the products
``ps[d] = bmul(q[d], k[d])`` and ``pp[d] = bmul(do[d], v[d])`` and sums each set
in this fixed order, whatever ``LANES`` is::

    s  = fadd(fadd(fadd(ps0, ps1), fadd(ps2, ps3)), fadd(fadd(ps4, ps5), fadd(ps6, ps7)))
    dp = the same tree over pp0..pp7

Top sum, probability and gradient
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top sums the tiles' partials in the same tree order over tiles 0..7,
giving ``S`` and ``dP``. With ``L`` and ``D`` of row i from the L/D memory and
the registers ``SCALE_LOG2E`` and ``SCALE``::

    x   = fsub(fmul(S, SCALE_LOG2E), L)
    P   = exp2(x)
    u   = fmul(fsub(dP, D), SCALE)
    dS  = fmul(P, u)
    bc_p  = bf16(P)
    bc_ds = bf16(dS)

``L`` is the row's log-sum-exp in base 2 (the natural log-sum-exp times
log2(e)), and ``SCALE_LOG2E`` is the softmax scale times log2(e). The host
prepares both, so the engine needs no natural-log constant. ``bc_ds`` is the
gradient already multiplied by the scale.

exp2
~~~~

``exp2`` works on a fixed-point copy of x with 16 fraction bits.

1. A NaN gives the canonical NaN. x >= 128 (+inf included) gives +inf.
   x < -126 (-inf included) gives +0.
2. ``X = floor(x * 2^16)`` as a signed integer (exact, since x has a 24-bit
   significand and the magnitude of x is below 128).
3. ``n = X >> 16`` (arithmetic shift, so n = floor(x)) and ``f = X & 0xFFFF``.
4. ``k = f >> 10`` (6 bits) and ``r = f & 0x3FF`` (10 bits).
5. ``T[k] = round(2^(k/64) * 2^23)``, a 24-bit table entry in [2^23, 2^24).
6. ``w = (r * 45426) >> 16``. 45426 is round(ln 2 * 2^16).
7. ``m = T[k] + ((T[k] * w) >> 16)``. m stays below 2^24.
8. If n + 127 <= 0 the result is +0. Otherwise it is the FP32 value with sign 0,
   exponent field n + 127 and fraction ``m & 0x7FFFFF``.

Against a double-precision 2^x, the relative error of step 2 to 8 is at most
1.0e-4 for every x in [-126, 128) whose result is normal: the linear term
leaves at most 5.9e-5 (at r = 1023), the truncations of X, w and the product at
most 1.1e-5, 1.5e-5 and 1.2e-7, and the table 6e-8. The model's test sweeps x
and checks this bound.

Updates
~~~~~~~

With ``p = bc_p`` and ``g = bc_ds`` of the pair, each tile updates its eight
dimensions::

    dq[d] = fadd(dq_old[d], bmul(g, k[d]))     dq_old is +0 on the first visit
    dk[d] = fadd(dk[d],     bmul(g, q[d]))
    dv[d] = fadd(dv[d],     bmul(p, do[d]))

The loop order is key outer, row inner: for key j = 0..15 of a block, rows
i = 0..63. The first visit of a row in a run is key 0 of step 0. It takes
``dq_old`` as +0 and does not use the value read from the dQ memory, so a run
needs no clearing pass. A row is revisited 64 pairs later, so the read of
``dq_old`` never meets a pending write of the same row.

Top ports
---------

==================  =====  =====================================================
Port                Dir    Description
==================  =====  =====================================================
``core_clk``        in     core clock, 850 MHz (1.176 ns)
``core_rst_n``      in     core reset, asynchronous, active low
``fab_clk``         in     fabric clock, 1.0 GHz, asynchronous to ``core_clk``
``fab_rst_n``       in     fabric reset, asynchronous, active low
``link_in_valid``   in     upstream word valid (``fab_clk``)
``link_in_ready``   out    engine accepts the word (``fab_clk``)
``link_in_data``    in     [63:0] upstream word (``fab_clk``)
``link_out_valid``  out    downstream word valid (``fab_clk``)
``link_out_ready``  in     downstream accepts the word (``fab_clk``)
``link_out_data``   out    [63:0] downstream word (``fab_clk``)
``test_mode``       in     static test mode, 0 in function and memory BIST
``scan_en``         in     scan shift enable
``scan_in``         in     [175:0] scan chain inputs
``scan_out``        out    [175:0] scan chain outputs
``mbist_en``        in     asynchronous, runs the memory BIST while high
``mbist_done``      out    BIST finished
``mbist_fail``      out    BIST found a mismatch, valid with ``mbist_done``
==================  =====  =====================================================

A word moves on a link at a rising edge of ``fab_clk`` where valid and ready
are both high. Valid, once high, stays high with the word unchanged until the
transfer. Ready may change at any time.

Scan chain k of tile t is ``scan_in[18t + k]`` to ``scan_out[18t + k]``
(k = 0..17). The top's own ``core_clk`` chains are bits 144..167 and its
``fab_clk`` chains bits 168..175. The RTL ties every ``scan_out`` low, and the
chains are stitched in the layout.

Packets
-------

A packet is a header word followed by ``length`` payload words.

=========  ======================================================
Bits       Header field
=========  ======================================================
[63:60]    type
[59:52]    hop count
[51:40]    length, in payload words
[39:32]    0
[31:0]     argument
=========  ======================================================

====  =================  ======  ==============================================
Type  Name               Length  Argument and payload
====  =================  ======  ==============================================
1     config write       1       arg[7:0] register address. Payload [31:0] data.
2     row load           33      arg[5:0] row i. Payload below.
3     load block         1536    arg[0] buffer. Payload: a block.
4     start              0       none
5     run block          1536    arg[7:0] sender's step, not checked. A block.
6     read request       0       arg[31:28] kind (0 dQ row, 1 buffer,
                                 2 status), arg[23:16] reply hop count,
                                 arg[5:0] row or arg[0] buffer.
7     read response      32 or   arg as in the request. Payload: a dQ row
                         1536    (kind 0) or a block (kind 1).
8     status             1       arg[0] 1 at the end of a run, 0 on request.
                                 Payload [31:0] the status register.
15    abort              0       none
====  =================  ======  ==============================================

A 256-bit quantity travels as four words, bits [63:0] first.

* Row load payload: words 4t..4t+3 hold tile t's Q/dO row (below), t = 0..7.
  Word 32 holds L in [31:0] and D in [63:32].
* dQ row payload: words 4t..4t+3 hold tile t's dQ row.
* Block payload: 384 blocks words of 256 bits. For key j = 0..15 the block
  sends the eight K/V words of j, then the eight dK words of j, then the eight
  dV words of j. Block word b = 24j + 8f + m (f = 0 K/V, 1 dK, 2 dV) is word
  8j + m of that memory's half.

A packet of a known type with another length is dropped whole (its payload is
counted off by the header's length) and sets the error bit. A packet of an
unknown type is dropped the same way.

Engine phases
-------------

Idle
~~~~

=========================  ===================================================
Packet (hop count 0)       Action in idle
=========================  ===================================================
config write               writes the register
row load                   writes the eight Q/dO memories at row i, and L at
                           L/D word i and D at word 64 + i
load block                 fills the buffer
start                      starts a run of ``STEPS`` steps
run block                  dropped, error set
read request               answered with a read response or status packet,
                           sent with the request's reply hop count
read response, status      dropped, no error (it reached the end of its path)
abort                      sets the abort bit
=========================  ===================================================

A row load takes 60 core cycles (71 ns) in the engine: seven for each Q/dO
row, which passes through its tile in four beats, two for L and D and two for
the next header. Its 34
link words take 34 ns, so while row loads arrive back to back the engine holds
``link_in_ready`` low about half the time.

A packet with a non-zero hop count is forwarded downstream with the count
decremented, whole and in arrival order. A start packet with a non-zero hop
count is forwarded first and then starts the run here as well, so on every
link the start reaches the next engine ahead of any run block. An abort packet
is never forwarded.

Run
~~~

A run has ``STEPS`` steps. Step s computes buffer s mod 2 with the 64
resident rows. In step 0 there is no exchange. In each step s >= 1 the other
buffer, which holds the block finished in step s - 1, is sent downstream as a
run block and is refilled in place by the run block from upstream.

* Incoming block word w is written only after outgoing block word w has been
  read. Waiting for the whole block to leave first would deadlock the ring.
* A buffer is handed to the send side only after the last dK and dV
  write-back of its step.
* Each read of the operand fetch for key j of a buffer that is being refilled
  waits until that buffer's received-word count exceeds the block word it
  reads (24j + 8f + m). This holds for every key, not only key 0, so a link
  that pauses in mid-block stalls the compute and never feeds it old words.
* Until the last run block of the run has been fully received, every packet
  except an abort and a run block with hop count 0, whatever its own hop
  count, is dropped and sets the error bit. Once it
  has been received (or at once when ``STEPS`` is 1), any other packet waits
  in the receive FIFO until the engine is idle, and is then handled as in idle.
* The engine returns to idle when all ``STEPS`` steps are computed, the last
  updates and write-backs are in the memories, the last outgoing run block has
  been sent and the last incoming one fully written. It then sends a status
  packet (arg[0] = 1) with hop count ``STATUS_HOPS``. A read in the first idle
  cycle sees the final contents.
* An abort packet that arrives in the run before its last run block sets
  the abort bit and ends the run: the engine stops computing, pads a run
  block that it is sending with zero words, sends an abort packet downstream
  and then its status packet (``abe_link_tx``), and goes idle. Every engine
  of the ring then stops in turn. Packets that follow the abort wait in the
  receive FIFO until the engine is idle. A later abort waits like any other
  packet.

Host rules
~~~~~~~~~~

The host sits on one link of the ring and must keep to these rules, which the
ring model assumes.

* Read requests go only into an idle ring, after the end-of-run status of
  every engine has passed, and one at a time. A request held in a running
  engine would be answered while status packets still circle, and a response
  is longer than the ring's buffering.
* ``STATUS_HOPS`` is the number of engines minus one, so every status packet
  passes the host once.
* ``STEPS`` is the same at every engine of a run.

Further rules
~~~~~~~~~~~~~

* A packet's type and length are checked before it is forwarded, so a bad
  packet with a hop count is dropped with the error bit.
* A read request of an unknown kind sets the error bit and is not answered.
* An abort packet with a hop count is consumed like one without.
* An abort that arrives after the last run block of a run, or in a run of
  one step, waits until idle and then only sets the aborted bit, after the
  end-of-run status packet, which shows the status at the end of the run
  (``abe_link_rx``).
* A fabric reset in a run ends it like an abort packet: the engine sends an
  abort packet and then its status packet.
* The end-of-run status packet is sent when the run ends for any reason,
  aborts and fabric resets included. A core reset sends none.
* The receive side starts a packet only after the transmit side has finished
  the previous response, so a read response shows the state at the time of
  its request.
* A run block's ``arg[7:0]`` carries the sender's completed steps.

Registers
---------

Registers are written by config write packets and are reset by ``core_rst_n``.

========  ================  ============  ========================================
Address   Name              Reset         Description
========  ================  ============  ========================================
0x01      ``STEPS``         0x00000001    [7:0] steps of a run. A start with 0
                                          sets the error bit, runs nothing and
                                          leaves steps done unchanged.
0x02      ``SCALE_LOG2E``   0x3E38AA3B    FP32, scale times log2(e)
0x03      ``SCALE``         0x3E000000    FP32, scale (1/8 for 64 dimensions)
0x04      ``STATUS_HOPS``   0x00000000    [7:0] hop count of status packets sent
                                          at the end of a run
0x05      ``STATUS_CLEAR``  (write only)  a 1 in [4:1] clears that sticky
                                          status bit, and bit 1 also the error
                                          count. Running and steps done are
                                          not changed.
========  ================  ============  ========================================

A write to any other address sets the error bit and changes nothing. Other
bits of the payload and of a register are ignored.

Status register, read by a status request and sent in status packets:

======  ===============  ====================================================
Bits    Name             Set when
======  ===============  ====================================================
0       running          the engine is in a run
1       error            a packet was dropped as unexpected, unknown or of a
                         wrong length, a run block reached an idle engine, a
                         config address was unknown, or a start found
                         ``STEPS`` 0 (sticky)
2       aborted          a run was ended by an abort packet or a fabric reset
                         (sticky)
3       padded           the transmit side padded a packet after a core reset
                         (sticky)
4       discarded        the receive side discarded words after a core reset
                         (sticky)
7:5     (unused)         never, read as 0
15:8    steps done       steps completed in the current or last run
31:16   error count      cycles in which an event set the error bit
                         (saturating, see below)
======  ===============  ====================================================

The error count rises by one in each core cycle in which any of the events
of bit 1 occurs, however many occur in that cycle, and it stays at 65,535
once there. ``core_rst_n`` sets it to 0, and a ``STATUS_CLEAR`` write with
bit 1 set clears it together with the error bit. When a clear and an event
fall in one cycle, the count is 1 afterwards and the error bit stays set. A
fabric reset alone leaves the count as it is. Release 1.2 and earlier read 0
in bits 31:16.

Memories
--------

======  ========================  ===============================================
Memory  Word                      Contents
======  ========================  ===============================================
Q/dO t  row i (0..63)             [16d+15:16d] q dim d, [128+16d+15:128+16d] dO
                                  dim d, BF16, d = 0..7 of tile t
dQ t    row i (0..63)             [32d+31:32d] dQ dim d, FP32
L/D     word i and 64 + i         L of row i and D of row i, FP32 in [31:0]
K/V     buf * 128 + 8j + m        m = 0..3: K of key j, dims 16m..16m+15;
                                  m = 4..7: V of key j, dims 16(m-4)..+15;
                                  dim 16m + e in [16e+15:16e]
dK, dV  buf * 128 + 8j + t        tile t's eight dims of key j,
                                  [32d+31:32d] = dim 8t + d
======  ========================  ===============================================

Tile ports
----------

Every tile input is taken into an input register, and every tile output comes
from a register. All are on ``core_clk``.

==================  =====  ===================================================
Port                Dir    Description
==================  =====  ===================================================
``core_clk``        in     core clock
``rst_n``           in     synchronous reset, active low
``test_mode``       in     static test mode
``scan_en``         in     scan shift enable
``scan_in``         in     [17:0]
``scan_out``        out    [17:0]
``qdo_rdata``       in     [255:0] Q/dO row, as stored
``dq_rdata``        in     [255:0] dQ row, as stored
``dq_wvalid``       out    updated dQ row valid
``dq_wdata``        out    [255:0] updated dQ row, or the Q/dO row of a row
                           load
``kv_rdata``        in     [63:0] one beat of a block word or of a Q/dO row
``kv_load_valid``   in     take the beat into an operand register
``kv_load_set``     in     operand set 0 or 1
``kv_load_field``   in     [1:0] 0 k, 1 v, 2 dK, 3 dV
``kv_load_beat``    in     [1:0] beat b, bits [64b+63:64b] of the word or row
``qdo_load_valid``  in     take the beat into ``dq_wdata`` (Q/dO row load)
``acc_valid``       out    write-back word valid
``acc_wdata``       out    [31:0] write-back word
``seq_frame``       in     first cycle of a pair frame
``seq_pair_valid``  in     a pair's rows are on ``qdo_rdata`` and ``dq_rdata``
``seq_first``       in     first visit of the row: ``dq_rdata`` is taken as +0
``seq_set``         in     operand set of the pair
``seq_wb_start``    in     start the write-back of an operand set
``seq_wb_set``      in     the set to write back
``part_valid``      out    partial sums valid
``part_s``          out    [31:0] FP32 partial of q.k
``part_dp``         out    [31:0] FP32 partial of dO.v
``bc_valid``        in     broadcast valid
``bc_p``            in     [15:0] BF16 P
``bc_ds``           in     [15:0] BF16 dS times scale
==================  =====  ===================================================

Frames and pairs. A frame is ``PAIR_CYCLES = 40 / LANES`` cycles (10 at four
lanes). During a run the top asserts ``seq_frame`` in the first cycle of every
frame, back to back. A pair is issued only in that cycle, with
``seq_pair_valid``, ``seq_first`` and ``seq_set`` beside the rows. A frame
without a pair is a bubble.

Partials. ``part_valid`` pulses once a pair, in issue order, a fixed
``TILE_PART_LATENCY`` cycles after the pair's issue cycle at the ports.

Broadcast. The top returns ``bc_valid`` with P and dS once a pair, in the
same order, at most 19 cycles after ``part_valid`` at the ports, so the tile's
input register holds them within 20 cycles. The tile accepts them at any
cycle of a frame and issues the pair's updates in the first free update slots.

dQ write. ``dq_wvalid`` pulses once a pair, in order, and only in cycle
``PAIR_CYCLES / 2`` of a frame (the ``seq_frame`` cycle is cycle 0). The top
writes ``dq_wdata`` to that tile's dQ memory at the pair's row in the same
cycle. The top reads the Q/dO and dQ memories only for cycle 0, so the two
never meet at the dQ memory.

Operand sets. Set s holds k, v, dK and dV of one key. A key's pairs all use one
set, and consecutive keys alternate sets. The top sends each block word as four
64-bit beats on ``kv_rdata``, beats 0 to 3 in order, with ``kv_load_valid``
high only at the tile that takes the beat. Beats 0 and 1 of K/V word m go to
tile 2(m mod 4) and beats 2 and 3 to tile 2(m mod 4) + 1. Every beat of the dK
or dV word of tile t goes to tile t. The beats of a key's K/V, dK and dV words
are interleaved, so the beats of one word do not come in consecutive cycles.
A beat b writes one field of one set:

* k or v: bits [64(b mod 2)+63:64(b mod 2)] of the tile's 128-bit k or v.
* dK or dV: dim 2b takes ``kv_rdata[31:0]`` and dim 2b + 1 takes
  ``kv_rdata[63:32]``.

A set is whole after the tile's two k, two v, four dK and four dV beats. The
top may load set s only after the write-back of set s has ended, and loads
every beat before the first pair of the key issues.

Q/dO row load. In idle the Q/dO memory of a tile is written from the tile's
``dq_wdata``. A beat with ``qdo_load_valid`` writes ``kv_rdata`` into
``dq_wdata[64b+63:64b]``, b = ``kv_load_beat``, and ``dq_wvalid`` stays low.
Beat b is in ``dq_wdata`` two cycles after it is at the ports. The top sends
the row's four beats and then writes ``dq_wdata`` to the tile's Q/dO memory.
``kv_load_valid`` and ``qdo_load_valid`` are never high together, and a row
load never meets a dQ row in the tile, since row loads come only in idle.

Write-back. ``seq_wb_start`` for set s may come no earlier than
``TILE_DRAIN_CYCLES = 3 * PAIR_CYCLES`` after the ``bc_valid`` of the last pair
that used set s. The tile then sends 16 words on ``acc_wdata`` with
``acc_valid`` in 16 consecutive cycles, starting 2 cycles after
``seq_wb_start`` at its port: dK dims 0..7, then dV dims 0..7. The top staggers
the tiles' starts by 16 cycles and assembles each tile's eight words into one
dK and one dV memory word.

Resets
------

Each reset is synchronized into its own domain and acts synchronously there.
In ``test_mode`` the synchronizer outputs are replaced by the reset port.

=====================  ======================================================
Event                  Outcome
=====================  ======================================================
``core_rst_n`` alone   The core side resets: registers, status, sequencer,
                       block-buffer state and the core side of both FIFOs.
                       Memory contents are kept. Both FIFOs are flushed. The
                       receive side keeps its framing and, after the reset,
                       discards words up to the next packet start and sets
                       ``discarded``. The transmit side pads a packet that
                       it was sending with zero words, sets ``padded`` and
                       then sends an abort packet. With no packet in flight
                       it sends nothing. A core reset in a run
                       needs a ring-wide reset, like a fabric reset.
``fab_rst_n`` alone    The fabric side resets, framing included. Both FIFOs
                       are flushed. A run ends with ``aborted`` set. The
                       neighbours hold a broken packet, so the ring must be
                       reset as a whole.
=====================  ======================================================

For either reset, both sides of both FIFOs stop their handshakes before any
pointer is cleared, and they restart only after both domains have seen the
reset end. ``link_in_ready`` is low while the write side of the receive FIFO,
or the logic that drains it, is in reset, and ``link_out_valid`` is low while
the transmit side has nothing to send. No port accepts a transfer while the
logic behind it is in reset. A word offered in the first cycle after a reset
ends is accepted as soon as ``link_in_ready`` rises, and is not lost.

Collisions
----------

=========================================  ====================================
Requests that meet                         Outcome
=========================================  ====================================
Compute read or write-back and a link      Compute goes first. The link side
access at one block memory                 waits one or two cycles, which its
                                           FIFOs absorb.
Send read and receive write at one block   They alternate. Word w is written
memory                                     only after word w was read.
Operand fetch of word b and the refill     The fetch waits until the received
of the same buffer                         count exceeds b.
dQ read (cycle 0) and dQ write (cycle      Never meet (different cycles).
PAIR_CYCLES / 2)
Forwarded packet, read response, status    Sent whole, one at a time, and never
packet, abort packet and run block on the  interleaved with another. When more
link out                                   than one waits, the transmit side
                                           takes an abort packet first, then
                                           the end-of-run status packet, the
                                           answer to a read request, a
                                           forwarded packet and a run block
                                           (``abe_link_tx``).
Two writes of one register in a packet     The later wins.
stream
``STATUS_CLEAR`` write and an event that   The bit stays set (``abe_cfg``).
sets the same status bit, in one cycle     An error event also leaves the
                                           error count at 1. Through the link
                                           the two never meet, since the
                                           receive side raises an error in
                                           the cycle after a header and
                                           applies a write later.
Row load of row i and a dQ read            Cannot meet: row loads and reads are
                                           handled only in idle.
Memory BIST and function                   From two or three fabric cycles
                                           after ``mbist_en`` rises until it
                                           falls, the link is held off
                                           (``link_in_ready`` low). The BIST
                                           owns every memory while it is
                                           high. A word taken before the
                                           hold-off is still handled, so
                                           ``mbist_en`` rises in reset or
                                           with the link idle.
=========================================  ====================================

Memory BIST
-----------

With ``mbist_en`` high, after reset, the BIST runs March C- on all 20 memories
at once: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0),
up (r0), with a data background of all zeros and all ones. ``mbist_done``
rises when the last element ends and stays high while ``mbist_en`` is high,
and ``mbist_fail`` is then high if any read differed. Taking ``mbist_en`` low
returns the controller to idle, clears ``mbist_done`` and ``mbist_fail``, and
lets the link take packets again. Memory contents after the BIST are not defined.
