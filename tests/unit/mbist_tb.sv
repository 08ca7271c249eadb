// Unit bench of the memory BIST controller with all 20 memory wrappers.
module mbist_tb;

  localparam real HALF_PERIOD = 0.588;
  localparam int MARCH_OPS = 10 * 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;
  logic bist_en;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_wbit;
  logic bist_check;
  logic bist_ebit;
  logic [19:0] bist_mismatch;

  int errors = 0;

  always #(HALF_PERIOD) clk = !clk;

  // UNITS UNDER TEST
  abe_mbist u_mbist (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .mbist_en (mbist_en), .mbist_done (mbist_done), .mbist_fail (mbist_fail),
    .bist_en (bist_en), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_check (bist_check), .bist_ebit (bist_ebit),
    .bist_mismatch (bist_mismatch)
  );

  logic [7:0][255:0] qdo_rdata;
  logic [7:0][255:0] dq_rdata;
  logic [2:0][255:0] block_rdata;
  logic [63:0]       ld_rdata;

  for (genvar t = 0; t < 8; t++) begin : g_tile
    abe_sram_64x256 u_qdo (
      .clk (clk), .test_mode (1'b0), .scan_en (1'b0), .ce (1'b0), .we (1'b0), .addr (6'd0), .wdata ('0),
      .rdata (qdo_rdata[t]),
      .bist_en (bist_en), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
      .bist_wbit (bist_wbit), .bist_check (bist_check), .bist_ebit (bist_ebit),
      .bist_mismatch (bist_mismatch[t])
    );
    abe_sram_64x256 u_dq (
      .clk (clk), .test_mode (1'b0), .scan_en (1'b0), .ce (1'b0), .we (1'b0), .addr (6'd0), .wdata ('0),
      .rdata (dq_rdata[t]),
      .bist_en (bist_en), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
      .bist_wbit (bist_wbit), .bist_check (bist_check), .bist_ebit (bist_ebit),
      .bist_mismatch (bist_mismatch[8 + t])
    );
  end

  abe_sram_128x64 u_ld (
    .clk (clk), .test_mode (1'b0), .scan_en (1'b0), .ce (1'b0), .we (1'b0), .addr (7'd0), .wdata ('0),
    .rdata (ld_rdata),
    .bist_en (bist_en), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wbit (bist_wbit), .bist_check (bist_check), .bist_ebit (bist_ebit),
    .bist_mismatch (bist_mismatch[16])
  );

  for (genvar b = 0; b < 3; b++) begin : g_block
    abe_sram_256x256 u_block (
      .clk (clk), .test_mode (1'b0), .scan_en (1'b0), .ce (1'b0), .we (1'b0), .addr (8'd0), .wdata ('0),
      .rdata (block_rdata[b]),
      .bist_en (bist_en), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
      .bist_wbit (bist_wbit), .bist_check (bist_check), .bist_ebit (bist_ebit),
      .bist_mismatch (bist_mismatch[17 + b])
    );
  end

  // EXPECTED MARCH C-
  // Each entry is {write, data bit, address}, in issue order.
  logic [9:0] expected_ops [0:MARCH_OPS-1];
  int         op_count;

  initial begin
    int n;
    n = 0;
    for (int a = 0; a < 256; a++) expected_ops[n++] = {1'b1, 1'b0, a[7:0]};
    for (int a = 0; a < 256; a++) begin
      expected_ops[n++] = {1'b0, 1'b0, a[7:0]};
      expected_ops[n++] = {1'b1, 1'b1, a[7:0]};
    end
    for (int a = 0; a < 256; a++) begin
      expected_ops[n++] = {1'b0, 1'b1, a[7:0]};
      expected_ops[n++] = {1'b1, 1'b0, a[7:0]};
    end
    for (int a = 255; a >= 0; a--) begin
      expected_ops[n++] = {1'b0, 1'b0, a[7:0]};
      expected_ops[n++] = {1'b1, 1'b1, a[7:0]};
    end
    for (int a = 255; a >= 0; a--) begin
      expected_ops[n++] = {1'b0, 1'b1, a[7:0]};
      expected_ops[n++] = {1'b1, 1'b0, a[7:0]};
    end
    for (int a = 0; a < 256; a++) expected_ops[n++] = {1'b0, 1'b0, a[7:0]};
  end

  // OPERATION MONITOR
  always @(posedge clk) begin
    if (bist_ce) begin
      if (!bist_en) begin
        $error("bist_ce without bist_en");
        errors++;
      end else if (op_count >= MARCH_OPS) begin
        $error("operation %0d beyond the March C- sequence", op_count);
        errors++;
      end else begin
        logic [9:0] expected;
        expected = expected_ops[op_count];
        if (bist_we !== expected[9] || bist_addr !== expected[7:0] || bist_wbit !== expected[8]
            || bist_check !== !expected[9] || (!expected[9] && bist_ebit !== expected[8])) begin
          $error("operation %0d: we %b addr %0d wbit %b check %b ebit %b, expected %h",
                 op_count, bist_we, bist_addr, bist_wbit, bist_check, bist_ebit, expected);
          errors++;
        end
      end
      op_count <= op_count + 1;
    end else if (bist_check) begin
      $error("bist_check without an access");
      errors++;
    end
  end

  // RESULT STABLE WITH DONE
  logic done_q = 1'b0;
  logic fail_q = 1'b0;

  always @(posedge clk) begin
    if (done_q && mbist_done && mbist_fail !== fail_q) begin
      $error("mbist_fail changed while mbist_done is high");
      errors++;
    end
    done_q <= mbist_done;
    fail_q <= mbist_fail;
  end

  // FAULTS
  // +fault=stuck holds one L/D bit at 1 for the whole run.
  // +fault=late sets one block bit only in the cycle that compares the last read of the run.
  string fault = "none";

  task automatic inject_late_fault();
    wait (u_mbist.state == u_mbist.DRAIN);
    @(posedge clk);
    #0.1;
    force g_block[2].u_block.u_macro.rd_out[200] = 1'b1;
    @(posedge clk);
    #0.1;
    release g_block[2].u_block.u_macro.rd_out[200];
  endtask

  // RUN
  task automatic run_bist(bit expect_fail, int max_cycles);
    int cycles;
    op_count = 0;
    @(negedge clk);
    mbist_en = 1'b1;
    cycles = 0;
    while (!mbist_done && cycles < max_cycles) begin
      @(negedge clk);
      cycles++;
    end
    $display("mbist_done after %0d cycles, mbist_fail %b, %0d operations", cycles, mbist_fail, op_count);
    if (!mbist_done) begin
      $error("mbist_done did not rise within %0d cycles", max_cycles);
      errors++;
    end
    if (op_count != MARCH_OPS) begin
      $error("%0d operations, expected %0d", op_count, MARCH_OPS);
      errors++;
    end
    if (mbist_fail !== expect_fail) begin
      $error("mbist_fail %b, expected %b", mbist_fail, expect_fail);
      errors++;
    end
    repeat (20) @(negedge clk);
    if (!mbist_done || mbist_fail !== expect_fail) begin
      $error("done and fail did not hold while mbist_en is high");
      errors++;
    end
    mbist_en = 1'b0;
    repeat (3) @(negedge clk);
    if (mbist_done || mbist_fail || bist_en) begin
      $error("controller not idle after mbist_en fell: done %b fail %b bist_en %b", mbist_done, mbist_fail, bist_en);
      errors++;
    end
  endtask

  initial begin
    void'($value$plusargs("fault=%s", fault));
    repeat (4) @(negedge clk);
    if (bist_en !== 1'b0 || bist_ce !== 1'b0 || mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      $error("outputs not at reset values in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    if (fault == "stuck") begin
      force u_ld.u_macro.rd_out[5] = 1'b1;
      run_bist(1'b1, 3000);
      release u_ld.u_macro.rd_out[5];
    end else if (fault == "late") begin
      fork
        inject_late_fault();
      join_none
      run_bist(1'b1, 3000);
    end else begin
      run_bist(1'b0, 3000);
    end

    // A second run after mbist_en fell passes on good memories
    run_bist(1'b0, 3000);

    // Reset in mid-run returns the controller to idle
    @(negedge clk);
    op_count = 0;
    mbist_en = 1'b1;
    repeat (700) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    if (bist_en || bist_ce || mbist_done) begin
      $error("BIST outputs active in reset");
      errors++;
    end
    mbist_en = 1'b0;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    run_bist(1'b0, 3000);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
