// Reset smoke test of abe_top and memory BIST through the top's ports.
module mbist_top_tb;

  import abe_pkg::*;

  localparam real CORE_HALF_PERIOD = 0.588;
  localparam real FAB_HALF_PERIOD = 0.5;

  logic                   core_clk = 1'b0;
  logic                   fab_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   fab_rst_n = 1'b0;
  logic                   link_in_valid = 1'b0;
  logic                   link_in_ready;
  logic [63:0]            link_in_data = '0;
  logic                   link_out_valid;
  logic                   link_out_ready = 1'b1;
  logic [63:0]            link_out_data;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   mbist_en = 1'b0;
  logic                   mbist_done;
  logic                   mbist_fail;

  int errors = 0;

  always #(CORE_HALF_PERIOD) core_clk = !core_clk;
  always #(FAB_HALF_PERIOD) fab_clk = !fab_clk;

  abe_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .link_in_valid  (link_in_valid),
    .link_in_ready  (link_in_ready),
    .link_in_data   (link_in_data),
    .link_out_valid (link_out_valid),
    .link_out_ready (link_out_ready),
    .link_out_data  (link_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // HELPERS
  task automatic check_known(string when);
    if ($isunknown({link_in_ready, link_out_valid, link_out_data, scan_out, mbist_done, mbist_fail})) begin
      $error("%s: unknown output: link_in_ready %b link_out_valid %b mbist_done %b mbist_fail %b",
             when, link_in_ready, link_out_valid, mbist_done, mbist_fail);
      errors++;
    end
  endtask

  task automatic wait_ready(bit level, int limit, string when);
    int cycles;
    cycles = 0;
    while (link_in_ready !== level && cycles < limit) begin
      @(negedge fab_clk);
      cycles++;
    end
    if (link_in_ready !== level) begin
      $error("%s: link_in_ready not %b after %0d fabric cycles", when, level, limit);
      errors++;
    end else begin
      $display("%s: link_in_ready %b after %0d fabric cycles", when, level, cycles);
    end
  endtask

  // Run the BIST and return whether it failed.
  task automatic run_bist(bit expect_fail);
    int cycles;
    @(negedge core_clk);
    mbist_en = 1'b1;
    wait_ready(1'b0, 8, "mbist_en high");
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < 4000) begin
      @(negedge core_clk);
      cycles++;
      if (link_in_ready !== 1'b0 || link_out_valid !== 1'b0) begin
        $error("link active during memory BIST");
        errors++;
      end
    end
    $display("mbist_done after %0d core cycles, mbist_fail %b", cycles, mbist_fail);
    if (mbist_done !== 1'b1) begin
      $error("mbist_done did not rise");
      errors++;
    end
    if (mbist_fail !== expect_fail) begin
      $error("mbist_fail %b, expected %b", mbist_fail, expect_fail);
      errors++;
    end
    mbist_en = 1'b0;
    repeat (4) @(negedge core_clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      $error("BIST result held after mbist_en fell");
      errors++;
    end
    wait_ready(1'b1, 40, "mbist_en low");
  endtask

  // STIMULUS
  string fault = "none";

  initial begin
    void'($value$plusargs("fault=%s", fault));

    // RESET
    // +fault=noreset never asserts the resets, so the unknown-output check must fire.
    if (fault == "noreset") begin
      core_rst_n = 1'b1;
      fab_rst_n = 1'b1;
    end
    repeat (10) @(negedge core_clk);
    if (fault != "noreset" && link_in_ready !== 1'b0) begin
      $error("link_in_ready %b in reset", link_in_ready);
      errors++;
    end
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    check_known("after reset");
    wait_ready(1'b1, 40, "after reset");
    repeat (50) @(negedge core_clk);
    check_known("idle");
    if (link_out_valid !== 1'b0) begin
      $error("link_out_valid high with nothing to send");
      errors++;
    end

    // MEMORY BIST
    if (fault == "stuck") begin
      force dut.u_qdo[3].u_qdo.u_macro.rd_out[17] = 1'b0;
      run_bist(1'b1);
      release dut.u_qdo[3].u_qdo.u_macro.rd_out[17];
    end else begin
      run_bist(1'b0);
    end
    check_known("after BIST");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
