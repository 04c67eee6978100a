// Top over two scan_small partitions, with chains of its own on clk and tck, for the scan shift cases

module scan_small_top (clk, tck, rst_n, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input tck;
  input rst_n;
  input scan_en;
  input scan_mode;
  input [5:0] scan_in;
  output [5:0] scan_out;
  wire t0, t1, j0, j1, j2, scan_mode_n;
  wire [1:0] part0_out;
  wire [1:0] part1_out;

  SDFHx1_ASAP7_75t_R top_reg0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(t0));
  SDFHx1_ASAP7_75t_SL top_reg1 (.CLK(clk), .D(t0), .SE(scan_en), .SI(t0), .QN(t1));
  assign scan_out[0] = t1;

  SDFHx1_ASAP7_75t_R tap_reg0 (.CLK(tck), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(j0));
  SDFHx1_ASAP7_75t_R tap_reg1 (.CLK(tck), .D(j0), .SE(scan_en), .SI(j0), .QN(j1));
  SDFLx1_ASAP7_75t_R tap_tdo (.CLK(tck), .D(j1), .SE(scan_en), .SI(j1), .QN(j2));
  BUFx2_ASAP7_75t_R tap_out (.A(j2), .Y(scan_out[1]));

  scan_small u_part0 (.clk(clk), .rst_n(rst_n), .data(rst_n), .scan_en(scan_en), .scan_mode(scan_mode),
                      .scan_in({scan_in[3], scan_in[2]}), .scan_out(part0_out));
  scan_small u_part1 (.clk(clk), .rst_n(rst_n), .data(rst_n), .scan_en(scan_en), .scan_mode(scan_mode),
                      .scan_in({scan_in[5], scan_in[4]}), .scan_out(part1_out));

  INVx1_ASAP7_75t_R clamp_enable (.A(scan_mode), .Y(scan_mode_n));
  OR2x2_ASAP7_75t_R clamp0 (.A(part0_out[0]), .B(1'b0), .Y(scan_out[2]));
  OR2x2_ASAP7_75t_R clamp1 (.A(part0_out[1]), .B(1'b0), .Y(scan_out[3]));
  OR2x2_ASAP7_75t_R clamp2 (.A(part1_out[0]), .B(1'b0), .Y(scan_out[4]));
  OR2x2_ASAP7_75t_R clamp3 (.A(part1_out[1]), .B(1'b0), .Y(scan_out[5]));
endmodule
