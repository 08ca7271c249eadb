// Q/dO or dQ memory wrapper: 64x256 macro with BIST access, clock gate and test bypass.
module abe_sram_64x256 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_check,
  input  logic         bist_ebit,
  output logic         bist_mismatch
);

  localparam int W = 256;

  logic         macro_clk;
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic [255:0] macro_rdata;
  logic         bist_hit;       // BIST address below the depth
  logic         check_pending;  // checked read in the macro
  logic         check_ebit;

  // BIST MUX
  assign bist_hit = bist_addr[7:6] == 2'b00;
  assign macro_ce = bist_en ? bist_ce & bist_hit : ce;
  assign macro_we = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr[5:0] : addr;
  assign macro_wdata = bist_en ? {W{bist_wbit}} : wdata;

  // CLOCK GATE
  abe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // MACRO
  fakeram7_64x256 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

  // BIST COMPARE
  always_ff @(posedge clk) begin
    check_pending <= bist_en & bist_ce & bist_hit & bist_check & !bist_we;
    check_ebit <= bist_ebit;
    bist_mismatch <= check_pending & (macro_rdata != {W{check_ebit}});
  end

  // TEST BYPASS
  assign rdata = test_mode ? wdata : macro_rdata;

endmodule
