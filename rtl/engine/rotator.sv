// Barrel rotator

module rotator #(
  parameter int WIDTH      = 128,
  parameter int SHIFT_BITS = 7,
  parameter int GROUPS     = 4,
  parameter bit REVERSE    = 1'b0
) (
  input  logic [WIDTH-1:0]                  data_in,
  input  logic [GROUPS-1:0][SHIFT_BITS-1:0] shift,
  output logic [WIDTH-1:0]                  data_out
);

  // Forward: out[i] = in[(i + shift) mod WIDTH]. Reverse: out[(i + shift) mod WIDTH] = in[i].
  // Every group of WIDTH / GROUPS outputs takes its own copy of the shift, to keep the select fan-out low.
  logic [SHIFT_BITS:0][WIDTH-1:0] stage;

  assign stage[0] = data_in;

  for (genvar k = 0; k < SHIFT_BITS; k++) begin : g_stage
    localparam int STEP = 1 << k;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int SOURCE = REVERSE ? (i + WIDTH - STEP) % WIDTH : (i + STEP) % WIDTH;
      localparam int GROUP  = i / (WIDTH / GROUPS);
      assign stage[k+1][i] = shift[GROUP][k] ? stage[k][SOURCE] : stage[k][i];
    end
  end

  assign data_out = stage[SHIFT_BITS];

endmodule
