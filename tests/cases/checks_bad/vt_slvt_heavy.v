// SLVT share of 30%, over the limit of 28%

module vt_slvt_heavy (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8, q;

  TAPCELL_ASAP7_75t_R tap0 ();
  TAPCELL_ASAP7_75t_R tap1 ();
  INVx1_ASAP7_75t_R u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u2 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_R u3 (.A(n1), .B(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_L u4 (.A(n1), .B(n3), .Y(n4));
  AND2x2_ASAP7_75t_L u5 (.A(n3), .B(n4), .Y(n5));
  OR2x2_ASAP7_75t_R u6 (.A(n4), .B(n5), .Y(n6));
  XOR2xp5_ASAP7_75t_SL u7 (.A(n5), .B(n6), .Y(n7));
  BUFx2_ASAP7_75t_SL u8 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_R u9 (.CLK(clk), .D(n8), .QN(q));
  INVx2_ASAP7_75t_SL u10 (.A(q), .Y(y));
endmodule
