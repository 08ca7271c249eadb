// Random source of the synchronizer's jitter runs: each bit is high on half of the cycles.
module abe_sync_jitter #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  output logic [WIDTH-1:0] late
);

  initial begin
    late = '0;
  end

  always @(posedge clk) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      late[bit_index] <= 1'($urandom_range(1, 0));
    end
  end

endmodule
