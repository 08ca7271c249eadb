--- a/rtl/abe_cfg.sv
+++ b/rtl/abe_cfg.sv
@@ -35,6 +35,9 @@
   logic       scale_log2e_clk;
   logic       scale_clk;
   logic       status_hops_clk;
+  logic        error_event;
+  logic [15:0] error_count;
+  logic        error_count_clk;
 
   // REGISTER WRITES
   always_comb begin
@@ -133,6 +136,29 @@
     end
   end
 
-  assign status_word = {16'd0, steps_done, 3'd0, discarded, padded, aborted, error, running};
+  // ERROR COUNT
+  // One count for each cycle with an error event, saturating. A clear and an
+  // event in one cycle leave a count of one, as they leave the error bit set.
+  assign error_event = ev_error || bad_address;
+
+  abe_clock_gate u_error_count_gate (
+    .clk         (clk),
+    .enable      (!rst_n || error_event || clear_bits[STATUS_ERROR]),
+    .test_enable (scan_en),
+    .gated_clk   (error_count_clk)
+  );
+
+  always_ff @(posedge error_count_clk) begin
+    if (!rst_n) begin
+      error_count <= 16'd0;
+    end else if (clear_bits[STATUS_ERROR]) begin
+      error_count <= {15'd0, error_event};
+    end else begin
+      // The gate opens here only on an event. At its top the count adds 0.
+      error_count <= error_count + 16'(error_count != 16'hFFFF);
+    end
+  end
+
+  assign status_word = {error_count, steps_done, 3'd0, discarded, padded, aborted, error, running};
 
 endmodule
