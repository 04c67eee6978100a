// Syndrome store

module syndrome (
  input  logic              clk,
  input  logic              clk_update,
  input  logic [3:0][127:0] update,
  input  logic              replace,
  output logic [3:0][127:0] slices,
  output logic              zero
);

  logic [3:0][127:0] next_slices;

  // Replace on the first load column, else add the rotated column
  assign next_slices = replace ? update : (slices ^ update);

  always_ff @(posedge clk_update)
    slices <= next_slices;

  // Register the zero check of the updated syndrome
  always_ff @(posedge clk)
    zero <= ~|next_slices;

endmodule
