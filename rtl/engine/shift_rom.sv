// Shift table ROM

module shift_rom #(
  parameter int COPIES = 4
) (
  input  logic                        clk,
  input  logic [5:0]                  column,
  output logic [COPIES-1:0][3:0][6:0] shifts
);

  logic [3:0][6:0] entry;

  // Look up s[0..3][column] in the shared table
  always_comb begin
    for (int r = 0; r < 4; r++)
      entry[r] = ldpc_pkg::SHIFT_TABLE[(4 * column + r) * 7 +: 7];
  end

  // Register one copy for every lane group of the rotators
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++)
      shifts[copy] <= entry;
  end

endmodule
