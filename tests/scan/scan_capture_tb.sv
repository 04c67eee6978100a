// Scan capture testbench

`timescale 1ns/1ps

module scan_capture_tb;
  import capture_plan_pkg::*;

  logic                  clk       = 1'b0;
  logic                  tck       = 1'b0;
  logic                  scan_en   = 1'b1;
  logic [CHAINS-1:0]     scan_in   = '0;
  logic [CHAINS-1:0]     scan_out;
  logic [INPUT_BITS-1:0] inputs    = '0;
  logic [CHAINS-1:0]     stream [CYCLES];
  logic [INPUT_BITS-1:0] pattern_inputs [PATTERNS];
  int                    observed;

  capture_dut dut (
    .clk      (clk),
    .tck      (tck),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .inputs   (inputs)
  );

  // Shift one bit into every chain with both clocks, drive after the rising edge and sample before the next
  task automatic shift_cycle(int cycle);
    clk = 1'b1;
    tck = 1'b1;
    #(PERIOD_NS * 0.25);
    scan_in = stream[cycle];
    #(PERIOD_NS * 0.25);
    clk = 1'b0;
    tck = 1'b0;
    #(PERIOD_NS * 0.4);
    $fwrite(observed, "%b\n", scan_out);
    #(PERIOD_NS * 0.1);
  endtask

  // Capture once on clk in functional mode, with tck held low and the pattern's inputs applied
  task automatic capture_cycle(int cycle, int pattern);
    #(PERIOD_NS * 0.1);
    scan_en = 1'b0;
    inputs = pattern_inputs[pattern];
    scan_in = stream[cycle];
    #(PERIOD_NS * 0.4);
    clk = 1'b1;
    #(PERIOD_NS * 0.25);
    clk = 1'b0;
    #(PERIOD_NS * 0.05);
    scan_en = 1'b1;
    #(PERIOD_NS * 0.1);
    $fwrite(observed, "%b\n", scan_out);
    #(PERIOD_NS * 0.1);
  endtask

  initial begin
    $readmemh(STREAM_FILE, stream);
    $readmemh(INPUT_FILE, pattern_inputs);
    observed = $fopen(OBSERVED_FILE, "w");
    if (observed == 0) begin
      $fatal(1, "capture: cannot write %s", OBSERVED_FILE);
    end
    $display("capture: %0d chains, %0d loads, %0d cycles of %.1f ns", CHAINS, PATTERNS, CYCLES, PERIOD_NS);
    #(PERIOD_NS * 0.5);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      int pattern = cycle / (WINDOW + 1);
      if (cycle % (WINDOW + 1) == WINDOW && pattern < PATTERNS) begin
        capture_cycle(cycle, pattern);
        if (pattern % 8 == 7 || pattern == PATTERNS - 1) begin
          $display("capture: load %0d of %0d captured", pattern + 1, PATTERNS);
        end
      end else begin
        shift_cycle(cycle);
      end
    end
    $fclose(observed);
    $display("CAPTURE DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
