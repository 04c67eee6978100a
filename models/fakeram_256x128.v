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

  function [127:0] stored_word(input [7:0] address);
    begin
      stored_word = mem[address];
      if (stuck_addr >= 0 && address == stuck_addr % 256)
        stored_word[stuck_bit % 128] = stuck_value[0];
    end
  endfunction

  // Write the word as given
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  // Read, and hold the output until the next read
  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= stored_word(addr_in);
  end

endmodule
