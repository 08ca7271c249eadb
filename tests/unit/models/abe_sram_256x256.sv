// Block memory wrapper for the link benches: the memory alone, without BIST, clock gate or macro.
module abe_sram_256x256 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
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
  logic [255:0] memory [256];
  logic [255:0] read_word;
  always_ff @(posedge clk) begin
    if (ce) begin
      read_word <= memory[addr];
      if (we) memory[addr] <= wdata;
    end
  end
  assign rdata = test_mode ? wdata : read_word;
  assign bist_mismatch = 1'b0;
  wire unused = &{scan_en, bist_en, bist_ce, bist_we, bist_addr, bist_wbit, bist_check, bist_ebit};
endmodule
