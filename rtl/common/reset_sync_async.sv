// Reset synchronizer with asynchronous assertion

module reset_sync_async (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1_n;
  logic stage2_qn;

  // Instantiate kit flops with asynchronous set and clear, because no scan flop
  // has either: the pin must be held without a clock edge. Both stages are
  // asserted by the pin and released by two edges after it rises.
  DFFASRHQNx1_ASAP7_75t_R stage1 (
    .CLK(clk),
    .D(1'b0),
    .SETN(async_rst_n),
    .RESETN(1'b1),
    .QN(stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R stage2 (
    .CLK(clk),
    .D(stage1_n),
    .SETN(1'b1),
    .RESETN(async_rst_n),
    .QN(stage2_qn)
  );

  assign sync_rst_n = ~stage2_qn;

endmodule
