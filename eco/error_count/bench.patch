diff --git a/design.json b/design.json
index 6671eca..e1bc93a 100644
--- a/design.json
+++ b/design.json
@@ -74,7 +74,10 @@
       "+test=bist",
       "+test=run_errors",
       "+test=idle_errors",
-      "+test=reset_state"
+      "+test=reset_state",
+      "+test=error_count",
+      "+test=count_core_reset",
+      "+test=count_fab_reset"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/README.rst b/tb/README.rst
index b5ddb54..43c3584 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -93,6 +93,18 @@ Each run is selected by ``+test=<name>``.
      - Idle engine. Forwarding of seven packet types with hop counts, read response and status with hop 0, abort with hop 0 and 2, wrong length (config write of length 3 and 0, read request, start), type 9 of length 3 and 0, read request of kind 3, run block in idle, registers 0x06 and 0x00, start with ``STEPS`` 0.
      - Forwarded packets whole, in order, hop less one. Error bit after each error case and not after the others. Dropped payloads are counted off: their words read as status requests, which would be answered. The read request of kind 3 is not answered.
      - Section Idle: forwarding, ends of paths, errors, abort in idle, ``STATUS_CLEAR``. Further rules: a read request of an unknown kind.
+   * - ``error_count``
+     - Ring reset, then each cause of the error bit once, with no clear between them: a config write of length 3, type 9 of length 5, a run block in idle, a write of register 0x06, a start with ``STEPS`` 0 and a read request of kind 3. Then clears without and with bit 1, an error with a clear right behind it and the reverse. Last, the basic case with three packets dropped in step 0 and an abort.
+     - The error count after each cause rises by one, 1 to 6. A clear without bit 1 leaves it, a clear with bit 1 gives 0, and the two back-to-back orders give 0 and 1. The end-of-run status and the status after the run read ``aborted``, ``error`` and a count of 3.
+     - Section Status: the error count and every cause of the error bit.
+   * - ``count_core_reset``
+     - A count of 2, then the basic case into step 1 with ``link_out_ready`` at half rate and a core reset alone after 600 outgoing words. Then a count of 2 again, a buffer read held after 200 payload words, and a core reset with a status request offered in the first cycle after it.
+     - The status after each core reset is exactly ``discarded`` and ``padded``, or ``padded``, with a count of 0.
+     - Section Resets: a core reset in mid-traffic clears the count, and a status read right after it reads 0.
+   * - ``count_fab_reset``
+     - A count of 2, then the basic case into step 1 and a fabric reset alone, with a status request offered in the first cycle after. Then one more error.
+     - The end-of-run status and the requested status read ``aborted``, ``error`` and a count of 2, and the next error gives 3.
+     - Section Resets: a fabric reset leaves the count.
    * - ``reset_state``
      - Power-up reset, fabric side released first, a status request offered in the first cycle after the core reset ends.
      - Ready and valid low in reset. The request is taken and answered with status 0 and reply hop 3. ``mbist_done`` and ``mbist_fail`` low (``scan_out`` is not judged, since stitched chains drive it). Words taken before the reset has acted are dropped unchecked.
diff --git a/tb/abe_tb.sv b/tb/abe_tb.sv
index 3a3d7a6..f74e8c9 100644
--- a/tb/abe_tb.sv
+++ b/tb/abe_tb.sv
@@ -31,8 +31,9 @@ module abe_tb;
   localparam logic [31:0] ST_ABORTED = 32'h0000_0004;
   localparam logic [31:0] ST_PADDED = 32'h0000_0008;
   localparam logic [31:0] ST_DISCARDED = 32'h0000_0010;
-  localparam logic [31:0] ST_FLAGS = 32'hFFFF_001F;    // named bits and the zero field
+  localparam logic [31:0] ST_FLAGS = 32'hFFFF_001F;    // named bits and the error count
   localparam logic [31:0] ST_ALL = 32'hFFFF_FF1F;      // the same with steps done
+  localparam logic [31:0] ST_COUNT_ONE = 32'h0001_0000;
 
   // CASE MEMORY LAYOUT
   localparam int BLOCK = 1536;
@@ -63,6 +64,8 @@ module abe_tb;
   localparam int BIST_LIMIT = MARCH_ACCESSES + 256;
   localparam int CORNER_ABORT_AT = 2000;     // fabric cycles from the start to key 2 of row 2 and margin
   localparam int CORNER_HOLD = 100;          // fabric cycles for a response to fill the transmit FIFO
+  localparam int RUN_DROPS = 8;              // packets that run_errors drops in its run
+  localparam int CUT_AT = 200;               // payload words of a response taken before a core reset cuts it
 
   // DUT
   logic core_clk = 1'b0;
@@ -835,6 +838,10 @@ module abe_tb;
       return {16'h0, 8'(steps), 8'h00} | flags;
     endfunction
 
+    static function automatic logic [31:0] error_count(input int count);
+      return {16'(count), 16'h0};
+    endfunction
+
     // Without buffer1 the case's buffer 1 is not loaded, for a run whose
     // checks never see it.
     static task automatic setup_case(input string name, input bit defaults_allowed, input bit buffer1 = 1'b1);
@@ -1237,48 +1244,48 @@ module abe_tb;
       push_word({32'h0, ST_ABORTED});
       push_word(DECOY);
       push_word(DECOY);
-      status_query("status after a config write of length 3", ST_ABORTED | ST_ERROR, ST_FLAGS);
+      status_query("status after a config write of length 3", ST_ABORTED | ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
       status_clear(ST_ABORTED | ST_ERROR);
       status_query("status after clearing", 32'h0, ST_FLAGS);
 
       send_decoy_packet(READ_REQUEST, 0, 2, read_arg(KIND_STATUS, 0, 0));
-      status_query("status after a read request of length 2", ST_ERROR, ST_FLAGS);
+      status_query("status after a read request of length 2", ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
       status_clear(ST_ERROR);
       send_decoy_packet(START, 0, 1, 32'h0);
-      status_query("status after a start of length 1", ST_ERROR, ST_FLAGS);
+      status_query("status after a start of length 1", ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
       status_clear(ST_ERROR);
 
       // Unknown type
       phase = "unknown type";
       send_decoy_packet(4'd9, 0, 3, 32'h0);
-      status_query("status after a packet of type 9", ST_ERROR, ST_FLAGS);
+      status_query("status after a packet of type 9", ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
       status_clear(ST_ERROR);
       push_word(header(4'd9, 0, 0, 32'h0));
-      status_query("status after a packet of type 9 and length 0", ST_ERROR, ST_FLAGS);
+      status_query("status after a packet of type 9 and length 0", ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
       status_clear(ST_ERROR);
       push_word(header(CONFIG_WRITE, 0, 0, {24'h0, REG_STATUS_CLEAR}));
-      status_query("status after a config write of length 0", ST_ERROR, ST_FLAGS);
+      status_query("status after a config write of length 0", ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
       status_clear(ST_ERROR);
 
       // Read request of an unknown kind, not answered
       phase = "unknown read kind";
       send_read(3, 0, 0);
-      status_query("status after a read request of kind 3", ST_ERROR, ST_FLAGS);
+      status_query("status after a read request of kind 3", ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
       status_clear(ST_ERROR);
 
       // Run block at an idle engine
       phase = "run block in idle";
       send_decoy_packet(RUN_BLOCK, 0, BLOCK, 32'h1);
-      status_query("status after a run block in idle", ST_ERROR, ST_FLAGS);
+      status_query("status after a run block in idle", ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
       status_clear(ST_ERROR);
 
       // Unknown registers
       phase = "unknown register";
       send_config(8'h06, 32'hFFFF_FFFF);
-      status_query("status after a write to register 0x06", ST_ERROR, ST_FLAGS);
+      status_query("status after a write to register 0x06", ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
       status_clear(ST_ERROR);
       send_config(8'h00, 32'hFFFF_FFFF);
-      status_query("status after a write to register 0x00", ST_ERROR, ST_FLAGS);
+      status_query("status after a write to register 0x00", ST_ERROR | ST_COUNT_ONE, ST_FLAGS);
       status_clear(ST_ERROR);
       status_query("status after clearing", 32'h0, ST_FLAGS);
 
@@ -1286,7 +1293,7 @@ module abe_tb;
       phase = "start with STEPS 0";
       send_config(REG_STEPS, 32'd0);
       push_word(header(START, 0, 0, 32'h0));
-      status_query("status after a start with STEPS 0", ST_ERROR, ST_FLAGS, 7);
+      status_query("status after a start with STEPS 0", ST_ERROR | ST_COUNT_ONE, ST_FLAGS, 7);
       send_config(REG_STEPS, 32'd1);
       status_clear(ST_ERROR);
       status_query("status at the end", 32'h0, ST_FLAGS);
@@ -1306,6 +1313,7 @@ module abe_tb;
       wait_in_drained(STEP_TIMEOUT);
       phase = "packets dropped in a run";
       push_start(0);
+      // RUN_DROPS packets, each dropped with one count
       send_read(KIND_STATUS, 0, 0);
       send_read(KIND_DQ, 4, 0);
       send_read(KIND_BUFFER, 1, 0);
@@ -1335,15 +1343,16 @@ module abe_tb;
         end else if (word_value[63:52] === {STATUS, 8'd0} && word_value[51:40] === 12'd1 && !seen_status) begin
           seen_status = 1'b1;
           next_word("status payload after the abort", WORD_TIMEOUT);
-          if ((word_value[31:0] & ST_FLAGS) !== (ST_ABORTED | ST_ERROR)) begin
-            fail($sformatf("status sent after the abort: flags expected %08h, got %08h", ST_ABORTED | ST_ERROR, word_value[31:0]));
+          if ((word_value[31:0] & ST_FLAGS) !== (ST_ABORTED | ST_ERROR | error_count(RUN_DROPS))) begin
+            fail($sformatf("status sent after the abort: flags expected %08h, got %08h", ST_ABORTED | ST_ERROR | error_count(RUN_DROPS),
+                           word_value[31:0]));
           end
         end else begin
           fail($sformatf("after the abort: expected an abort packet and a status packet with hop 0, got %016h", word_value));
         end
       end
       out_ready_mode = 0;
-      status_query("status after the abort", ST_ABORTED | ST_ERROR, ST_FLAGS);
+      status_query("status after the abort", ST_ABORTED | ST_ERROR | error_count(RUN_DROPS), ST_FLAGS);
       expect_quiet(200, "after the abort");
       status_clear(ST_ABORTED | ST_ERROR);
       status_query("status after clearing", 32'h0, ST_FLAGS);
@@ -1503,6 +1512,244 @@ module abe_tb;
       expect_quiet(64, "after the corner run");
     endtask
 
+    // ERROR COUNT
+    // Writes to an unknown register, each one error event.
+    static task automatic send_bad_writes(input int count);
+      for (int i = 0; i < count; i++) begin
+        send_config(8'h06, 32'(i));
+      end
+    endtask
+
+    static task automatic count_query(input string what, input int count, input logic [31:0] flags = ST_ERROR);
+      status_query(what, flags | error_count(count), ST_FLAGS);
+    endtask
+
+    // The abort packet and the end-of-run status may come in either order.
+    static task automatic expect_abort_and_status(input string what, input logic [31:0] value, input logic [31:0] mask);
+      bit seen_abort;
+      bit seen_status;
+      seen_abort = 1'b0;
+      seen_status = 1'b0;
+      repeat (2) begin
+        next_word($sformatf("%s: abort and status", what), REPLY_TIMEOUT);
+        if (word_value[63:60] === ABORT && word_value[51:40] === 12'd0 && !seen_abort) begin
+          seen_abort = 1'b1;
+        end else if (word_value[63:32] === {STATUS, 8'h00, 12'd1, 8'h00} && word_value[0] === 1'b1 && !seen_status) begin
+          seen_status = 1'b1;
+          next_word($sformatf("%s: status payload", what), WORD_TIMEOUT);
+          if (((word_value[31:0] ^ value) & mask) !== 32'h0) begin
+            fail($sformatf("%s: end-of-run status expected %08h (mask %08h), got %08h", what, value, mask, word_value[31:0]));
+          end
+        end else begin
+          fail($sformatf("%s: expected an abort packet and an end-of-run status, got %016h", what, word_value));
+        end
+      end
+    endtask
+
+    // Every cause of the error bit once, with no clear in between, so each
+    // must add exactly one. The dropped payloads are decoys that would be
+    // answered if a word of them were taken as a header.
+    static task automatic test_error_count();
+      ring_reset(1'b0);
+      out_ready_mode = 0;
+      status_query("status after reset", 32'h0, ST_ALL);
+
+      phase = "causes in idle";
+      push_word(header(CONFIG_WRITE, 0, 3, {24'h0, REG_STEPS}));
+      push_word(64'd5);
+      push_word(DECOY);
+      push_word(DECOY);
+      count_query("status after a config write of length 3", 1);
+      send_decoy_packet(4'd9, 0, 5, 32'h0);
+      count_query("status after a packet of type 9", 2);
+      send_decoy_packet(RUN_BLOCK, 0, BLOCK, 32'h1);
+      count_query("status after a run block in idle", 3);
+      send_config(8'h06, 32'h0000_0001);
+      count_query("status after a write to register 0x06", 4);
+      send_config(REG_STEPS, 32'd0);
+      push_word(header(START, 0, 0, 32'h0));
+      count_query("status after a start with STEPS 0", 5);
+      send_config(REG_STEPS, 32'd1);
+      send_read(3, 0, 0);
+      count_query("status after a read request of kind 3", 6);
+
+      // Only bit 1 of STATUS_CLEAR clears the count
+      phase = "clears";
+      status_clear(ST_ABORTED | ST_PADDED | ST_DISCARDED | 32'h1);
+      count_query("status after a clear without bit 1", 6);
+      status_clear(ST_ERROR);
+      count_query("status after a clear", 0, 32'h0);
+      send_bad_writes(1);
+      status_clear(ST_ERROR);
+      count_query("status after an error and a clear right behind it", 0, 32'h0);
+      status_clear(ST_ERROR);
+      send_bad_writes(1);
+      count_query("status after a clear and an error right behind it", 1);
+      status_clear(ST_ERROR);
+
+      // Packets of three lengths ahead of the last run block, then an abort in step 0
+      setup_case("basic", 1'b0, 1'b0);
+      wait_in_drained(STEP_TIMEOUT);
+      phase = "packets dropped in a run";
+      push_start(0);
+      send_read(KIND_STATUS, 0, 0);
+      send_config(REG_STATUS_HOPS, 32'd2);
+      send_row(3);
+      wait_accepted(in_total, STEP_TIMEOUT, "packets dropped in a run");
+      fab_wait(200);
+      push_word(header(ABORT, 0, 0, 32'h0));
+      expect_abort_and_status("run with three dropped packets", ST_ABORTED | ST_ERROR | error_count(3), ST_FLAGS);
+      count_query("status after the run", 3, ST_ABORTED | ST_ERROR);
+      status_clear(ST_ABORTED | ST_ERROR);
+      status_query("status at the end", 32'h0, ST_FLAGS);
+      expect_quiet(200, "error count");
+    endtask
+
+    // A core reset alone clears the count: first in a run with both links
+    // busy, then in idle with a read response part way out and a status
+    // request offered in the first cycle after the reset.
+    static task automatic test_count_core_reset();
+      int taken_before;
+      int pad_start;
+      int offered;
+      int hold_at;
+      int waited;
+
+      ring_reset(1'b0);
+      out_ready_mode = 0;
+      phase = "errors before the core reset";
+      send_bad_writes(3);
+      count_query("status after three errors", 3);
+      status_clear(ST_ERROR);
+      send_bad_writes(2);
+      count_query("status after a clear and two errors", 2);
+      run_into_exchange(600, 1'b1);
+
+      phase = "core reset in a run";
+      @(negedge fab_clk);
+      core_reset = 1'b1;
+      fab_wait(RESET_SETTLE);
+      taken_before = in_accepted();
+      expect_in_ready_low = 1'b1;
+      fab_wait(48);
+      expect_in_ready_low = 1'b0;
+      core_reset = 1'b0;
+      wait_accepted(taken_before + 1, READY_TIMEOUT, "word held through the core reset");
+      out_ready_mode = 0;
+      expect_padded("run block cut by the core reset", DOWN_BASE, 600, BLOCK, pad_start);
+      expect_header("abort after padding", ABORT, -1, 0, 32'h0, 32'h0, REPLY_TIMEOUT);
+      wait_in_drained(STEP_TIMEOUT);
+      send_load(0);
+      wait_in_drained(REPLY_TIMEOUT);
+      status_query("status after the core reset in a run", ST_DISCARDED | ST_PADDED, ST_ALL);
+
+      // The response stops after CUT_AT payload words, so the reset meets it with the transmit FIFO full
+      phase = "errors before the idle core reset";
+      send_bad_writes(2);
+      count_query("status after two more errors", 2, ST_DISCARDED | ST_PADDED | ST_ERROR);
+      phase = "core reset with a response part way out";
+      hold_at = out_count + 1 + CUT_AT;
+      out_hold_from = hold_at;
+      send_read(KIND_BUFFER, 0, 0);
+      waited = 0;
+      while (out_count < hold_at) begin
+        @(negedge fab_clk);
+        waited++;
+        if (waited > REPLY_TIMEOUT) begin
+          fail($sformatf("buffer 0 read: %0d of %0d words before the hold within %0d fabric cycles", out_count - hold_at + CUT_AT + 1, CUT_AT + 1, REPLY_TIMEOUT));
+        end
+      end
+      fab_wait(CORNER_HOLD);
+      @(negedge fab_clk);
+      core_reset = 1'b1;
+      fab_wait(RESET_SETTLE);
+      expect_in_ready_low = 1'b1;
+      fab_wait(48);
+      expect_in_ready_low = 1'b0;
+      offered = in_total;
+      send_read(KIND_STATUS, 0, 0);
+      core_reset = 1'b0;
+      wait_accepted(offered + 1, READY_TIMEOUT, "status request offered in the first cycle after the core reset");
+      out_hold_from = NO_HOLD;
+      expect_header("buffer 0 cut by the core reset", READ_RESPONSE, 0, BLOCK, read_arg(KIND_BUFFER, 0, 0), 32'hFFFF_FFFF, REPLY_TIMEOUT);
+      expect_payload("buffer 0 cut by the core reset", LOAD_BASE, CUT_AT, 1'b0);
+      expect_padded("buffer 0 cut by the core reset", LOAD_BASE, CUT_AT, BLOCK, pad_start);
+      expect_header("abort after the cut response", ABORT, -1, 0, 32'h0, 32'h0, REPLY_TIMEOUT);
+      expect_status("status requested in the first cycle after the core reset", 1'b0, 0, ST_PADDED, ST_ALL, REPLY_TIMEOUT);
+      expect_quiet(200, "after the idle core reset");
+    endtask
+
+    // A fabric reset alone in a run leaves the count, and the next error
+    // adds to it.
+    static task automatic test_count_fab_reset();
+      int offered;
+      bit seen_abort;
+      bit seen_end;
+
+      ring_reset(1'b0);
+      out_ready_mode = 0;
+      phase = "errors before the fabric reset";
+      send_bad_writes(3);
+      count_query("status after three errors", 3);
+      status_clear(ST_ERROR);
+      send_bad_writes(2);
+      count_query("status after a clear and two errors", 2);
+      run_into_exchange(600, 1'b1);
+
+      phase = "fabric reset in a run";
+      @(negedge fab_clk);
+      fab_reset = 1'b1;
+      in_abandon = 1'b1;
+      @(negedge fab_clk);
+      in_abandon = 1'b0;
+      fab_wait(4);
+      expect_in_ready_low = 1'b1;
+      expect_out_valid_low = 1'b1;
+      fab_wait(40);
+      expect_in_ready_low = 1'b0;
+      expect_out_valid_low = 1'b0;
+      out_flush();
+      offered = in_total;
+      send_read(KIND_STATUS, 0, 0);
+      fab_reset = 1'b0;
+      wait_accepted(offered + 1, READY_TIMEOUT, "status request offered in the first cycle after the fabric reset");
+
+      // An abort or an end-of-run status may come ahead of the reply
+      phase = "after the fabric reset";
+      seen_abort = 1'b0;
+      seen_end = 1'b0;
+      forever begin
+        next_word("packet after the fabric reset", REPLY_TIMEOUT);
+        if (word_value[63:60] === ABORT && word_value[51:40] === 12'd0 && !seen_abort) begin
+          seen_abort = 1'b1;
+        end else if (word_value[63:60] === STATUS && word_value[51:40] === 12'd1 && word_value[0] === 1'b1 && !seen_end) begin
+          seen_end = 1'b1;
+          next_word("end-of-run status payload", WORD_TIMEOUT);
+          if ((word_value[31:0] & ST_FLAGS) !== (ST_ABORTED | ST_ERROR | error_count(2))) begin
+            fail($sformatf("end-of-run status after the fabric reset: expected %08h (mask %08h), got %08h",
+                           ST_ABORTED | ST_ERROR | error_count(2), ST_FLAGS, word_value[31:0]));
+          end
+        end else begin
+          break;
+        end
+      end
+      if (word_value !== header(STATUS, 0, 1, 32'h0)) begin
+        fail($sformatf("status reply after the fabric reset: expected header %016h, got %016h", header(STATUS, 0, 1, 32'h0), word_value));
+      end
+      next_word("status reply payload", WORD_TIMEOUT);
+      if ((word_value[31:0] & ST_FLAGS) !== (ST_ABORTED | ST_ERROR | error_count(2))) begin
+        fail($sformatf("status after the fabric reset: expected %08h (mask %08h), got %08h",
+                       ST_ABORTED | ST_ERROR | error_count(2), ST_FLAGS, word_value[31:0]));
+      end
+
+      phase = "errors after the fabric reset";
+      send_bad_writes(1);
+      count_query("status after one more error", 3, ST_ABORTED | ST_ERROR);
+      status_clear(ST_ABORTED | ST_ERROR);
+      status_query("status at the end", 32'h0, ST_FLAGS);
+      expect_quiet(200, "after the fabric reset");
+    endtask
+
     // WATCHDOG
     static task automatic watchdog(input real limit_ns);
       #(limit_ns);
@@ -1616,6 +1863,9 @@ module abe_tb;
       "run_errors":  fork bench::watchdog(60_000.0); join_none
       "idle_errors": fork bench::watchdog(40_000.0); join_none
       "reset_state": fork bench::watchdog(10_000.0); join_none
+      "error_count": fork bench::watchdog(40_000.0); join_none
+      "count_core_reset": fork bench::watchdog(60_000.0); join_none
+      "count_fab_reset": fork bench::watchdog(60_000.0); join_none
       default:       bench::fail($sformatf("unknown test %s", test_name));
     endcase
     $display("test %s", test_name);
@@ -1628,6 +1878,9 @@ module abe_tb;
       "run_errors":  bench::test_run_errors();
       "idle_errors": bench::test_idle_errors();
       "reset_state": bench::test_reset_state();
+      "error_count": bench::test_error_count();
+      "count_core_reset": bench::test_count_core_reset();
+      "count_fab_reset": bench::test_count_fab_reset();
       default:       bench::fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tests/unit/cfg_tb.sv b/tests/unit/cfg_tb.sv
new file mode 100644
index 0000000..f5709c3
--- /dev/null
+++ b/tests/unit/cfg_tb.sv
@@ -0,0 +1,248 @@
+// Unit bench of the configuration registers' status word and error count.
+module cfg_tb;
+
+  import abe_pkg::*;
+
+  localparam real HALF_PERIOD = 0.588;
+  localparam int COUNT_MAX = 65535;
+  localparam int RANDOM_CYCLES = 20000;
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        wr_valid = 1'b0;
+  logic [7:0]  wr_addr = 8'h00;
+  logic [31:0] wr_data = 32'h0;
+  logic        ev_error = 1'b0;
+  logic        ev_aborted = 1'b0;
+  logic        ev_padded = 1'b0;
+  logic        ev_discarded = 1'b0;
+  logic        running = 1'b0;
+  logic [7:0]  steps_done = 8'h00;
+  logic [7:0]  cfg_steps;
+  logic [31:0] cfg_scale_log2e;
+  logic [31:0] cfg_scale;
+  logic [7:0]  cfg_status_hops;
+  logic [31:0] status_word;
+
+  int errors = 0;
+  int checks = 0;
+
+  always #(HALF_PERIOD) clk = !clk;
+
+  abe_cfg dut (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_en         (1'b0),
+    .wr_valid        (wr_valid),
+    .wr_addr         (wr_addr),
+    .wr_data         (wr_data),
+    .ev_error        (ev_error),
+    .ev_aborted      (ev_aborted),
+    .ev_padded       (ev_padded),
+    .ev_discarded    (ev_discarded),
+    .running         (running),
+    .steps_done      (steps_done),
+    .cfg_steps       (cfg_steps),
+    .cfg_scale_log2e (cfg_scale_log2e),
+    .cfg_scale       (cfg_scale),
+    .cfg_status_hops (cfg_status_hops),
+    .status_word     (status_word)
+  );
+
+  // REFERENCE
+  // The sticky bits and the count as the interface note gives them, taken
+  // at every rising edge from the inputs set at the falling edge before.
+  // The status word is compared at the same edge, before the registers
+  // take their new values.
+  bit   started = 1'b0;
+  int   model_count = 0;
+  logic model_error = 1'b0;
+  logic model_aborted = 1'b0;
+  logic model_padded = 1'b0;
+  logic model_discarded = 1'b0;
+
+  function automatic bit known_address(input logic [7:0] address);
+    return address inside {REG_STEPS, REG_SCALE_LOG2E, REG_SCALE, REG_STATUS_HOPS, REG_STATUS_CLEAR};
+  endfunction
+
+  always @(posedge clk) begin
+    logic event_now;
+    logic [4:0] clear;
+    event_now = ev_error || (wr_valid && !known_address(wr_addr));
+    clear = (wr_valid && wr_addr == REG_STATUS_CLEAR) ? wr_data[4:0] : 5'd0;
+    if (started) begin
+      checks++;
+      if (status_word !== model_word()) begin
+        errors++;
+        if (errors <= 10) begin
+          $display("FAIL at %0.1f ns: status word %08h, expected %08h", $realtime, status_word, model_word());
+        end
+      end
+    end
+    if (!rst_n) begin
+      model_count <= 0;
+      model_error <= 1'b0;
+      model_aborted <= 1'b0;
+      model_padded <= 1'b0;
+      model_discarded <= 1'b0;
+    end else begin
+      if (clear[STATUS_ERROR]) begin
+        model_count <= event_now ? 1 : 0;
+      end else if (event_now && model_count < COUNT_MAX) begin
+        model_count <= model_count + 1;
+      end
+      model_error <= (model_error && !clear[STATUS_ERROR]) || event_now;
+      model_aborted <= (model_aborted && !clear[STATUS_ABORTED]) || ev_aborted;
+      model_padded <= (model_padded && !clear[STATUS_PADDED]) || ev_padded;
+      model_discarded <= (model_discarded && !clear[STATUS_DISCARDED]) || ev_discarded;
+    end
+  end
+
+  function automatic logic [31:0] model_word();
+    return {16'(model_count), steps_done, 3'd0, model_discarded, model_padded, model_aborted, model_error, running};
+  endfunction
+
+  // STIMULUS
+  task automatic idle_inputs();
+    wr_valid = 1'b0;
+    ev_error = 1'b0;
+    ev_aborted = 1'b0;
+    ev_padded = 1'b0;
+    ev_discarded = 1'b0;
+  endtask
+
+  task automatic cycle();
+    @(negedge clk);
+    idle_inputs();
+  endtask
+
+  task automatic write(input logic [7:0] address, input logic [31:0] data);
+    wr_valid = 1'b1;
+    wr_addr = address;
+    wr_data = data;
+  endtask
+
+  // Directed checks name the count outright, apart from the reference.
+  task automatic expect_count(input int count, input logic error, input string what);
+    @(negedge clk);
+    checks++;
+    if (status_word[31:16] !== 16'(count) || status_word[STATUS_ERROR] !== error) begin
+      errors++;
+      $display("FAIL %s: count %0d error %b, expected count %0d error %b", what, status_word[31:16], status_word[STATUS_ERROR],
+               count, error);
+    end
+    idle_inputs();
+  endtask
+
+  task automatic events(input int count);
+    repeat (count) begin
+      ev_error = 1'b1;
+      @(negedge clk);
+    end
+    idle_inputs();
+  endtask
+
+  task automatic reset_cycles(input int count);
+    rst_n = 1'b0;
+    repeat (count) @(negedge clk);
+    idle_inputs();
+    rst_n = 1'b1;
+  endtask
+
+  initial begin
+    idle_inputs();
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    started = 1'b1;
+    expect_count(0, 1'b0, "after reset");
+
+    // One count a cycle, however many events
+    ev_error = 1'b1;
+    expect_count(1, 1'b1, "one event");
+    write(8'h06, 32'h0);
+    expect_count(2, 1'b1, "write to an unknown address");
+    ev_error = 1'b1;
+    write(8'h00, 32'h0);
+    expect_count(3, 1'b1, "event and unknown address in one cycle");
+    events(5);
+    expect_count(8, 1'b1, "five events in a row");
+
+    // Clears
+    write(REG_STATUS_CLEAR, 32'h1D);
+    expect_count(8, 1'b1, "clear without bit 1");
+    write(REG_STATUS_CLEAR, 32'h02);
+    expect_count(0, 1'b0, "clear");
+    events(3);
+    write(REG_STATUS_CLEAR, 32'h02);
+    ev_error = 1'b1;
+    expect_count(1, 1'b1, "clear and event in one cycle");
+    write(REG_STATUS_CLEAR, 32'h1E);
+    ev_error = 1'b1;
+    expect_count(1, 1'b1, "clear of every sticky bit and event in one cycle");
+    write(REG_STATUS_CLEAR, 32'h02);
+    expect_count(0, 1'b0, "clear after the collision");
+
+    // Saturation
+    events(COUNT_MAX - 1);
+    expect_count(COUNT_MAX - 1, 1'b1, "one below saturation");
+    events(1);
+    expect_count(COUNT_MAX, 1'b1, "saturation");
+    events(3);
+    write(8'h07, 32'h0);
+    expect_count(COUNT_MAX, 1'b1, "events at saturation");
+    write(REG_STATUS_CLEAR, 32'h02);
+    ev_error = 1'b1;
+    expect_count(1, 1'b1, "clear and event in one cycle at saturation");
+    events(COUNT_MAX + 2);
+    expect_count(COUNT_MAX, 1'b1, "saturation again");
+    write(REG_STATUS_CLEAR, 32'h02);
+    expect_count(0, 1'b0, "clear from saturation");
+
+    // Reset
+    events(7);
+    reset_cycles(1);
+    expect_count(0, 1'b0, "reset");
+    events(2);
+    ev_error = 1'b1;
+    reset_cycles(2);
+    expect_count(0, 1'b0, "reset with an event");
+    events(COUNT_MAX + 1);
+    reset_cycles(1);
+    expect_count(0, 1'b0, "reset from saturation");
+
+    // Random inputs against the reference, with the count started near saturation
+    events(COUNT_MAX - 50);
+    for (int i = 0; i < RANDOM_CYCLES; i++) begin
+      @(negedge clk);
+      rst_n = $urandom_range(999, 0) != 0;
+      ev_error = $urandom_range(3, 0) == 0;
+      ev_aborted = $urandom_range(7, 0) == 0;
+      ev_padded = $urandom_range(7, 0) == 0;
+      ev_discarded = $urandom_range(7, 0) == 0;
+      running = 1'($urandom_range(1, 0));
+      steps_done = 8'($urandom);
+      wr_valid = $urandom_range(3, 0) == 0;
+      wr_addr = ($urandom_range(1, 0) == 0) ? REG_STATUS_CLEAR : 8'($urandom_range(7, 0));
+      wr_data = 32'($urandom);
+      if (i % 4000 == 2000) begin
+        rst_n = 1'b1;
+        wr_valid = 1'b0;
+        ev_error = 1'b1;
+        repeat (COUNT_MAX) @(negedge clk);
+      end
+    end
+    idle_inputs();
+    rst_n = 1'b1;
+    repeat (2) @(negedge clk);
+
+    if (errors == 0) begin
+      $display("cfg_tb: %0d checks", checks);
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL cfg_tb: %0d of %0d checks failed", errors, checks);
+      $fatal(1);
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tests/unit/unit_run.sh b/tests/unit/unit_run.sh
index a28498a..3e99e8a 100755
--- a/tests/unit/unit_run.sh
+++ b/tests/unit/unit_run.sh
@@ -1,5 +1,5 @@
 #!/bin/bash
-# Builds and runs the tile, sequencer and memory BIST benches, the synchronizer jitter runs and the link runs with Verilator, on rtl/ or on the RTL folder given as the argument.
+# Builds and runs the tile, sequencer, memory BIST and status word benches, the synchronizer jitter runs and the link runs with Verilator, on rtl/ or on the RTL folder given as the argument.
 set -u
 rtl=$(readlink -f "${1:-$(dirname "$0")/../../rtl}")
 cd "$(dirname "$0")/../.."
@@ -48,6 +48,7 @@ done
 build sequencer_tb $out tb/cells/ICGx1_ASAP7_75t_R.sv $rtl/abe_pkg.sv $rtl/abe_clock_gate.sv $rtl/abe_sequencer.sv
 build mbist_tb $out tb/cells/ICGx1_ASAP7_75t_R.sv $rtl/abe_clock_gate.sv $rtl/macros/*.sv $rtl/abe_sram_64x256.sv \
   $rtl/abe_sram_128x64.sv $rtl/abe_sram_256x256.sv $rtl/abe_mbist.sv
+build cfg_tb $out tb/cells/ICGx1_ASAP7_75t_R.sv $rtl/abe_pkg.sv $rtl/abe_clock_gate.sv $rtl/abe_cfg.sv
 
 # TILE RUNS
 # Every third seed takes the special operands. The vectors differ in size and
@@ -100,6 +101,15 @@ for fault in none stuck late; do
   check $? "mbist_tb fault $fault"
 done
 
+# STATUS WORD RUNS
+# Each run takes the error count to saturation eight times, with random inputs against the reference after the directed part.
+for seed in 1 2 3; do
+  $out/cfg_tb/cfg_tb +verilator+seed+$seed > $out/run.log 2>&1
+  status=$?
+  grep -q "BENCH PASS" $out/run.log && [ $status = 0 ]
+  check $? "cfg_tb seed $seed"
+done
+
 # CHECK SEEN TO FIRE
 # One expected partial sum is changed, and the tile bench must fail on it.
 bad=$out/lanes4/vectors_bad
