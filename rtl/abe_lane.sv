// One tile lane: a BF16 multiplier feeding a pipelined FP32 adder.
module abe_lane #(
  parameter int ADD_STAGES = 3
) (
  input  logic        clk,
  input  logic [15:0] mul_a,
  input  logic [15:0] mul_b,
  input  logic [31:0] accumulator,
  output logic [31:0] product,
  output logic [31:0] sum
);

  // OPERAND REGISTERS
  logic [15:0] operand_a;
  logic [15:0] operand_b;
  logic [31:0] operand_accumulator;

  always_ff @(posedge clk) begin
    operand_a <= mul_a;
    operand_b <= mul_b;
    operand_accumulator <= accumulator;
  end

  // MULTIPLY
  logic [31:0] product_next;

  abe_bf16_mul u_mul (
    .a (operand_a),
    .b (operand_b),
    .y (product_next)
  );

  // PRODUCT REGISTERS
  // The low eight bits of an exact BF16 product are always zero and are not
  // stored.
  logic [23:0] product_high;
  logic [7:0]  unused_product_low;
  logic [31:0] addend;

  assign unused_product_low = product_next[7:0];

  always_ff @(posedge clk) begin
    product_high <= product_next[31:8];
    addend <= operand_accumulator;
  end

  assign product = {product_high, 8'd0};

  // ACCUMULATE
  abe_fp32_add #(.STAGES (ADD_STAGES)) u_add (
    .clk (clk),
    .a   (addend),
    .b   (product),
    .y   (sum)
  );

endmodule
