// Engine control

module eng_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        bist_active,
  input  logic        scan_en,

  input  logic        ld_valid_pin,
  input  logic        ld_valid_q,
  input  logic        ld_last_q,
  input  logic        ld_frame_err_q,
  input  logic [15:0] ld_tag_q,
  input  logic [5:0]  cfg_weight_q,
  input  logic [74:0] cfg_threshold_q,
  input  logic [3:0]  cfg_iter_limit_q,
  input  logic        ul_grant_q,
  input  logic        syndrome_zero,

  output logic [5:0]  c0_column,
  output logic        yf_read_enable,
  output logic [6:0]  yf_read_addr,
  output logic        x_read_enable,
  output logic [6:0]  x_read_addr,

  output logic        yf_write_enable,
  output logic [6:0]  yf_write_addr,

  output logic        c1_valid,
  output logic        c1_load,
  output logic        c1_use_y,
  output logic [11:0] c1_levels,

  output logic        c2_valid,
  output logic        c2_pass_hard,
  output logic        c2_flip_enable,

  output logic        c3_active,
  output logic        c3_replace,
  output logic [6:0]  c3_addr,

  output logic        ul_fetch,
  output logic        ld_req,
  output logic        ld_spec,
  output logic        ul_req,
  output logic        ul_valid,
  output logic        ul_last,
  output logic [15:0] ul_tag,
  output logic [7:0]  ul_status,
  output logic        st_idle
);

  localparam logic [5:0] LAST_COLUMN   = 6'(ldpc_pkg::BLOCK_COLS - 1);
  localparam logic [5:0] LAST_UNLOAD   = 6'(ldpc_pkg::DATA_COLS - 1);
  localparam logic [5:0] LOAD_REQUEST  = LAST_COLUMN - 6'd4;
  localparam logic [5:0] UNLOAD_NOTICE = LAST_COLUMN - 6'd3;
  localparam logic [3:0] SPEC_ITERATION = 4'd3;

  typedef enum logic [1:0] {
    LOAD_PIPE = 2'd0,
    LOAD_SPEC = 2'd1,
    LOAD_HELD = 2'd2
  } load_mode_t;

  logic clear;

  assign clear = reset | bist_active;

  // Slot records
  logic [1:0]       busy_q;
  logic [1:0]       finished_q;
  logic             write_slot_q;
  logic             read_slot_q;
  logic [1:0][15:0] slot_tag_q;
  logic [1:0][5:0]  slot_weight_q;
  logic [1:0][74:0] slot_threshold_q;
  logic [1:0][3:0]  slot_limit_q;
  logic [1:0]       slot_frame_err_q;
  logic [1:0][3:0]  slot_iterations_q;
  logic [1:0]       slot_decoded_q;

  // Load
  logic [5:0] load_column_q;
  logic       load_first;
  logic       load_end;
  load_mode_t load_mode_q;
  load_mode_t first_mode;
  load_mode_t beat_mode;
  logic       load_c0;

  // Speculative load after iteration 3
  logic       spec_q;
  logic       spec_open;
  logic       spec_window;
  logic       spec_confirm;
  logic       refuse;

  // Held codeword and its syndrome pass
  logic       pass_pending_q;
  logic       pass_slot_q;
  logic       pass_start;

  // Decode issue
  logic       dec_valid_q;
  logic       dec_running_q;
  logic       dec_waiting_q;
  logic       dec_pass_q;
  logic [5:0] dec_column_q;
  logic [3:0] dec_iter_q;
  logic       dec_slot_q;
  logic       dec_issue;
  logic       dec_at_limit;
  logic       dec_last_column;
  logic       dec_use_y;
  logic       other_busy;
  logic       dec_start_next;
  logic       dec_end_limit;
  logic       dec_hold;

  // Termination
  logic       check_q;
  logic       check_slot_q;
  logic       check_limit_q;
  logic [3:0] check_iter_q;
  logic       end_zero;
  logic       go_on;
  logic       end_decode;
  logic       load_window;
  logic       unload_notice;

  // Unload
  logic       ul_start;
  logic       ul_run_q;
  logic [5:0] ul_column_q;
  logic       ul_slot_q;
  logic       ul_read;
  logic       ul_read_slot;
  logic [5:0] ul_read_column;
  logic       ul_read_last;
  logic       fetch_last_q;
  logic       fetch_slot_q;

  // Stage records
  logic       c0_valid;
  logic       c0_load;
  logic       c0_pass;
  logic       c0_first;
  logic       c0_check;
  logic       c0_limit;
  logic       c0_noflip;
  logic       c0_slot;
  logic [3:0] c0_iter;

  logic       c1_pass;
  logic       c1_first;
  logic       c1_check;
  logic       c1_limit;
  logic       c1_noflip;
  logic       c1_slot;
  logic [5:0] c1_column;
  logic [3:0] c1_iter;

  logic       c2_load;
  logic       c2_pass;
  logic       c2_first;
  logic       c2_check;
  logic       c2_limit;
  logic       c2_slot;
  logic [5:0] c2_column;
  logic [3:0] c2_iter;

  logic       c3_valid;
  logic       c3_pass;
  logic       c3_load;
  logic       c3_first;
  logic       c3_check;
  logic       c3_limit;
  logic       c3_slot;
  logic [5:0] c3_column;
  logic [3:0] c3_iter;

  logic [1:0] busy_next;
  logic [1:0] finished_next;
  logic       read_slot_next;
  logic       firm_free;
  logic       spec_free;
  logic       request_base;
  logic [2:0] request_history_q;

  // Load column count and slot
  assign load_first = ld_valid_q & (load_column_q == 6'd0);
  assign load_end   = ld_valid_q & ld_last_q;

  always_ff @(posedge clk) begin
    if (clear)
      load_column_q <= 6'd0;
    else if (load_end)
      load_column_q <= 6'd0;
    else if (ld_valid_q)
      load_column_q <= load_column_q + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (clear)
      write_slot_q <= 1'b0;
    else if (load_end)
      write_slot_q <= ~write_slot_q;
  end

  // Write y and f of every load column from the edge registers
  assign yf_write_enable = ld_valid_q;
  assign yf_write_addr   = {write_slot_q, load_column_q};

  // Choose the load's use of C0 at its first column
  // A load that meets a running decode outside the window after iteration 3 is held, and so is a
  // speculative one that the zero check refuses. A held load writes only y and f.
  assign spec_open = spec_q & ~check_q;

  always_comb begin
    if (~dec_running_q | end_zero)
      first_mode = LOAD_PIPE;
    else if (spec_open)
      first_mode = LOAD_SPEC;
    else
      first_mode = LOAD_HELD;
  end

  assign beat_mode = load_first ? first_mode : load_mode_q;
  assign load_c0   = ld_valid_q & (beat_mode != LOAD_HELD);

  always_ff @(posedge clk) begin
    if (clear)
      load_mode_q <= LOAD_PIPE;
    else if (load_end)
      load_mode_q <= LOAD_PIPE;
    else if (refuse)
      load_mode_q <= LOAD_HELD;
    else if (spec_confirm)
      load_mode_q <= LOAD_PIPE;
    else if (load_first)
      load_mode_q <= first_mode;
  end

  // Keep the configuration and tag of the first beat with the slot
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        clk_slot;
    logic [15:0] tag_q;
    logic [5:0]  weight_q;
    logic [74:0] threshold_q;
    logic [3:0]  limit_q;

    clock_gate u_cg_slot (
      .clk         (clk),
      .enable      (load_first && write_slot_q == s),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    // Take an iteration limit of 0 as 1
    always_ff @(posedge clk_slot) begin
      tag_q       <= ld_tag_q;
      weight_q    <= cfg_weight_q;
      threshold_q <= cfg_threshold_q;
      limit_q     <= cfg_iter_limit_q == 4'd0 ? 4'd1 : cfg_iter_limit_q;
    end

    assign slot_tag_q[s]       = tag_q;
    assign slot_weight_q[s]    = weight_q;
    assign slot_threshold_q[s] = threshold_q;
    assign slot_limit_q[s]     = limit_q;

    always_ff @(posedge clk) begin
      if (load_end && write_slot_q == s)
        slot_frame_err_q[s] <= ld_frame_err_q;
      if (end_decode && check_slot_q == s) begin
        slot_iterations_q[s] <= check_iter_q;
        slot_decoded_q[s]    <= syndrome_zero;
      end
    end
  end

  // Decode issue, stalled while a load column holds C0
  assign dec_issue       = dec_valid_q & ~load_c0;
  assign dec_at_limit    = dec_iter_q == slot_limit_q[dec_slot_q];
  assign dec_last_column = dec_issue & (dec_column_q == LAST_COLUMN);
  assign dec_use_y       = dec_iter_q == 4'd1;
  assign other_busy      = busy_q[~dec_slot_q];
  assign dec_end_limit   = dec_last_column & dec_at_limit;
  assign dec_hold        = dec_last_column & ~dec_at_limit & dec_use_y & other_busy;
  assign dec_start_next  = dec_last_column & ~dec_at_limit & ~(dec_use_y & other_busy) | dec_waiting_q & ~other_busy;

  // Start the held codeword's syndrome pass once the decode has ended and the load is complete
  assign pass_start = pass_pending_q & (end_zero | dec_end_limit | ~dec_running_q);

  always_ff @(posedge clk) begin
    if (clear) begin
      dec_valid_q   <= 1'b0;
      dec_running_q <= 1'b0;
      dec_waiting_q <= 1'b0;
      dec_pass_q    <= 1'b0;
    end else if (refuse) begin
      dec_valid_q   <= 1'b1;
      dec_column_q  <= 6'd2;
    end else if (pass_start) begin
      dec_valid_q   <= 1'b1;
      dec_running_q <= 1'b1;
      dec_waiting_q <= 1'b0;
      dec_pass_q    <= 1'b1;
      dec_column_q  <= 6'd0;
      dec_iter_q    <= 4'd0;
      dec_slot_q    <= pass_slot_q;
    end else if (end_zero) begin
      dec_valid_q   <= 1'b0;
      dec_running_q <= 1'b0;
      dec_waiting_q <= 1'b0;
    end else if (load_end & load_c0) begin
      dec_valid_q   <= 1'b1;
      dec_running_q <= 1'b1;
      dec_pass_q    <= 1'b0;
      dec_column_q  <= 6'd0;
      dec_iter_q    <= 4'd1;
      dec_slot_q    <= write_slot_q;
    end else if (dec_start_next) begin
      dec_valid_q   <= 1'b1;
      dec_waiting_q <= 1'b0;
      dec_pass_q    <= 1'b0;
      dec_column_q  <= 6'd0;
      dec_iter_q    <= dec_iter_q + 4'd1;
    end else if (dec_end_limit) begin
      dec_valid_q   <= 1'b0;
      dec_running_q <= 1'b0;
    end else if (dec_hold) begin
      dec_valid_q   <= 1'b0;
      dec_waiting_q <= 1'b1;
    end else if (dec_issue) begin
      dec_column_q <= dec_column_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      pass_pending_q <= 1'b0;
    else if (load_end & ~load_c0)
      pass_pending_q <= 1'b1;
    else if (pass_start)
      pass_pending_q <= 1'b0;
    if (load_end)
      pass_slot_q <= write_slot_q;
  end

  // Open the speculation window when column 63 of iteration 3 issues under a higher limit
  always_ff @(posedge clk) begin
    if (clear)
      spec_q <= 1'b0;
    else if (dec_last_column & ~dec_pass_q & (dec_iter_q == SPEC_ITERATION) & ~dec_at_limit)
      spec_q <= 1'b1;
    else if (check_q)
      spec_q <= 1'b0;
  end

  // Flip when u >= ceil((T[k] - (x != y ? w[f] : -w[f])) / 2), held to 0..5 so that 5 never flips
  function automatic logic [2:0] flip_level(input logic [4:0] threshold, input logic [2:0] weight, input logic differs);
    logic signed [6:0] base;
    logic signed [6:0] channel;
    logic signed [6:0] bound;
    logic signed [6:0] half;
    base    = {{2{threshold[4]}}, threshold};
    channel = {4'b0000, weight};
    bound   = differs ? base - channel : base + channel;
    half    = (bound + 7'sd1) >>> 1;
    if (half <= 7'sd0)
      return 3'd0;
    else if (half >= 7'sd5)
      return 3'd5;
    else
      return half[2:0];
  endfunction

  function automatic logic [11:0] flip_levels(input logic [4:0] threshold, input logic [5:0] weight);
    return {flip_level(threshold, weight[5:3], 1'b1), flip_level(threshold, weight[2:0], 1'b1),
            flip_level(threshold, weight[5:3], 1'b0), flip_level(threshold, weight[2:0], 1'b0)};
  endfunction

  // Precompute the levels of the first and of the next iteration in two register steps. They are
  // taken only at an iteration start, at least 63 cycles after the slot or the iteration last changed.
  // A syndrome pass runs as iteration 0 of its slot, so the next levels after it are those of T[1].
  logic [4:0]  first_threshold_q;
  logic [5:0]  first_weight_q;
  logic [11:0] first_levels_q;
  logic [4:0]  next_threshold_q;
  logic [5:0]  next_weight_q;
  logic [11:0] next_levels_q;
  logic [11:0] iter_levels_q;

  logic [79:0] next_table;

  // Pad the table to 16 entries, so that k = 15 reads a defined value
  assign next_table = {5'd0, slot_threshold_q[dec_slot_q]};

  always_ff @(posedge clk) begin
    first_threshold_q <= slot_threshold_q[write_slot_q][4:0];
    first_weight_q    <= slot_weight_q[write_slot_q];
    first_levels_q    <= flip_levels(first_threshold_q, first_weight_q);
    next_threshold_q  <= next_table[5 * dec_iter_q +: 5];
    next_weight_q     <= slot_weight_q[dec_slot_q];
    next_levels_q     <= flip_levels(next_threshold_q, next_weight_q);
  end

  always_ff @(posedge clk) begin
    if (load_end & load_c0)
      iter_levels_q <= first_levels_q;
    else if (dec_start_next)
      iter_levels_q <= next_levels_q;
    c1_levels <= iter_levels_q;
  end

  // C0: a load column, a decode column or a column of a syndrome pass
  assign c0_valid  = load_c0 | dec_issue;
  assign c0_load   = load_c0;
  assign c0_pass   = ~load_c0 & dec_pass_q;
  assign c0_first  = load_c0 ? load_first : dec_pass_q & (dec_column_q == 6'd0);
  assign c0_check  = load_c0 ? ld_last_q : dec_column_q == LAST_COLUMN;
  assign c0_limit  = ~load_c0 & dec_at_limit;
  assign c0_noflip = (dec_iter_q < 4'd3 || dec_iter_q == 4'd4) && dec_column_q < 6'd2;
  assign c0_slot   = load_c0 ? write_slot_q : dec_slot_q;
  assign c0_column = load_c0 ? load_column_q : dec_column_q;
  assign c0_iter   = load_c0 ? 4'd0 : dec_iter_q;

  assign yf_read_enable = dec_issue;
  assign yf_read_addr   = {dec_slot_q, dec_column_q};

  // Cancel the decode columns in flight when the zero check ends a decode early, and every
  // column in flight when it refuses a speculative load
  always_ff @(posedge clk) begin
    if (clear) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else begin
      c1_valid <= c0_valid & ~refuse & ~(end_zero & ~c0_load & ~c0_pass);
      c2_valid <= c1_valid & ~refuse & ~(end_zero & ~c1_load & ~c1_pass);
      c3_valid <= c2_valid & ~refuse & ~(end_zero & ~c2_load & ~c2_pass);
    end
  end

  always_ff @(posedge clk) begin
    c1_load   <= c0_load;
    c1_pass   <= c0_pass;
    c1_first  <= c0_first;
    c1_check  <= c0_check;
    c1_limit  <= c0_limit;
    c1_noflip <= c0_noflip;
    c1_use_y  <= dec_use_y | dec_pass_q;
    c1_slot   <= c0_slot;
    c1_column <= c0_column;
    c1_iter   <= c0_iter;

    c2_load        <= c1_load;
    c2_pass        <= c1_pass;
    c2_pass_hard   <= c1_load | c1_pass;
    c2_first       <= c1_first;
    c2_check       <= c1_check;
    c2_limit       <= c1_limit;
    c2_flip_enable <= ~c1_load & ~c1_pass & ~c1_noflip;
    c2_slot        <= c1_slot;
    c2_column      <= c1_column;
    c2_iter        <= c1_iter;

    c3_load   <= c2_load;
    c3_pass   <= c2_pass;
    c3_first  <= c2_first;
    c3_check  <= c2_check;
    c3_limit  <= c2_limit;
    c3_slot   <= c2_slot;
    c3_column <= c2_column;
    c3_iter   <= c2_iter;
  end

  // C3: syndrome update and write-back
  assign c3_active  = c3_valid & ~refuse & ~(end_zero & ~c3_load & ~c3_pass);
  assign c3_replace = c3_first;
  assign c3_addr    = {c3_slot, c3_column};

  // Termination on the registered zero check
  always_ff @(posedge clk) begin
    if (clear)
      check_q <= 1'b0;
    else
      check_q <= c3_active & c3_check;
    check_slot_q  <= c3_slot;
    check_limit_q <= c3_limit;
    check_iter_q  <= c3_iter;
  end

  assign end_zero      = check_q & syndrome_zero & ~check_limit_q;
  assign go_on         = check_q & ~syndrome_zero & ~check_limit_q;
  assign end_decode    = check_q & (syndrome_zero | check_limit_q);
  assign load_window   = dec_issue & dec_at_limit & (dec_column_q >= LOAD_REQUEST);
  assign unload_notice = dec_issue & dec_at_limit & (dec_column_q == UNLOAD_NOTICE);

  // Keep or refuse the speculative load at the zero check of iteration 3
  assign spec_confirm = end_zero & (load_mode_q == LOAD_SPEC);
  assign refuse       = go_on & (load_mode_q == LOAD_SPEC);

  // Unload of the oldest finished slot
  assign ul_start       = ul_grant_q & ul_req & ~ul_run_q;
  assign ul_read        = ul_start | ul_run_q;
  assign ul_read_slot   = ul_run_q ? ul_slot_q : read_slot_q;
  assign ul_read_column = ul_run_q ? ul_column_q : 6'd0;
  assign ul_read_last   = ul_run_q & (ul_column_q == LAST_UNLOAD);

  always_ff @(posedge clk) begin
    if (clear) begin
      ul_run_q <= 1'b0;
    end else if (ul_start) begin
      ul_run_q    <= 1'b1;
      ul_column_q <= 6'd1;
      ul_slot_q   <= read_slot_q;
    end else if (ul_read_last) begin
      ul_run_q <= 1'b0;
    end else if (ul_run_q) begin
      ul_column_q <= ul_column_q + 6'd1;
    end
  end

  // Share the x read port between the decode and the unload
  assign x_read_enable = ul_read | (dec_issue & ~dec_use_y & ~dec_pass_q);
  assign x_read_addr   = ul_read ? {ul_read_slot, ul_read_column} : {dec_slot_q, dec_column_q};

  // Slot states
  always_comb begin
    busy_next      = busy_q;
    finished_next  = finished_q;
    read_slot_next = read_slot_q ^ ul_start;
    if (load_first)
      busy_next[write_slot_q] = 1'b1;
    if (load_first)
      finished_next[write_slot_q] = 1'b0;
    if (unload_notice)
      finished_next[dec_slot_q] = 1'b1;
    if (end_decode)
      finished_next[check_slot_q] = 1'b1;
    if (ul_read_last)
      busy_next[ul_slot_q] = 1'b0;
    if (ul_read_last)
      finished_next[ul_slot_q] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      busy_q      <= 2'b00;
      finished_q  <= 2'b00;
      read_slot_q <= 1'b0;
    end else begin
      busy_q      <= busy_next;
      finished_q  <= finished_next;
      read_slot_q <= read_slot_next;
    end
  end

  // Requests
  assign spec_window = dec_issue & ~dec_pass_q & (dec_iter_q == SPEC_ITERATION) & ~dec_at_limit & (dec_column_q >= LOAD_REQUEST);
  assign spec_free   = spec_window | spec_open;
  assign firm_free   = ~dec_running_q & ~pass_pending_q | load_window | end_zero & ~pass_pending_q;

  // Take ld_valid from the pin here, so that ld_req falls in the cycle after the first beat
  assign request_base = ~ld_valid_pin & ~ld_valid_q & (load_column_q == 6'd0) & ~busy_next[write_slot_q];

  always_ff @(posedge clk) begin
    if (clear) begin
      ld_req  <= 1'b0;
      ld_spec <= 1'b0;
      ul_req  <= 1'b0;
    end else begin
      ld_req  <= request_base & (firm_free | spec_free);
      ld_spec <= request_base & ~firm_free & spec_free;
      ul_req  <= busy_next[read_slot_next] & finished_next[read_slot_next];
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      request_history_q <= 3'd0;
    else
      request_history_q <= {request_history_q[1:0], ld_req};
  end

  // Report idle in a BIST session too, where both slots are held free
  always_ff @(posedge clk) begin
    if (reset)
      st_idle <= 1'b0;
    else
      st_idle <= ~busy_next[0] & ~busy_next[1] & ~ld_valid_q & (load_column_q == 6'd0);
  end

  // Unload beats, two cycles after each read
  always_ff @(posedge clk) begin
    if (clear) begin
      ul_fetch     <= 1'b0;
      fetch_last_q <= 1'b0;
      ul_valid     <= 1'b0;
      ul_last      <= 1'b0;
      ul_tag       <= 16'd0;
      ul_status    <= 8'd0;
    end else begin
      ul_fetch     <= ul_read;
      fetch_last_q <= ul_read_last;
      ul_valid     <= ul_fetch;
      ul_last      <= fetch_last_q;
      ul_tag       <= ul_fetch ? slot_tag_q[fetch_slot_q] : 16'd0;
      if (fetch_last_q)
        ul_status <= {2'b00, slot_frame_err_q[fetch_slot_q], slot_decoded_q[fetch_slot_q], slot_iterations_q[fetch_slot_q]};
      else
        ul_status <= 8'd0;
    end
    fetch_slot_q <= ul_read_slot;
  end

  // Invariants of the schedule
  // A random power-up state breaks them until the first reset, which the top's synchronizer, the
  // power sequencer and rst_q deliver here at the fifth edge, so each is checked only after four
  // cycles in which it held or clear was asserted. The first violation after a reset still fires.
  // The last step repeats the earlier ones through $past because Verilator evaluates every step of
  // a nested implication in the cycle before the check. An unknown clear excuses a cycle but does
  // not count as a reset that has acted.
  property holds_after_clear(invariant);
    @(posedge clk) (clear === 1'b1 || invariant) |=> (clear === 1'b1 || invariant) |=> (clear === 1'b1 || invariant)
      |=> $past(clear === 1'b1 || invariant, 3) && $past(clear === 1'b1 || invariant, 2) && $past(clear === 1'b1 || invariant)
          && (clear === 1'b1 || invariant)
      |=> clear !== 1'b0 || invariant;
  endproperty

  // A load answers a request that was high at most three cycles before its first beat
  assert property (holds_after_clear(ld_valid_pin && !ld_valid_q && load_column_q == 6'd0 -> ld_req || request_history_q != 3'd0));
  assert property (holds_after_clear(load_first && dec_running_q -> dec_iter_q == SPEC_ITERATION + 4'd1 && !dec_pass_q));
  assert property (holds_after_clear(ld_spec -> ld_req));
  assert property (holds_after_clear(load_c0 && dec_valid_q -> spec_open || check_q));
  assert property (holds_after_clear(ld_last_q && ld_valid_q -> load_column_q == LAST_COLUMN));
  assert property (holds_after_clear(ul_read -> !(dec_issue && !dec_use_y && !dec_pass_q)));
  assert property (holds_after_clear(c3_valid && c3_load && c3_first && load_mode_q == LOAD_SPEC -> check_q));
  assert property (holds_after_clear(pass_start -> busy_q[pass_slot_q] && !finished_q[pass_slot_q] && !ld_valid_q));
  assert property (holds_after_clear(ld_valid_q && !load_c0 -> busy_q[write_slot_q] || load_first));
  assert property (holds_after_clear(ul_grant_q -> ul_req && !ul_run_q));

  // Speculation outcomes
  cover property (@(posedge clk) spec_confirm);
  cover property (@(posedge clk) refuse);
  cover property (@(posedge clk) load_first && first_mode == LOAD_HELD);
  cover property (@(posedge clk) pass_start);

endmodule
