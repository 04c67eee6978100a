// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1;

  // Scan flops have no reset pin, so the pin is sampled like any asynchronous input
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    sync_rst_n <= stage1;
  end

endmodule
