// FP32 to BF16 conversion, round to nearest even, canonical NaN.
module abe_bf16_round (
  input  logic [31:0] x,
  output logic [15:0] y
);

  logic is_nan;
  logic round_up;

  assign is_nan = (x[30:23] == 8'hFF) && (x[22:0] != 23'd0);

  // A large finite value carries into the exponent and becomes an infinity.
  assign round_up = x[15] && ((x[14:0] != 15'd0) || x[16]);

  assign y = is_nan ? 16'h7FC0 : x[31:16] + {15'd0, round_up};

endmodule
