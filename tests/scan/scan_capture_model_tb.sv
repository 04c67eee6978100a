// Scan capture model testbench

`timescale 1ns/1ps

module scan_capture_model_tb;
  import capture_model_pkg::*;

  logic                  clk    = 1'b0;
  logic                  tck    = 1'b0;
  logic [INPUT_BITS-1:0] inputs = '0;
  logic [FLOPS-1:0]      loads [PATTERNS];
  logic [INPUT_BITS-1:0] pattern_inputs [PATTERNS];
  int                    result;

  capture_model model (
    .clk    (clk),
    .tck    (tck),
    .inputs (inputs)
  );

  // Load each state, capture once on clk with tck held low, and write the next state and the clock-gate
  // enables. Each load runs twice: with the macro outputs unknown, then with them at 0, so that the
  // unknowns that the macros cause can be told from any other.
  initial begin
    $readmemh(LOAD_FILE, loads);
    $readmemh(INPUT_FILE, pattern_inputs);
    result = $fopen(RESULT_FILE, "w");
    if (result == 0) begin
      $fatal(1, "capture: cannot write %s", RESULT_FILE);
    end
    $display("capture: model of %0d flops, %0d loads", FLOPS, PATTERNS);
    #5;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      for (int fill = 0; fill < 2; fill++) begin
        macro_fill = fill ? 1'b0 : 1'bx;
        inputs = pattern_inputs[pattern];
        load_word = loads[pattern];
        -> load_now;
        #2;
        -> sample_now;
        #1;
        clk = 1'b1;
        #2;
        clk = 1'b0;
        #2;
        -> read_now;
        #1;
        $fwrite(result, "%0d %0d %b %b\n", pattern, fill, next_word, enable_word);
      end
      if (pattern % 128 == 127 || pattern == PATTERNS - 1) begin
        $display("capture: model load %0d of %0d", pattern + 1, PATTERNS);
      end
    end
    $fclose(result);
    $display("CAPTURE MODEL DONE %0d loads", PATTERNS);
    $finish;
  end

endmodule
