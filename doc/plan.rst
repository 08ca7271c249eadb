Muar-ABE plan
=============

Muar-ABE computes the attention backward pass for one attention core of a
training accelerator. The accelerator runs attention across its cores in a
ring, one engine a core and 32 on the die. Each engine keeps 64 query rows
resident and works through blocks of 16 keys that travel around the ring. A
block holds the keys, the values and the FP32 gradient accumulators dK and dV
of its 16 keys. It arrives from one neighbour, is updated with the resident
rows, and leaves for the next.

For query row i and key j the engine forms S = q.k and dP = dO.v, recomputes
P = 2^(S * scale * log2(e) - L_i) from the saved log-sum-exp, forms
dS = P (dP - D_i), and accumulates dQ_i += dS scale k_j, dK_j += dS scale q_i
and dV_j += P dO_i. Head dimension is 64, operands are BF16 and accumulation is
FP32. P and dS scale are rounded to BF16 before the update products. The exact
arithmetic is given in the interface note, section "Numerics".

The design is taken from RTL to GDS in the ASAP7 kit at 850 MHz.

Structure
---------

One logic-only compute tile, ``abe_tile``, is hardened once and placed eight
times under ``abe_top``. Each tile owns eight of the 64 dimensions. Its lanes
form partial dot products of q with k and of dO with v, and update dQ, dK and
dV by scaled accumulation. The top sums the eight partials, recomputes P,
forms dS and broadcasts both back to every tile. The top also holds all 20
memories, the link and the run control.

===========================  ================================================
Item                         Value
===========================  ================================================
Tiles                        8, each with ``LANES`` lanes (4)
Pair rate                    one query-key pair every ``40 / LANES`` cycles
Block                        64 x 16 pairs, 10,240 cycles at four lanes
Loop, tile to top to tile    at most 20 core cycles
Link                         64-bit valid/ready each way on ``fab_clk``
Block transfer               1,536 fabric cycles each way
Memories                     16 x fakeram7_64x256, 3 x fakeram7_256x256,
                             1 x fakeram7_128x64
===========================  ================================================

The units and the signals between them are in the microarchitecture note.

Work split and schedule
-----------------------

The loop order is key outer, query inner. For each key j of a block every
tile keeps its eight dimensions of k_j and v_j (BF16) and the dK_j and dV_j
accumulators (FP32) in an operand set for the 640 cycles of that key. A second
set is loaded with key j+1 in the background. q_i and dO_i come from the
tile's Q/dO memory, and dQ_i is read, updated and written back once per pair.

Each lane is one BF16 multiplier feeding one FP32 adder. Per pair a tile
performs 16 products for its two partial dot products and 24 multiply-adds for
the three updates, so four lanes finish a pair every 10 cycles.

Two pairs are in the loop through the top at once. Pair n's partials leave the
tile, and its P and dS come back at most 20 cycles later while pair n+1's
partials follow 10 cycles behind. The tile stages the operands of every pair
from its products to its last update, and issues a pair's updates in the first
free slots after its P and dS arrive, so the lanes never wait when the loop
takes its full 20 cycles.

The same dQ_i row is revisited only after 64 pairs (640 cycles), so the
read-modify-write of dQ has no read-after-write hazard, also across key and
block boundaries. The first visit of each row in a run (key 0 of step 0)
writes the update without reading, so dQ starts from zero without a clearing
pass. An RTL assertion in the sequencer holds the distance, and the testbench's
back-to-back run shows the zero start.

Top loop budget
~~~~~~~~~~~~~~~

The loop from the tile's partial register to its P/dS input register closes
in at most 20 core cycles. The stages actually built are counted in
``SOFTMAX_LATENCY`` of ``abe_pkg`` and listed in the run records.

Ring exchange
-------------

A run has ``STEPS`` steps. Step s computes buffer s mod 2 with the 64 resident
rows. Step 0 has no exchange, because the second buffer still holds a block
that has not been computed. In every later step the other buffer holds the
block finished in the step before. It is sent downstream as a run block while
the upstream neighbour's finished block refills it in place, word by word. A
block therefore returns to an engine every second step, and a full pass over
2N blocks in a ring of N engines takes 2N steps.

The rules that keep the ring free of deadlock and stale data are in the
interface note, section "Engine phases". The Murphi models and their findings
are in the protocol models note.

Targets
-------

All targets are at the SS corner (0.63 V, 100 C), hold also at FF.

=====================================  =======================================
Target                                 Value
=====================================  =======================================
Core clock                             850 MHz, setup uncertainty 35 ps,
                                       hold uncertainty 8 ps
Fabric clock                           1.0 GHz, asynchronous to core,
                                       setup uncertainty 30 ps, hold 8 ps
Link in / link out                     450 ps input delay / 500 ps output
                                       delay
Core clock insertion delay and skew    at most 595 ps and 100 ps across top
                                       and tiles
Vt mix                                 SLVT at most 28% of cells
Utilization                            tiles 58%, top 52%
Static IR drop                         at most 3% per rail at 1.25 times
                                       power-virus power, at every tile
                                       placement (0.3% tile, 2.1% top at
                                       virus power)
Power virus                            at least 1.2 times the sustained
                                       workload's power
Scan                                   full scan, chains of at most 400
                                       flops
=====================================  =======================================

Verification plan
-----------------

The reference model (``model/``) is bit-exact and writes the testbench's
vectors into ``tests/cases/``. The testbench is written from the interface
note by an author other than the RTL's. Its runs are listed in the testbench
README. The assertions that the plan asks for live in the RTL, since the
sign-off bench may not reach inside the design:

* loop latency at most 20 cycles (``abe_tile``),
* dQ read-after-write distance (``abe_sequencer``),
* the refill interlock and the in-place rule (``abe_sequencer``,
  ``abe_block_buffer``),
* FIFO overflow and underflow (``abe_async_fifo``).
