// March C- sequencer

module march_seq #(
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  output logic                 op_enable,
  output logic                 op_read,
  output logic                 op_write,
  output logic [ADDR_BITS-1:0] op_addr,
  output logic                 op_data,
  output logic                 check_valid,
  output logic                 check_expected,
  output logic [ADDR_BITS-1:0] log_addr,
  output logic                 done
);

  logic                 running;
  logic [2:0]           element;
  logic [ADDR_BITS-1:0] index;
  logic                 second;
  logic                 single;
  logic                 is_write;
  logic                 value;
  logic                 step_end;
  logic                 last_index;
  logic [ADDR_BITS-1:0] check_addr;
  logic                 op_last;
  logic                 check_last;
  logic                 flush_last;
  logic                 log_last;

  // Decode the operation of the current element
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  assign single = (element == 3'd0) || (element == 3'd5);
  assign is_write = (element == 3'd0) || (!single && second);
  assign value = (element == 3'd1 || element == 3'd3) ? second : ((element == 3'd2 || element == 3'd4) ? !second : 1'b0);
  assign step_end = single || second;
  assign last_index = &index;

  // Step through the elements
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      element <= 3'd0;
      index <= '0;
      second <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      index <= '0;
      second <= 1'b0;
    end else if (running) begin
      second <= !step_end;
      if (step_end) begin
        index <= index + 1'b1;
        if (last_index) begin
          element <= element + 3'd1;
          running <= (element != 3'd5);
        end
      end
    end
  end

  // Register the macro operation
  always_ff @(posedge clk) begin
    if (rst) begin
      op_enable <= 1'b0;
      op_read <= 1'b0;
      op_write <= 1'b0;
      op_addr <= '0;
      op_data <= 1'b0;
      op_last <= 1'b0;
    end else begin
      op_enable <= running;
      op_read <= running && !is_write;
      op_write <= running && is_write;
      op_addr <= (element == 3'd3 || element == 3'd4) ? ~index : index;
      op_data <= value;
      op_last <= running && (element == 3'd5) && last_index;
    end
  end

  // Align the expected value with the read data and the address with its mismatch
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_expected <= 1'b0;
      check_addr <= '0;
      log_addr <= '0;
      check_last <= 1'b0;
      flush_last <= 1'b0;
      log_last <= 1'b0;
    end else begin
      check_valid <= op_read;
      check_expected <= op_data;
      check_addr <= op_addr;
      log_addr <= check_addr;
      check_last <= op_last;
      flush_last <= check_last;
      log_last <= flush_last;
    end
  end

  // Raise done once the last read has reached the log, whose reduction takes a cycle
  always_ff @(posedge clk) begin
    if (rst || start) begin
      done <= 1'b0;
    end else if (log_last) begin
      done <= 1'b1;
    end
  end

  // Check that reads and writes never overlap
  // The operation registers start from random values until the synchronized reset arrives at the
  // third edge, so the check is made only after two cycles in which it held or rst was asserted.
  // The second step repeats the first through $past because Verilator evaluates every step of a
  // nested implication in the cycle before the check. The check also waits until the operation
  // registers are known, which a four-state run from an unknown state reaches only at the first reset.
  property holds_after_reset(invariant);
    @(posedge clk) (rst === 1'b1 || invariant) |=> $past(rst === 1'b1 || invariant) && (rst === 1'b1 || invariant)
      |=> rst !== 1'b0 || invariant;
  endproperty

  one_operation: assert property (holds_after_reset($isunknown({op_enable, op_read, op_write})
    || !(op_read && op_write) && (op_enable == (op_read || op_write))));

endmodule
