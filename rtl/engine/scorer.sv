// Bit scorer, one lane

module scorer (
  input  logic        clk_score,
  input  logic [3:0]  checks,
  input  logic        x_bit,
  input  logic        y_bit,
  input  logic        f_bit,
  input  logic        hard_bit,
  input  logic        use_y,
  input  logic        take_hard,
  input  logic [11:0] levels,
  input  logic        flip_enable,
  input  logic        pass_hard,
  output logic        rotate_bit,
  output logic        next_bit
);

  logic       current;
  logic       differs;
  logic [2:0] unsatisfied;
  logic [2:0] level;
  logic [2:0] unsatisfied_q;
  logic [2:0] level_q;
  logic       current_q;
  logic       flip;

  // Count unsatisfied checks and pick the flip level for (x != y, f)
  assign current     = take_hard ? hard_bit : (use_y ? y_bit : x_bit);
  assign differs     = current ^ y_bit;
  assign unsatisfied = {2'b00, checks[0]} + {2'b00, checks[1]} + {2'b00, checks[2]} + {2'b00, checks[3]};
  assign level       = levels[{differs, f_bit}*3 +: 3];

  always_ff @(posedge clk_score) begin
    unsatisfied_q <= unsatisfied;
    level_q       <= level;
    current_q     <= current;
  end

  // Compare and pass the flip, or the hard bit of a load column, to the reverse rotators
  assign flip       = flip_enable & (unsatisfied_q >= level_q);
  assign rotate_bit = pass_hard ? current_q : flip;
  assign next_bit   = current_q ^ flip;

endmodule
