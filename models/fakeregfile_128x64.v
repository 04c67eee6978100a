// Register file macro, behavioural model

module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  wclk
);

  output reg [63:0] rdata_out;
  input      [6:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [63:0] wdata_in;
  input      [6:0]  waddr_in;
  input             wen_in;
  input      [63:0] wmask_in;
  input             wclk;

  reg [63:0] memory [0:127];

  // Take an optional stuck-at fault for BIST runs (+stuck_addr, +stuck_bit, +stuck_value)
  // Every instance reads the same cell stuck, at the address and bit taken modulo its size.
  // With +stuck_scope only the instances whose path holds that text have the fault.
  integer stuck_addr;
  integer stuck_bit;
  integer stuck_value;
  string  stuck_scope;

  function automatic bit path_holds(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    if (!$value$plusargs("stuck_addr=%d", stuck_addr)) stuck_addr = -1;
    if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = 0;
    if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 0;
    if ($value$plusargs("stuck_scope=%s", stuck_scope) && !path_holds($sformatf("%m"), stuck_scope))
      stuck_addr = -1;
  end

  function [63:0] stored_word(input [6:0] address);
    begin
      stored_word = memory[address];
      if (stuck_addr >= 0 && address == stuck_addr % 128)
        stored_word[stuck_bit % 64] = stuck_value[0];
    end
  endfunction

  // Read a word, unknown if the same word is written in that cycle
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= stored_word(raddr_in);
    end
  end

  // Write the bits that the mask selects
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
