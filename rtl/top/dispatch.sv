// Codeword dispatch and load registers

module dispatch (
  input  logic           clk,
  input  logic           rst,

  input  logic           iso_en,
  input  logic           dispatch_hold,
  input  logic           fifo_clear,

  input  logic [3:0]     ld_req,
  input  logic [3:0]     ld_spec,
  input  logic [3:0]     unload_done,
  output logic [3:0]     engine_busy,

  input  logic           read_phase,
  input  logic           entry_valid,
  output logic           entry_read,
  input  logic [511:0]   entry_data,
  input  logic           head_valid,
  input  logic           head_config,
  input  logic [15:0]    head_tag,
  input  logic           head_done,
  input  logic           head_frame_err,
  output logic           head_pop,
  output logic           cfg_write,
  output logic [511:0]   entry_head,

  output logic [3:0]     ld_valid,
  output logic [3:0]     ld_last,
  output logic [4*128-1:0] ld_hard,
  output logic [4*128-1:0] ld_flag,
  output logic [4*16-1:0]  ld_tag,
  output logic [3:0]     ld_frame_err
);

  localparam int CODEWORD_ENTRIES = 32;

  // Load requests beside each partition
  logic [3:0] request;
  logic [3:0] speculative;
  logic [3:0] served;
  logic [3:0] candidate;
  logic [3:0] idle_candidate;
  logic [3:0] firm_candidate;
  logic [3:0] preferred;
  logic [3:0] choice;

  always_ff @(posedge clk) begin
    if (rst) begin
      request     <= 4'd0;
      speculative <= 4'd0;
    end else begin
      request     <= ld_req;
      speculative <= ld_spec;
    end
  end

  assign candidate = request & ~served & {4{~iso_en}};

  // Prefer an idle engine, then a firm request, and a speculative request last
  assign idle_candidate = candidate & ~engine_busy;
  assign firm_candidate = candidate & ~speculative;

  always_comb begin
    if (idle_candidate != 4'd0)
      preferred = idle_candidate;
    else if (firm_candidate != 4'd0)
      preferred = firm_candidate;
    else
      preferred = candidate;
  end

  always_comb begin
    choice = 4'd0;
    if (preferred[0])
      choice = 4'b0001;
    else if (preferred[1])
      choice = 4'b0010;
    else if (preferred[2])
      choice = 4'b0100;
    else if (preferred[3])
      choice = 4'b1000;
  end

  // Head of the FIFO
  // The first entry of the head packet is read ahead into the entry register
  // beside the macros, so that no path runs from a macro across the die and the
  // first beat still leaves in the cycle after the assignment.
  logic       streaming;
  logic       ahead;
  logic       fetch;
  logic       config_fetched;
  logic       read_q;
  logic [4:0] entry_count;
  logic [3:0] target;
  logic       start;
  logic       stream_read;
  logic       stream_read_q;
  logic       last_read;
  logic       last_read_q;

  assign fetch = ~streaming & ~ahead & head_valid & entry_valid & read_phase;
  assign start = ~streaming & ahead & ~head_config & ~read_phase & ~dispatch_hold & (candidate != 4'd0);
  assign stream_read = streaming & entry_valid & read_phase;
  assign last_read = stream_read & (entry_count == 5'(CODEWORD_ENTRIES - 1));
  assign entry_read = fetch | stream_read;
  assign head_pop = (fetch & head_config) | last_read;

  always_ff @(posedge clk) begin
    if (rst | fifo_clear) begin
      ahead <= 1'b0;
      config_fetched <= 1'b0;
      read_q <= 1'b0;
      stream_read_q <= 1'b0;
      last_read_q <= 1'b0;
      cfg_write <= 1'b0;
    end else begin
      ahead <= (ahead | (fetch & ~head_config)) & ~start;
      config_fetched <= fetch & head_config;
      read_q <= entry_read;
      stream_read_q <= stream_read;
      last_read_q <= last_read;
      cfg_write <= config_fetched;
    end
  end

  // Load the entry register in the cycle after each read
  always_ff @(posedge clk) begin
    if (read_q)
      entry_head <= entry_data;
  end

  always_ff @(posedge clk) begin
    if (rst | fifo_clear)
      streaming <= 1'b0;
    else if (start)
      streaming <= 1'b1;
    else if (last_read)
      streaming <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start)
      entry_count <= 5'd1;
    else if (stream_read)
      entry_count <= entry_count + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      target <= 4'd0;
    else if (start)
      target <= choice;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (rst)
        served[e] <= 1'b0;
      else if (start & choice[e])
        served[e] <= 1'b1;
      else if (!request[e])
        served[e] <= 1'b0;
    end
  end

  // Beat A in the cycle after the entry register is loaded, beat B in the next
  logic beat_a;
  logic beat_b;
  logic last_a;
  logic last_b;
  logic beat_send;
  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst | fifo_clear) begin
      beat_a <= 1'b0;
      beat_b <= 1'b0;
      last_a <= 1'b0;
      last_b <= 1'b0;
    end else begin
      beat_a <= start | stream_read_q;
      beat_b <= beat_a;
      last_a <= last_read_q;
      last_b <= last_a;
    end
  end

  assign beat_send = beat_a | beat_b;
  assign beat_data = beat_a ? entry_head[255:0] : entry_head[511:256];

  // Load registers of each engine
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (rst) begin
        ld_valid[e] <= 1'b0;
        ld_last[e] <= 1'b0;
      end else begin
        ld_valid[e] <= beat_send & target[e];
        ld_last[e] <= beat_b & last_b & target[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (beat_send & target[e]) begin
        ld_hard[128*e +: 128] <= beat_data[127:0];
        ld_flag[128*e +: 128] <= beat_data[255:128];
      end
    end
  end

  // Tag a cycle after the assignment, framing error from the last entry
  // The tag is loaded by the registered target, so that the choice among all four
  // requests stays out of the paths into the load registers. It still reaches the
  // partition with the first beat.
  logic started;

  always_ff @(posedge clk) begin
    if (rst)
      started <= 1'b0;
    else
      started <= start;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (rst) begin
        ld_tag[16*e +: 16] <= 16'd0;
        ld_frame_err[e] <= 1'b0;
      end else begin
        if (started & target[e])
          ld_tag[16*e +: 16] <= head_tag;
        if (last_read & target[e])
          ld_frame_err[e] <= head_frame_err;
      end
    end
  end

  // Busy count of each engine
  // The assignment enters the count a cycle late, and the busy flag adds it back, so
  // the flag is exactly that of a count taken in the cycle of the assignment.
  logic [1:0] busy_count [4];
  logic [3:0] assigned;

  always_ff @(posedge clk) begin
    if (rst)
      assigned <= 4'd0;
    else
      assigned <= {4{start}} & choice;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (rst)
        busy_count[e] <= 2'd0;
      else
        busy_count[e] <= busy_count[e] + {1'b0, assigned[e]} - {1'b0, unload_done[e]};
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++)
      engine_busy[e] = (busy_count[e] != 2'd0) | assigned[e];
  end

  // Invariants
  // A random power-up state breaks some of these invariants until the synchronized reset arrives
  // at the third edge, so each of those is checked only after two cycles in which it held or rst
  // was asserted. The first violation after a reset still fires. The second step repeats the first
  // through $past because Verilator evaluates every step of a nested implication in the cycle
  // before the check. An unknown rst excuses a cycle but does not count as a reset that has acted.
  property holds_after_reset(invariant);
    @(posedge clk) (rst === 1'b1 || invariant) |=> $past(rst === 1'b1 || invariant) && (rst === 1'b1 || invariant)
      |=> rst !== 1'b0 || invariant;
  endproperty

  for (genvar e = 0; e < 4; e++) begin : g_check
    a_one_load: assert property (@(posedge clk) disable iff (rst !== 1'b0) (start & choice[e]) |-> !served[e] && request[e]);

    // A busy engine is chosen only when no idle engine requests, and a speculative request only when
    // no firm one is there
    a_idle_first: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (start & choice[e] & engine_busy[e]) |-> idle_candidate == 4'd0);
    a_firm_first: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (start & choice[e] & speculative[e]) |-> idle_candidate == 4'd0 && firm_candidate == 4'd0);
    a_busy_overflow: assert property (holds_after_reset((assigned[e] & !unload_done[e]) -> busy_count[e] != 2'd3));
    a_busy_underflow: assert property (holds_after_reset((unload_done[e] & !assigned[e]) -> busy_count[e] != 2'd0));
    a_busy_sum: assert property (holds_after_reset(!(assigned[e] & busy_count[e] == 2'd3)));
  end

  // The descriptor is complete no later than its last entry is written
  a_done_at_last: assert property (holds_after_reset((last_read | (fetch & head_config)) -> head_done));

  // The entry register is never reloaded while its second beat is still to leave
  a_entry_kept: assert property (holds_after_reset(read_q -> !beat_a));
  a_read_ahead_once: assert property (@(posedge clk) disable iff (rst !== 1'b0) fetch |-> !ahead && !streaming);

endmodule
