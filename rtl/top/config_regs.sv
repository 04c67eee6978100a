// Decoder configuration registers

module config_regs (
  input  logic            clk,
  input  logic            rst,
  input  logic            cfg_write,
  input  logic [84:0]     cfg_data,
  output logic [4*6-1:0]  cfg_weight,
  output logic [4*75-1:0] cfg_threshold,
  output logic [4*4-1:0]  cfg_iter_limit,
  output logic [7:0]      cfg_limit_zero
);

  logic [5:0]  weight;
  logic [74:0] threshold;
  logic [3:0]  iter_limit;
  logic        limit_zero;

  assign weight = cfg_data[5:0];
  assign threshold = cfg_data[84:10];
  assign limit_zero = (cfg_data[9:6] == 4'd0);
  assign iter_limit = limit_zero ? 4'd1 : cfg_data[9:6];

  // Keep one copy beside each partition, loaded from the entry register
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (rst) begin
        cfg_weight[6*e +: 6] <= ldpc_pkg::DEFAULT_WEIGHT;
        cfg_threshold[75*e +: 75] <= ldpc_pkg::DEFAULT_THRESHOLD;
        cfg_iter_limit[4*e +: 4] <= ldpc_pkg::DEFAULT_ITER_LIMIT;
      end else if (cfg_write) begin
        cfg_weight[6*e +: 6] <= weight;
        cfg_threshold[75*e +: 75] <= threshold;
        cfg_iter_limit[4*e +: 4] <= iter_limit;
      end
    end
  end

  // Count limits of 0 a cycle after the write, away from the paths into the copies
  logic zero_written;

  always_ff @(posedge clk) begin
    if (rst)
      zero_written <= 1'b0;
    else
      zero_written <= cfg_write & limit_zero;
  end

  always_ff @(posedge clk) begin
    if (rst)
      cfg_limit_zero <= 8'd0;
    else if (zero_written & (cfg_limit_zero != 8'hff))
      cfg_limit_zero <= cfg_limit_zero + 8'd1;
  end

endmodule
