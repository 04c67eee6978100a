// Two scan chains of three and four flops, for the scan shift cases

module scan_small (clk, rst_n, data, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input data;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0, a1, a2, b0, b1, b2, b3, b0_n, b0_p;

  SDFHx1_ASAP7_75t_R a_reg0 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L a_reg1 (.CLK(clk), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx2_ASAP7_75t_SL a_reg2 (.CLK(clk), .D(a1), .SE(scan_en), .SI(a1), .QN(a2));
  BUFx2_ASAP7_75t_R a_out (.A(a2), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R b_reg0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  INVx1_ASAP7_75t_R b_inv0 (.A(b0), .Y(b0_n));
  INVx1_ASAP7_75t_R b_inv1 (.A(b0_n), .Y(b0_p));
  SDFHx1_ASAP7_75t_R b_reg1 (.CLK(clk), .D(b0_n), .SE(scan_en), .SI(b0_p), .QN(b1));
  SDFHx1_ASAP7_75t_R b_reg2 (.CLK(clk), .D(b1), .SE(scan_en), .SI(b1), .QN(b2));
  SDFHx1_ASAP7_75t_R b_reg3 (.CLK(clk), .D(b2), .SE(scan_en), .SI(b2), .QN(b3));
  assign scan_out[1] = b3;
endmodule
