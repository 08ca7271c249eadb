module abe_top(clk, a, y);
  input clk;
  input a;
  output y;
  wire t0, t1, b, c, d, e;
  abe_tile u_tile0 (.clk(clk), .a(a), .y(t0));
  abe_tile u_tile1 (.clk(clk), .a(t0), .y(t1));
  BUFx2_ASAP7_75t_SL u_buf0 (.A(t1), .Y(b));
  BUFx2_ASAP7_75t_R u_buf1 (.A(b), .Y(c));
  BUFx2_ASAP7_75t_R u_buf2 (.A(c), .Y(d));
  BUFx2_ASAP7_75t_L u_buf3 (.A(d), .Y(e));
  BUFx2_ASAP7_75t_R u_buf4 (.A(e), .Y(y));
  fakeram7_64x256 u_mem ();
endmodule
