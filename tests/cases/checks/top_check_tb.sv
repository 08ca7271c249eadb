// Reset and memory BIST checks of abe_top at its ports, on the RTL or a netlist.
module top_check_tb;

  import abe_pkg::*;

  localparam real CORE_HALF_PERIOD = 0.588;
  localparam real FAB_HALF_PERIOD = 0.5;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;     // reset synchronizer and first registers
  localparam int WATCH_CYCLES = 500;
  localparam int BIST_MIN_CYCLES = 2560;
  localparam int BIST_MAX_CYCLES = 2816;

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

  int unknowns = 0;
  int cycles = 0;
  bit watching = 1'b0;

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

  // CONTROL OUTPUTS
  // Sampled on the falling edge of each clock, so that a value is judged after it settles.
  always @(negedge fab_clk) begin
    if (watching && $isunknown({link_in_ready, link_out_valid})) begin
      if (unknowns < 5) begin
        $display("CHECK unknown at %0t: link_in_ready %b link_out_valid %b", $realtime, link_in_ready, link_out_valid);
      end
      unknowns++;
    end
  end

  always @(negedge core_clk) begin
    if (watching && $isunknown({mbist_done, mbist_fail})) begin
      if (unknowns < 5) begin
        $display("CHECK unknown at %0t: mbist_done %b mbist_fail %b", $realtime, mbist_done, mbist_fail);
      end
      unknowns++;
    end
  end

  // RESET
  task automatic reset_both();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    watching = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
    @(posedge fab_clk);
    fab_rst_n = 1'b1;
    @(posedge core_clk);
    core_rst_n = 1'b1;
  endtask

  initial begin
    string check;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("check=%s", check)) begin
      check = "reset";
    end
    reset_both();

    if (check == "reset") begin
      repeat (WATCH_CYCLES) @(posedge core_clk);
      if (unknowns == 0) begin
        $display("CHECK PASS reset: no unknown control output over %0d core cycles in and after reset", RESET_CYCLES + WATCH_CYCLES);
      end else begin
        $display("CHECK FAIL reset: %0d unknown samples of the control outputs", unknowns);
      end
    end else begin
      mbist_en = 1'b1;
      while (mbist_done !== 1'b1 && cycles <= BIST_MAX_CYCLES) begin
        @(posedge core_clk);
        cycles++;
      end
      repeat (4) @(posedge core_clk);
      if (mbist_done !== 1'b1) begin
        $display("CHECK FAIL mbist: no mbist_done after %0d core cycles", cycles);
      end else if (mbist_fail !== 1'b0) begin
        $display("CHECK FAIL mbist: mbist_fail is %b, done after %0d core cycles", mbist_fail, cycles);
      end else if (cycles < BIST_MIN_CYCLES) begin
        $display("CHECK FAIL mbist: done after %0d core cycles, fewer than a full March C- needs (%0d)", cycles, BIST_MIN_CYCLES);
      end else if (unknowns != 0) begin
        $display("CHECK FAIL mbist: %0d unknown samples of the control outputs", unknowns);
      end else begin
        $display("CHECK PASS mbist: done after %0d core cycles with mbist_fail low", cycles);
      end
    end
    $finish;
  end

endmodule
