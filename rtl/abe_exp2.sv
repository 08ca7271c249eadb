// Base-2 exponential of an FP32 value by table and linear term, three pipeline stages.
module abe_exp2 (
  input  logic        clk,
  input  logic [31:0] x,
  output logic [31:0] y
);

  // CLASSES
  logic        is_nan;
  logic        is_zero;
  logic        too_large;           // |x| >= 128 or not finite
  logic [23:0] significand;
  logic [7:0]  shift;

  assign is_nan = (x[30:23] == 8'hFF) && (x[22:0] != 23'd0);
  assign is_zero = x[30:23] == 8'h00;
  assign too_large = x[30:23] >= 8'd134;
  assign significand = {1'b1, x[22:0]};
  assign shift = 8'd134 - x[30:23];

  // FIXED POINT
  // A negative x rounds toward minus infinity, so a lost fraction bit adds one to the magnitude.
  logic [23:0] magnitude;
  logic [23:0] lost_mask;
  logic        lost;
  logic [24:0] fixed;

  assign magnitude = (shift >= 8'd24) ? 24'd0 : significand >> shift[4:0];
  assign lost_mask = (shift >= 8'd24) ? 24'hFFFFFF : ~(24'hFFFFFF << shift[4:0]);
  assign lost = (significand & lost_mask) != 24'd0;
  assign fixed = x[31] ? ~{1'b0, magnitude} + {24'd0, !lost} : {1'b0, magnitude};

  // STAGE 1
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;
  logic [24:0] s1_fixed;

  always_ff @(posedge clk) begin
    s1_nan <= is_nan;
    s1_inf <= too_large && !x[31] && !is_nan;
    s1_zero <= too_large && x[31] && !is_nan;
    s1_fixed <= is_zero ? 25'd0 : fixed;
  end

  // TABLE AND LINEAR TERM
  logic [5:0]  index;
  logic [9:0]  remainder;
  logic [23:0] table_value;
  logic [25:0] scaled;
  logic [8:0]  exponent;            // n + 127

  assign index = s1_fixed[15:10];
  assign remainder = s1_fixed[9:0];
  assign scaled = remainder * 16'd45426;
  assign exponent = s1_fixed[24:16] + 9'd127;

  always_comb begin
    case (index)
      6'd0: table_value = 24'h800000;
      6'd1: table_value = 24'h8164D2;
      6'd2: table_value = 24'h82CD87;
      6'd3: table_value = 24'h843A29;
      6'd4: table_value = 24'h85AAC3;
      6'd5: table_value = 24'h871F62;
      6'd6: table_value = 24'h88980F;
      6'd7: table_value = 24'h8A14D5;
      6'd8: table_value = 24'h8B95C2;
      6'd9: table_value = 24'h8D1ADF;
      6'd10: table_value = 24'h8EA43A;
      6'd11: table_value = 24'h9031DC;
      6'd12: table_value = 24'h91C3D3;
      6'd13: table_value = 24'h935A2B;
      6'd14: table_value = 24'h94F4F0;
      6'd15: table_value = 24'h96942D;
      6'd16: table_value = 24'h9837F0;
      6'd17: table_value = 24'h99E046;
      6'd18: table_value = 24'h9B8D3A;
      6'd19: table_value = 24'h9D3EDA;
      6'd20: table_value = 24'h9EF532;
      6'd21: table_value = 24'hA0B051;
      6'd22: table_value = 24'hA27043;
      6'd23: table_value = 24'hA43516;
      6'd24: table_value = 24'hA5FED7;
      6'd25: table_value = 24'hA7CD94;
      6'd26: table_value = 24'hA9A15B;
      6'd27: table_value = 24'hAB7A3A;
      6'd28: table_value = 24'hAD583F;
      6'd29: table_value = 24'hAF3B79;
      6'd30: table_value = 24'hB123F6;
      6'd31: table_value = 24'hB311C4;
      6'd32: table_value = 24'hB504F3;
      6'd33: table_value = 24'hB6FD92;
      6'd34: table_value = 24'hB8FBAF;
      6'd35: table_value = 24'hBAFF5B;
      6'd36: table_value = 24'hBD08A4;
      6'd37: table_value = 24'hBF179A;
      6'd38: table_value = 24'hC12C4D;
      6'd39: table_value = 24'hC346CD;
      6'd40: table_value = 24'hC5672A;
      6'd41: table_value = 24'hC78D75;
      6'd42: table_value = 24'hC9B9BE;
      6'd43: table_value = 24'hCBEC15;
      6'd44: table_value = 24'hCE248C;
      6'd45: table_value = 24'hD06334;
      6'd46: table_value = 24'hD2A81E;
      6'd47: table_value = 24'hD4F35B;
      6'd48: table_value = 24'hD744FD;
      6'd49: table_value = 24'hD99D16;
      6'd50: table_value = 24'hDBFBB8;
      6'd51: table_value = 24'hDE60F5;
      6'd52: table_value = 24'hE0CCDF;
      6'd53: table_value = 24'hE33F89;
      6'd54: table_value = 24'hE5B907;
      6'd55: table_value = 24'hE8396A;
      6'd56: table_value = 24'hEAC0C7;
      6'd57: table_value = 24'hED4F30;
      6'd58: table_value = 24'hEFE4BA;
      6'd59: table_value = 24'hF28177;
      6'd60: table_value = 24'hF5257D;
      6'd61: table_value = 24'hF7D0DF;
      6'd62: table_value = 24'hFA83B3;
      6'd63: table_value = 24'hFD3E0C;
      default: table_value = 24'h800000;
    endcase
  end

  // STAGE 2
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;
  logic [7:0]  s2_exponent;
  logic [23:0] s2_table;
  logic [9:0]  s2_linear;

  always_ff @(posedge clk) begin
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero || exponent[8] || (exponent == 9'd0);
    s2_exponent <= exponent[7:0];
    s2_table <= table_value;
    s2_linear <= scaled[25:16];
  end

  // STAGE 3: SIGNIFICAND
  logic [40:0] product;

  assign product = {s2_table, 16'd0} + s2_table * s2_linear;

  always_ff @(posedge clk) begin
    if (s2_nan) begin
      y <= 32'h7FC00000;
    end else if (s2_inf) begin
      y <= 32'h7F800000;
    end else if (s2_zero) begin
      y <= 32'd0;
    end else begin
      y <= {1'b0, s2_exponent, product[38:16]};
    end
  end

endmodule
