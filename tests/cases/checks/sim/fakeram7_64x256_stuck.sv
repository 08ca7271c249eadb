// Memory model with bit 0 of every read stuck at 0, a bad input for the memory BIST check.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [0:63];

  // A write replaces the word, and the read port returns the old word in the same cycle.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] & ~256'd1;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
