module mini_top(core_clk, din, dout);
  input core_clk; input din; output dout;
  wire c0, a, b;
  BUFx4_ASAP7_75t_R root (.A(core_clk), .Y(c0));
  mini_tile \u_tile[0].u_tile (.clk(c0), .d(din), .q(a));
  mini_tile \u_tile[1].u_tile (.clk(c0), .d(a), .q(b));
  DFFHQNx1_ASAP7_75t_R top_reg (.CLK(c0), .D(b), .QN(dout));
endmodule
