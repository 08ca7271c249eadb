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

  // LINK
  // A word is offered at a falling edge of fab_clk and held until a rising edge takes it.
  localparam logic [63:0] STATUS_REQUEST = {PKT_READ_REQUEST, 8'd0, 12'd0, 8'd0, READ_STATUS, 28'd0};
  localparam logic [63:0] STATUS_REPLY = {PKT_STATUS, 8'd0, LEN_STATUS, 8'd0, 32'd0};

  logic [63:0] down_words[$];
  int          words_taken = 0;

  always @(posedge fab_clk) begin
    if (link_out_valid && link_out_ready) begin
      down_words.push_back(link_out_data);
    end
  end

  task automatic offer_word(logic [63:0] word);
    @(negedge fab_clk);
    link_in_valid = 1'b1;
    link_in_data = word;
    while (link_in_ready !== 1'b1) begin
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    link_in_valid = 1'b0;
    words_taken++;
  endtask

  task automatic expect_words(logic [63:0] expected[$], int limit, string when);
    int cycles;
    cycles = 0;
    while (down_words.size() < expected.size() && cycles < limit) begin
      @(negedge fab_clk);
      cycles++;
    end
    if (down_words.size() != expected.size()) begin
      $error("%s: %0d words on link_out within %0d fabric cycles, expected %0d", when, down_words.size(), limit,
             expected.size());
      errors++;
    end
    foreach (expected[i]) begin
      if (i < down_words.size() && down_words[i] !== expected[i]) begin
        $error("%s: word %0d is %h, expected %h", when, i, down_words[i], expected[i]);
        errors++;
      end
    end
    down_words.delete();
  endtask

  // Run the BIST and return whether it failed.
  task automatic run_bist(bit expect_fail);
    int cycles;
    @(negedge core_clk);
    mbist_en = 1'b1;
    wait_ready(1'b0, 8, "mbist_en high");

    // offered through the whole BIST, taken only after it
    fork
      offer_word(STATUS_REQUEST);
    join_none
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
    if (words_taken != 0 || down_words.size() != 0) begin
      $error("link took or sent a word during memory BIST");
      errors++;
    end
    mbist_en = 1'b0;
    repeat (4) @(negedge core_clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      $error("BIST result held after mbist_en fell");
      errors++;
    end
    wait_ready(1'b1, 40, "mbist_en low");

    // link back in function, result still clear
    expect_words('{STATUS_REPLY, 64'd0}, 400, "status after memory BIST");
    if (words_taken != 1) begin
      $error("status request not taken after memory BIST");
      errors++;
    end
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      $error("mbist_done %b mbist_fail %b with the link in function", mbist_done, mbist_fail);
      errors++;
    end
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
