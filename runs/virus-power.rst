Power virus against the workload
================================

The own power ratio check (``check_power_ratio.py``) failed on route run 33
at 0.951 at the top (own logic and memories, 31.54 mW against 33.17 mW) and
1.046 at the tile (8.75 mW against 8.37 mW), against 1.2. We compared the
per-instance power tables and the pin activity of the virus and workload
runs unit by unit, and tried three stimuli.

Where the virus fell short
--------------------------

* The old virus window covered idle time. Its two-step run moves no block in
  step 0, so the window from the start packet to the end-of-run status held
  one block each way instead of two. The outgoing link was busy 6.3% of the
  window against the workload's 12.8%, and the block memories were accessed
  0.070 times a cycle against 0.083.
* Q and dO rows had fixed exponents, so the memories' read data toggled 0.024
  of their bits a cycle against the workload's 0.043.
* All products had similar magnitudes, so the tile's partial sums and the
  top's softmax adders toggled less than on the workload's Gaussian data.
* The rest is alike in both runs and does not follow the data. Every lane is
  busy every cycle in both. The memories' access rates are set by the pair
  schedule (Q/dO 0.1, dQ 0.2, L/D 0.2, block memories 0.083 a cycle), and
  each link carries one block a step, 12.8% of the cycles each way.

Attempts
--------

Each attempt was measured with power runs of both levels on the virus and on
the workload (``--only power``), on route run 33's tile and on route run 35's
top, and with the check as ``make own-check-power_ratio`` runs it.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Virus stimulus
     - Tile
     - Top
   * - Two steps, start packet to end-of-run status
     - 1.046
     - 0.951
   * - 1: four steps, windowed on steps 1 and 2 as the workload
     - 1.060
     - 0.983
   * - 2: and each odd row the bitwise complement of the row before
     - 1.060
     - 0.995
   * - 3: and row exponents spread over 7 values, with ``SCALE_LOG2E`` at
       2^-7 of its reset value
     - 1.071
     - 0.999

The third is kept: the virus case now has four steps, and its power window is
its own steps 1 and 2 (``steady_start_ns`` to ``steady_end_ns``), so that
memories and links match the workload exactly. x lies in [-12.3, -8.1],
inside the plan's [-16, 0].

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - mW, steady window
     - Workload
     - Virus, old
     - Virus, 3
   * - Tile lanes, registers and logic
     - 3.31
     - 3.76
     - 3.76
   * - Tile partial sums
     - 1.66
     - 1.49
     - 1.66
   * - Tile clock tree / input registers
     - 1.21 / 0.67
     - same
     - same
   * - Tile total
     - 8.37
     - 8.75
     - 8.96
   * - Top softmax logic
     - 3.07
     - 2.64
     - 2.84
   * - Top logic driving the tile inputs
     - 1.97
     - 1.83
     - 2.06
   * - Top block memories
     - 1.25
     - 1.05
     - 1.25
   * - Top link and block buffer logic
     - 0.94
     - 0.67
     - 0.95
   * - Top clock tree / link FIFO registers
     - 4.38 / 4.50
     - 4.38 / 4.56
     - as the workload
   * - Memories, access-weighted
     - 8.75
     - 8.43
     - 8.75

Why 1.2 is out of reach
-----------------------

From each flop's clock cost, the clock tree, the clock gates and leakage, we
estimate the power that no stimulus changes at about 3.7 mW in the tile
(41 to 45%) and 13.3 mW in the top plus its 8.75 mW of memories (66%). The
data-dependent part of the tile draws 4.60 mW on the workload and 5.27 mW on
the third virus (1.15 times). The ratio of 1.2 would need 6.35 mW there, 1.38
times the workload's. In the top both draw 11.1 mW, and 1.2 would need 17.7
mW, 1.6 times the workload's. These are estimates from the power tables, not
runs.

Clock gating of the registers that are clocked every cycle while holding
their value (the tile's input registers, 608 flops, and the link FIFO
entries, 4,104 flops) would save about 0.58 mW a tile and 4.3 mW in the top
in both runs, and move the ratio to about 1.076 and 0.999. It is a power and
drop fix, not a fix of the ratio, and was tried in simulation only (all
seven bench runs and the unit runs pass on it). The RTL is unchanged.

Links at full rate
------------------

The specification's virus runs both link streams at full rate. The engine
cannot do that in a run: it sends one run block a step, and a packet that
is not a run block is dropped with the error bit until the last run block
has arrived (interface note, Run), so nothing is forwarded while it
computes. A probe with a one-packet read response of hop count 1 in step 1
confirmed it on the RTL: nothing came out, and the run ended with status
``00000402`` (error set) against ``00000400``.

As a measurement only, we filled ``link_in`` from the start packet to the
last upstream block with hop-1 read responses of random words, one queued
whenever the link was empty (1,014 packets). The engine dropped them all,
its own blocks and end-of-run status came at the same core cycles, and the
upstream blocks started 12 to 33 fabric cycles late. The run ends with the
error bit, so it is not a candidate virus. Power run on the top of route
run 35, tiles at the tile's virus run, ``--only power,ir``:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Over the steady window
     - Workload
     - Virus, 3
     - Filled link_in
   * - ``link_in_valid`` / ``link_out_valid`` high
     - 0.128 / 0.128
     - 0.128 / 0.128
     - 1.000 / 0.128
   * - Top, own logic and memories (mW)
     - 33.13
     - 33.10
     - 35.39
   * - Ratio at the top
     - 
     - 0.999
     - 1.068
   * - Top drop ``VDD`` / ``VSS`` at 1.0 x virus
     - 1.342% / 1.187%
     - 1.434% / 1.268%
     - 1.434% / 1.271%

The 2.29 mW more are all on the receive side: its FIFO logic (0.71 against
0.09 mW), its decode (0.91 against 0.13 mW), the block buffer's write path
(0.70 against 0.26 mW) and shared logic. The same gain on the transmit side
would bring the top to about 1.13, an estimate from the table. With the
link FIFO entries clock-gated as above, the filled run's ratio at the top
would be about 1.08 to 1.09, also an estimate.

The ratio stays in the pending list with the third stimulus's figures.

Not run: synthesis, layout and sign-off of the gated RTL.

Later releases
--------------

The own power ratio check read 1.002 at the top and 1.079 at the tile on
release 1.1 (sign-off run 9), after the clock gates had lowered the virus
and the workload alike (record ``clock-gating``). On release 1.2 (sign-off
run 10), whose RTL is that of release 1.1, it read 25.35 mW of virus over
25.41 mW of workload at the top's own logic and memories, 0.998, and 8.00
over 7.41 mW at the tile, 1.080. The ratio stays in the pending list.
