module mini_tile(clk, d, q);
  input clk; input d; output q;
  wire n1, n2, ck;
  BUFx2_ASAP7_75t_R cb (.A(clk), .Y(ck));
  DFFHQNx1_ASAP7_75t_R f1 (.CLK(ck), .D(d), .QN(n1));
  INVx1_ASAP7_75t_SL i1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R f2 (.CLK(ck), .D(n2), .QN(q));
endmodule
