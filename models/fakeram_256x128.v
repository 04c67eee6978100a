// Behavioural model of fakeram_256x128

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              ce_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk
);

  reg [127:0] mem [0:255];

  // Write the word as given
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  // Read, and hold the output until the next read
  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
