// BIST registers beside one partition

module engine_edge (
  input  logic        clk,
  input  logic        rst,

  input  logic        bist_en_in,
  input  logic        bist_start_in,
  input  logic [2:0]  bist_sel_in,
  output logic        bist_en,
  output logic        bist_start,
  output logic [2:0]  bist_sel,

  input  logic        bist_done_in,
  input  logic        bist_fail_in,
  input  logic [71:0] bist_log_in,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [71:0] bist_log
);

  // Controls toward the partition
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_en <= 1'b0;
      bist_start <= 1'b0;
      bist_sel <= 3'd0;
    end else begin
      bist_en <= bist_en_in;
      bist_start <= bist_start_in;
      bist_sel <= bist_sel_in;
    end
  end

  // Results from the clamps
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= bist_done_in;
      bist_fail <= bist_fail_in;
    end
  end

  always_ff @(posedge clk) begin
    bist_log <= bist_log_in;
  end

endmodule
