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

`ifdef ABE_SYNC_JITTER
  // SIMULATION ONLY: RANDOM RESOLUTION
  // A changed input bit may be taken one destination cycle late, as a first
  // stage that settled on its old value would take it, but never twice in a
  // row. Only the jitter runs set the define, and they supply the source.
  logic [WIDTH-1:0] late;  // random choice of bits to take late
  logic [WIDTH-1:0] held;  // bit taken late in the last cycle

  abe_sync_jitter #(.WIDTH(WIDTH)) u_jitter (
    .clk (clk),
    .late(late)
  );

  initial begin
    held = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= '0;
      q <= '0;
      held <= '0;
    end else begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (d[bit_index] != meta[bit_index] && !held[bit_index] && late[bit_index]) begin
          held[bit_index] <= 1'b1;
        end else begin
          meta[bit_index] <= d[bit_index];
          held[bit_index] <= 1'b0;
        end
      end
      q <= meta;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= '0;
      q <= '0;
    end else begin
      meta <= d;
      q <= meta;
    end
  end
`endif

endmodule
