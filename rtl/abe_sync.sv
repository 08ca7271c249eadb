// Two-flop synchronizer for single bits and Gray-coded pointers.
module abe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;  // first stage, may go metastable

  // Power-up value for simulation only: a reset synchronizer then reads as
  // in reset from time zero, so nothing downstream is judged on a random
  // state before the reset port has reached it. Synthesis drops it.
  initial begin
    meta = '0;
    q = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= '0;
      q <= '0;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
