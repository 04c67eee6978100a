// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  import scan_plan_pkg::*;

  localparam real PERIOD_NS = 10.0;

  logic              shift_clk = 1'b0;
  logic              scan_en   = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;
  logic              observed [CHAINS][CYCLES];
  int                failures  = 0;

  scan_dut dut (
    .shift_clk (shift_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  // Give bit k of a chain's pattern, which the plan holds, and 0 around it
  function automatic logic pattern(int index, int bit_index);
    if (bit_index < 0 || bit_index >= LENGTH[index]) begin
      return 1'b0;
    end
    return PATTERN[index][bit_index];
  endfunction

  // Count the bits of the output stream that differ from the pattern after a given delay
  function automatic int misses(int index, int delay, logic invert, output int unknown);
    int count = 0;
    unknown = 0;
    for (int bit_index = 0; bit_index < LENGTH[index]; bit_index++) begin
      logic seen;
      if (delay + bit_index >= CYCLES) begin
        return LENGTH[index];
      end
      seen = observed[index][delay + bit_index];
      if (seen !== 1'b0 && seen !== 1'b1) begin
        unknown++;
        count++;
      end else if (seen !== (pattern(index, bit_index) ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Report one chain, and where a wrong one's pattern came out instead
  task automatic judge(int index);
    int unknown;
    int count;
    int found = -1;
    logic found_invert;
    int found_unknown;
    count = misses(index, LATENCY[index], INVERT[index], unknown);
    if (count == 0) begin
      $display("scan: chain %0d PASS, %0d flops, pattern back after %0d cycles%s", NUMBER[index], FLOPS[index],
               LATENCY[index], INVERT[index] ? ", inverted" : "");
      return;
    end
    failures++;
    for (int delay = 0; delay < CYCLES && found < 0; delay++) begin
      for (int invert = 0; invert < 2 && found < 0; invert++) begin
        if (misses(index, delay, logic'(invert), found_unknown) == 0) begin
          found = delay;
          found_invert = logic'(invert);
        end
      end
    end
    if (found >= 0) begin
      $display("scan: chain %0d FAIL, %0d of %0d bits wrong (%0d unknown); pattern came back after %0d cycles%s, expected %0d%s",
               NUMBER[index], count, LENGTH[index], unknown, found,
               found_invert ? " inverted" : "", LATENCY[index], INVERT[index] ? " inverted" : "");
    end else begin
      $display("scan: chain %0d FAIL, %0d of %0d bits wrong (%0d unknown); pattern never came back",
               NUMBER[index], count, LENGTH[index], unknown);
    end
  endtask

  // Shift every chain at once, drive after each rising edge and sample before the next
  initial begin
    $display("scan: %0d chains, %0d shift cycles of %.1f ns", CHAINS, CYCLES, PERIOD_NS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge shift_clk);
      #(PERIOD_NS * DRIVE_AT);
      for (int index = 0; index < CHAINS; index++) begin
        scan_in[index] = pattern(index, cycle);
      end
      #(PERIOD_NS * (SAMPLE_AT - DRIVE_AT));
      for (int index = 0; index < CHAINS; index++) begin
        observed[index][cycle] = scan_out[index];
      end
      if (cycle % 500 == 499) begin
        $display("scan: cycle %0d of %0d", cycle + 1, CYCLES);
      end
    end
    for (int index = 0; index < CHAINS; index++) begin
      judge(index);
    end
    $display("SCAN DONE %0d of %0d chains failed", failures, CHAINS);
    $finish;
  end

endmodule
