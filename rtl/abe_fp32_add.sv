// FP32 adder with denormals as zero, flush to zero and nearest-even rounding.
module abe_fp32_add #(
  parameter int STAGES = 2
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // CLASSIFY
  logic       a_zero;
  logic       b_zero;
  logic       a_max_exp;
  logic       b_max_exp;
  logic       a_nan;
  logic       b_nan;
  logic       any_nan;
  logic       any_inf;
  logic       inf_sign;
  logic       zero_sign;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_max_exp = a[30:23] == 8'hFF;
  assign b_max_exp = b[30:23] == 8'hFF;
  assign a_nan = a_max_exp && (a[22:0] != 23'd0);
  assign b_nan = b_max_exp && (b[22:0] != 23'd0);
  assign any_inf = a_max_exp || b_max_exp;
  assign any_nan = a_nan || b_nan || (a_max_exp && b_max_exp && (a[31] != b[31]));
  assign inf_sign = a_max_exp ? a[31] : b[31];
  assign zero_sign = a[31] && b[31];

  // ORDER BY MAGNITUDE
  logic        a_larger;
  logic        big_sign;
  logic [7:0]  big_exp;
  logic [23:0] big_mant;
  logic [7:0]  small_exp;
  logic [23:0] small_mant;
  logic        subtract;

  assign a_larger = a[30:0] >= b[30:0];
  assign big_sign = a_larger ? a[31] : b[31];
  assign big_exp = a_larger ? a[30:23] : b[30:23];
  assign small_exp = a_larger ? b[30:23] : a[30:23];
  assign big_mant = a_larger ? {!a_zero, a[22:0] & {23{!a_zero}}} : {!b_zero, b[22:0] & {23{!b_zero}}};
  assign small_mant = a_larger ? {!b_zero, b[22:0] & {23{!b_zero}}} : {!a_zero, a[22:0] & {23{!a_zero}}};
  assign subtract = a[31] != b[31];

  // ALIGN
  // Shifts of 31 or more leave only the sticky bit, so the amount is capped
  // at 31 to keep a five-level shifter.
  logic [7:0]  exp_diff;
  logic [4:0]  shift;
  logic [49:0] shifted;
  logic [26:0] small_aligned;

  assign exp_diff = big_exp - small_exp;
  assign shift = (exp_diff > 8'd31) ? 5'd31 : exp_diff[4:0];
  assign shifted = {small_mant, 26'd0} >> shift;
  assign small_aligned = {shifted[49:24], |shifted[23:0]};

  // FIRST BOUNDARY
  localparam int FIRST_WIDTH = 1 + 1 + 1 + 1 + 1 + 1 + 8 + 24 + 27;

  logic [FIRST_WIDTH-1:0] first_in;
  logic [FIRST_WIDTH-1:0] first_out;

  assign first_in = {any_nan, any_inf, inf_sign, zero_sign, big_sign, subtract, big_exp, big_mant, small_aligned};

  if (STAGES >= 3) begin : g_first_reg
    always_ff @(posedge clk) begin
      first_out <= first_in;
    end
  end else begin : g_first_wire
    assign first_out = first_in;
  end

  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zero_sign;
  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exp;
  logic [23:0] s1_big;
  logic [26:0] s1_small;

  assign {s1_nan, s1_inf, s1_inf_sign, s1_zero_sign, s1_sign, s1_subtract, s1_exp, s1_big, s1_small} = first_out;

  // ADD
  logic [27:0] sum;

  assign sum = s1_subtract ? {1'b0, s1_big, 3'b000} - {1'b0, s1_small} : {1'b0, s1_big, 3'b000} + {1'b0, s1_small};

  // SECOND BOUNDARY
  localparam int SECOND_WIDTH = 1 + 1 + 1 + 1 + 1 + 8 + 28;

  logic [SECOND_WIDTH-1:0] second_in;
  logic [SECOND_WIDTH-1:0] second_out;

  assign second_in = {s1_nan, s1_inf, s1_inf_sign, s1_zero_sign, s1_sign, s1_exp, sum};

  if (STAGES >= 2) begin : g_second_reg
    always_ff @(posedge clk) begin
      second_out <= second_in;
    end
  end else begin : g_second_wire
    assign second_out = second_in;
  end

  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_zero_sign;
  logic        s2_sign;
  logic [7:0]  s2_exp;
  logic [27:0] s2_sum;

  assign {s2_nan, s2_inf, s2_inf_sign, s2_zero_sign, s2_sign, s2_exp, s2_sum} = second_out;

  // NORMALIZE
  logic [4:0]  lead_zeros;
  logic [25:0] normalized;
  logic [22:0] kept;
  logic        guard;
  logic        sticky;
  logic [9:0]  norm_exp;
  logic        sum_zero;

  always_comb begin
    lead_zeros = 5'd27;
    for (int i = 0; i <= 26; i++) begin
      if (s2_sum[i]) begin
        lead_zeros = 5'(26 - i);
      end
    end
  end

  assign normalized = 26'(s2_sum[26:0] << lead_zeros);
  assign sum_zero = s2_sum == 28'd0;
  assign kept = s2_sum[27] ? s2_sum[26:4] : normalized[25:3];
  assign guard = s2_sum[27] ? s2_sum[3] : normalized[2];
  assign sticky = s2_sum[27] ? |s2_sum[2:0] : |normalized[1:0];
  assign norm_exp = s2_sum[27] ? {2'b00, s2_exp} + 10'd1 : {2'b00, s2_exp} - {5'd0, lead_zeros};

  // ROUND
  // The hidden bit is left out, so a carry out of the fraction is the
  // significand overflow that moves the exponent up by one.
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  result_exp;

  assign round_up = guard && (sticky || kept[0]);
  assign rounded = {1'b0, kept} + {23'd0, round_up};
  assign result_exp = norm_exp + {9'd0, rounded[23]};

  // PACK
  logic [31:0] result;

  always_comb begin
    if (s2_nan) begin
      result = abe_pkg::FP32_QNAN;
    end else if (s2_inf) begin
      result = {s2_inf_sign, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      result = {s2_zero_sign, 31'd0};
    end else if ($signed(result_exp) <= 0) begin
      result = {s2_sign, 31'd0};
    end else if ($signed(result_exp) >= 255) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else begin
      result = {s2_sign, result_exp[7:0], rounded[22:0]};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
