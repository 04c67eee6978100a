// Column store BIST

module eng_mbist (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             bist_en,
  input  logic             bist_start,
  input  logic [2:0]       bist_sel,
  input  logic [5:0][63:0] read_data,
  output logic             read_enable,
  output logic [6:0]       read_addr,
  output logic             write_enable,
  output logic [6:0]       write_addr,
  output logic [63:0]      write_data,
  output logic             bist_done,
  output logic             bist_fail,
  output logic [71:0]      bist_log
);

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic             running_q;
  logic             finishing_q;
  logic [2:0]       element_q;
  logic [6:0]       addr_q;
  logic             phase_q;
  logic             compare_q;
  logic             expect_q;
  logic [6:0]       compare_addr_q;
  logic [5:0]       failed_q;
  logic [5:0][6:0]  fail_addr_q;
  logic [5:0][63:0] fail_bits_q;

  logic             start;
  logic             reads;
  logic             writes;
  logic             read_value;
  logic             write_value;
  logic             descending;
  logic             next_descending;
  logic             step_done;
  logic             element_end;
  logic             clk_log;

  assign start           = bist_en & bist_start & ~running_q & ~finishing_q;
  assign reads           = element_q != 3'd0;
  assign writes          = element_q != 3'd5;
  assign read_value      = element_q == 3'd2 || element_q == 3'd4;
  assign write_value     = element_q == 3'd1 || element_q == 3'd3;
  assign descending      = element_q == 3'd3 || element_q == 3'd4;
  assign next_descending = element_q == 3'd2 || element_q == 3'd3;

  // An address is done after its write, or after its read in the last element
  assign step_done   = phase_q || !reads || !writes;
  assign element_end = step_done && addr_q == (descending ? 7'd0 : 7'd127);

  assign read_enable  = running_q & ~phase_q & reads;
  assign write_enable = running_q & (phase_q | ~reads);
  assign read_addr    = addr_q;
  assign write_addr   = addr_q;
  assign write_data   = {64{write_value}};

  // Walk the elements, addresses and read/write phases
  always_ff @(posedge clk) begin
    if (reset) begin
      running_q   <= 1'b0;
      finishing_q <= 1'b0;
      bist_done   <= 1'b0;
    end else if (start) begin
      running_q   <= 1'b1;
      finishing_q <= 1'b0;
      bist_done   <= 1'b0;
      element_q   <= 3'd0;
      addr_q      <= 7'd0;
      phase_q     <= 1'b0;
    end else if (!bist_en) begin
      running_q   <= 1'b0;
      finishing_q <= 1'b0;
    end else if (running_q) begin
      if (!step_done) begin
        phase_q <= 1'b1;
      end else if (!element_end) begin
        phase_q <= 1'b0;
        addr_q  <= descending ? addr_q - 7'd1 : addr_q + 7'd1;
      end else if (element_q == 3'd5) begin
        running_q   <= 1'b0;
        finishing_q <= 1'b1;
      end else begin
        phase_q   <= 1'b0;
        element_q <= element_q + 3'd1;
        addr_q    <= next_descending ? 7'd127 : 7'd0;
      end
    end else if (finishing_q) begin
      finishing_q <= 1'b0;
      bist_done   <= 1'b1;
    end
  end

  // Compare each read in the cycle after it
  always_ff @(posedge clk) begin
    if (reset)
      compare_q <= 1'b0;
    else
      compare_q <= read_enable;
    expect_q       <= read_value;
    compare_addr_q <= addr_q;
  end

  clock_gate u_cg_log (
    .clk         (clk),
    .enable      (compare_q),
    .test_enable (scan_en),
    .gated_clk   (clk_log)
  );

  // Log the first failing read of each macro
  for (genvar m = 0; m < 6; m++) begin : g_log
    logic [63:0] mismatch;

    assign mismatch = read_data[m] ^ {64{expect_q}};

    always_ff @(posedge clk) begin
      if (reset || start)
        failed_q[m] <= 1'b0;
      else if (compare_q && |mismatch)
        failed_q[m] <= 1'b1;
    end

    always_ff @(posedge clk_log) begin
      if (!failed_q[m] && |mismatch) begin
        fail_addr_q[m] <= compare_addr_q;
        fail_bits_q[m] <= mismatch;
      end
    end
  end

  // Show a log only once its macro has failed
  logic [7:0][71:0] records;

  for (genvar m = 0; m < 8; m++) begin : g_record
    if (m < 6) begin : g_macro
      assign records[m] = failed_q[m] ? {fail_bits_q[m], fail_addr_q[m], 1'b1} : 72'd0;
    end else begin : g_spare
      assign records[m] = 72'd0;
    end
  end

  // Drive the selected log and the summary
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_fail <= 1'b0;
      bist_log  <= '0;
    end else begin
      bist_fail <= |failed_q;
      bist_log  <= records[bist_sel];
    end
  end

endmodule
