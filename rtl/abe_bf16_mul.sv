// BF16 multiplier with an exact FP32 product, denormals as zero and flush to zero.
module abe_bf16_mul (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] y
);

  // CLASSIFY
  logic a_zero;
  logic b_zero;
  logic a_max_exp;
  logic b_max_exp;
  logic any_nan;
  logic sign;

  assign a_zero = a[14:7] == 8'd0;
  assign b_zero = b[14:7] == 8'd0;
  assign a_max_exp = a[14:7] == 8'hFF;
  assign b_max_exp = b[14:7] == 8'hFF;
  assign sign = a[15] ^ b[15];
  assign any_nan = (a_max_exp && (a[6:0] != 7'd0)) || (b_max_exp && (b[6:0] != 7'd0))
                   || (a_max_exp && b_zero) || (b_max_exp && a_zero);

  // SIGNIFICAND PRODUCT
  logic [15:0] product;
  logic [22:0] fraction;

  assign product = {1'b1, a[6:0]} * {1'b1, b[6:0]};
  assign fraction = product[15] ? {product[14:0], 8'd0} : {product[13:0], 9'd0};

  // EXPONENT
  logic [9:0] exponent;

  assign exponent = {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd127 + {9'd0, product[15]};

  // PACK
  always_comb begin
    if (any_nan) begin
      y = abe_pkg::FP32_QNAN;
    end else if (a_max_exp || b_max_exp) begin
      y = {sign, 8'hFF, 23'd0};
    end else if (a_zero || b_zero || $signed(exponent) <= 0) begin
      y = {sign, 31'd0};
    end else if ($signed(exponent) >= 255) begin
      y = {sign, 8'hFF, 23'd0};
    end else begin
      y = {sign, exponent[7:0], fraction};
    end
  end

endmodule
