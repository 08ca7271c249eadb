// FP32 multiplier with one rounding, three pipeline stages.
module abe_fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // OPERAND CLASSES
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_sig;
  logic [23:0] b_sig;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_inf = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
  assign a_sig = {1'b1, a[22:0]};
  assign b_sig = {1'b1, b[22:0]};

  // STAGE 1: HALF PRODUCTS
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;
  logic        s1_sign;
  logic [9:0]  s1_exp;           // ea + eb - 127, two's complement
  logic [35:0] s1_low;
  logic [35:0] s1_high;

  always_ff @(posedge clk) begin
    s1_nan <= a_nan || b_nan || (a_zero && b_inf) || (a_inf && b_zero);
    s1_inf <= a_inf || b_inf;
    s1_zero <= a_zero || b_zero;
    s1_sign <= a[31] ^ b[31];
    s1_exp <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    s1_low <= a_sig * b_sig[11:0];
    s1_high <= a_sig * b_sig[23:12];
  end

  // STAGE 2: PRODUCT
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;
  logic        s2_sign;
  logic [9:0]  s2_exp;
  logic [47:0] s2_product;

  always_ff @(posedge clk) begin
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
    s2_sign <= s1_sign;
    s2_exp <= s1_exp;
    s2_product <= {12'd0, s1_low} + {s1_high, 12'd0};
  end

  // STAGE 3: NORMALIZE AND ROUND
  logic        top_bit;
  logic [23:0] kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  biased;

  assign top_bit = s2_product[47];
  assign kept = top_bit ? s2_product[47:24] : s2_product[46:23];
  assign guard = top_bit ? s2_product[23] : s2_product[22];
  assign sticky = top_bit ? (s2_product[22:0] != 23'd0) : (s2_product[21:0] != 22'd0);
  assign round_up = guard && (sticky || kept[0]);
  assign rounded = {1'b0, kept} + {24'd0, round_up};
  assign biased = s2_exp + {9'd0, top_bit} + {9'd0, rounded[24]};

  always_ff @(posedge clk) begin
    if (s2_nan) begin
      y <= 32'h7FC00000;
    end else if (s2_inf) begin
      y <= {s2_sign, 31'h7F800000};
    end else if (s2_zero || biased[9] || (biased == 10'd0)) begin
      y <= {s2_sign, 31'd0};
    end else if (biased >= 10'd255) begin
      y <= {s2_sign, 31'h7F800000};
    end else begin
      y <= {s2_sign, biased[7:0], rounded[22:0]};
    end
  end

endmodule
