// Stand-in for abe_top whose mbist_fail register has no reset, a bad input for the reset check.
module abe_top
  import abe_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,
  input  logic                   link_in_valid,
  output logic                   link_in_ready,
  input  logic [63:0]            link_in_data,
  output logic                   link_out_valid,
  input  logic                   link_out_ready,
  output logic [63:0]            link_out_data,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   mbist_en,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

  assign link_in_ready = 1'b0;
  assign link_out_valid = 1'b0;
  assign link_out_data = '0;
  assign scan_out = '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mbist_done <= 1'b0;
    end else begin
      mbist_done <= mbist_en;
    end
    mbist_fail <= mbist_fail | (mbist_en & !test_mode);
  end

endmodule
