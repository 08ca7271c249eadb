module scan_mini(clk, test_mode, scan_en, d, scan_in, scan_out);
  input clk;
  input test_mode;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clk;
  wire f0_q;
  wire f1_q;
  wire g0_q;
  wire g0_qb;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(d), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R f0 (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(f0_q));
  SDFHx1_ASAP7_75t_SL f1 (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(f0_q), .QN(f1_q));
  SDFHx2_ASAP7_75t_L f2 (.CLK(gated_clk), .D(test_mode), .SE(scan_en), .SI(f1_q), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R g0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(g0_q));
  INVx1_ASAP7_75t_SL u_inv (.A(g0_q), .Y(g0_qb));
  SDFHx1_ASAP7_75t_R g1 (.CLK(clk), .D(d), .SE(scan_en), .SI(g0_qb), .QN(scan_out[1]));
endmodule
