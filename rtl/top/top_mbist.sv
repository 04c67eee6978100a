// Top memory BIST controller

module top_mbist (
  input  logic           clk,
  input  logic           rst,
  input  logic           trst_n,
  input  logic           mbist_req,
  input  logic [4:0]     read_sel,
  input  logic           read_req,
  input  logic           iso_en,
  input  logic           fifo_empty,
  input  logic           engines_empty,
  input  logic           egress_empty,
  output logic           ingress_stop,
  output logic           bist_active,
  output logic           bist_run,
  output logic           fifo_clear,
  output logic           eng_bist_en,
  output logic           eng_bist_start,
  output logic [2:0]     eng_bist_sel,
  output logic           record_read,
  output logic [3:0]     eng_bist_mask,
  input  logic [3:0]     eng_bist_done,
  input  logic [3:0]     eng_bist_fail,
  input  logic [4*72-1:0] eng_bist_log,
  output logic           in_enable,
  output logic           in_write,
  output logic [7:0]     in_addr,
  output logic [127:0]   in_wdata,
  input  logic [4*128-1:0] in_rdata,
  output logic           eg_read,
  output logic [6:0]     eg_raddr,
  output logic           eg_write,
  output logic [6:0]     eg_waddr,
  output logic [63:0]    eg_wdata,
  input  logic [2*64-1:0] eg_rdata,
  input  logic [23:0]    sticky_status,
  output logic [7:0]     mbist_status,
  output logic [136:0]   read_record,
  output logic           record_valid
);

  typedef enum logic [2:0] {
    S_IDLE   = 3'd0,
    S_DRAIN  = 3'd1,
    S_LAUNCH = 3'd2,
    S_RUN    = 3'd3,
    S_FINISH = 3'd4
  } state_t;

  // Sources of a read record
  typedef enum logic [3:0] {
    R_INGRESS0 = 4'd0,
    R_INGRESS1 = 4'd1,
    R_INGRESS2 = 4'd2,
    R_INGRESS3 = 4'd3,
    R_EGRESS0  = 4'd4,
    R_EGRESS1  = 4'd5,
    R_ENGINE   = 4'd6,
    R_STICKY   = 4'd7,
    R_NONE     = 4'd8
  } source_t;

  state_t       state;
  logic [6:0]   settle_count;
  logic         trst_ok;
  logic         start_req;
  logic         start_armed;
  logic         start_rise;
  logic         refuse;
  logic         drained;
  logic         top_done;
  logic         engines_done;
  logic [3:0]   not_tested;
  logic         done;
  logic         fail;
  logic         refused;
  logic         seq_start;

  logic         in_read;
  logic         in_data;
  logic         in_check_valid;
  logic         in_check_expected;
  logic [7:0]   in_log_addr;
  logic         in_done;
  logic         eg_enable;
  logic         eg_data;
  logic         eg_check_valid;
  logic         eg_check_expected;
  logic [6:0]   eg_log_addr;
  logic         eg_done;

  logic [3:0]   in_failed;
  logic [7:0]   in_fail_addr [4];
  logic [127:0] in_fail_bits [4];
  logic [1:0]   eg_failed;
  logic [6:0]   eg_fail_addr [2];
  logic [63:0]  eg_fail_bits [2];

  logic         read_toggle;
  logic         read_seen;
  logic         read_start;
  logic         read_busy;
  logic [3:0]   read_count;
  logic [4:0]   read_index;
  logic         read_decoded;
  source_t      read_source;
  logic [1:0]   read_engine;
  logic [4:0]   engine_base;
  logic [1:0]   engine_index;
  logic [23:0]  sticky_held;
  logic         log_blank;
  logic [136:0] record_next;
  logic [136:0] record_pick;
  logic         record_load;
  logic [71:0]  engine_log;

  // Synchronize the TAP requests
  sync_2ff u_trst_sync (
    .clk(clk),
    .async_in(trst_n),
    .sync_out(trst_ok)
  );

  sync_2ff u_start_sync (
    .clk(clk),
    .async_in(mbist_req),
    .sync_out(start_req)
  );

  sync_2ff u_read_sync (
    .clk(clk),
    .async_in(read_req),
    .sync_out(read_toggle)
  );

  // Accept a start only on a rise seen after the request was low outside both resets
  always_ff @(posedge clk) begin
    if (rst) begin
      start_armed <= 1'b0;
    end else begin
      start_armed <= trst_ok && !start_req;
    end
  end

  assign start_rise = start_armed && start_req && trst_ok;

  // Decide between refusal, waiting and the run
  // Isolated engines cannot take the queued codewords, so such a start is refused.
  // Register the drain state, because the empty flags come from across the die
  // and DRAIN waits 128 cycles before it decides anyway
  always_ff @(posedge clk) begin
    refuse <= iso_en && !fifo_empty;
    drained <= fifo_empty && engines_empty && egress_empty;
  end
  assign top_done = in_done && eg_done;
  assign engines_done = &(eng_bist_done | ~eng_bist_mask);

  // Sequence the session
  // DRAIN waits 128 cycles before it decides, so that the power sequencer has frozen
  // iso_en, ingress_stop has taken effect, and done has stayed low long enough for
  // the TAP to see it fall before status bits 7:2 change. The launch clears the logs,
  // so it waits for a record read to end.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      settle_count <= 7'd0;
      bist_active <= 1'b0;
      bist_run <= 1'b0;
      fifo_clear <= 1'b0;
      eng_bist_start <= 1'b0;
      eng_bist_mask <= 4'd0;
      seq_start <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      refused <= 1'b0;
      not_tested <= 4'd0;
    end else begin
      seq_start <= 1'b0;
      eng_bist_start <= 1'b0;
      fifo_clear <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start_rise) begin
            state <= S_DRAIN;
            settle_count <= 7'd0;
            bist_active <= 1'b1;
            done <= 1'b0;
          end
        end
        S_DRAIN: begin
          if (settle_count != 7'd127) begin
            settle_count <= settle_count + 7'd1;
          end else if (refuse) begin
            state <= S_IDLE;
            bist_active <= 1'b0;
            done <= 1'b1;
            fail <= 1'b0;
            refused <= 1'b1;
            not_tested <= 4'hF;
          end else if (drained && !read_busy && !read_start) begin
            state <= S_LAUNCH;
            bist_run <= 1'b1;
            eng_bist_mask <= {4{!iso_en}};
            seq_start <= 1'b1;
          end
        end
        S_LAUNCH: begin
          state <= S_RUN;
          eng_bist_start <= 1'b1;
        end
        // The engines' done is read only after the ingress March (2,560 cycles), far
        // beyond the round trip in which a done of the last session is replaced.
        S_RUN: begin
          if (top_done && engines_done) begin
            state <= S_FINISH;
            bist_run <= 1'b0;
            fifo_clear <= 1'b1;
            fail <= (|in_failed) || (|eg_failed) || (|(eng_bist_fail & eng_bist_mask));
            refused <= 1'b0;
            not_tested <= ~eng_bist_mask;
          end
        end
        S_FINISH: begin
          state <= S_IDLE;
          bist_active <= 1'b0;
          done <= 1'b1;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Drive the ingress stop and the engines' session from the same registers
  assign ingress_stop = bist_active;
  assign eng_bist_en = bist_run;

  assign mbist_status = {not_tested, refused, fail, done, bist_active};

  // Run March C- on the ingress macros
  march_seq #(.ADDR_BITS(8)) u_ingress_seq (
    .clk(clk),
    .rst(rst),
    .start(seq_start),
    .op_enable(in_enable),
    .op_read(in_read),
    .op_write(in_write),
    .op_addr(in_addr),
    .op_data(in_data),
    .check_valid(in_check_valid),
    .check_expected(in_check_expected),
    .log_addr(in_log_addr),
    .done(in_done)
  );

  assign in_wdata = {128{in_data}};

  for (genvar macro = 0; macro < 4; macro++) begin : g_ingress_log
    march_log #(.ADDR_BITS(8), .DATA_BITS(128)) u_log (
      .clk(clk),
      .rst(rst),
      .clear(seq_start),
      .check_valid(in_check_valid),
      .check_expected(in_check_expected),
      .log_addr(in_log_addr),
      .read_data(in_rdata[128*macro +: 128]),
      .failed(in_failed[macro]),
      .fail_addr(in_fail_addr[macro]),
      .fail_bits(in_fail_bits[macro])
    );
  end

  // Run March C- on the egress macros
  march_seq #(.ADDR_BITS(7)) u_egress_seq (
    .clk(clk),
    .rst(rst),
    .start(seq_start),
    .op_enable(eg_enable),
    .op_read(eg_read),
    .op_write(eg_write),
    .op_addr(eg_raddr),
    .op_data(eg_data),
    .check_valid(eg_check_valid),
    .check_expected(eg_check_expected),
    .log_addr(eg_log_addr),
    .done(eg_done)
  );

  assign eg_waddr = eg_raddr;
  assign eg_wdata = {64{eg_data}};

  for (genvar macro = 0; macro < 2; macro++) begin : g_egress_log
    march_log #(.ADDR_BITS(7), .DATA_BITS(64)) u_log (
      .clk(clk),
      .rst(rst),
      .clear(seq_start),
      .check_valid(eg_check_valid),
      .check_expected(eg_check_expected),
      .log_addr(eg_log_addr),
      .read_data(eg_rdata[64*macro +: 64]),
      .failed(eg_failed[macro]),
      .fail_addr(eg_fail_addr[macro]),
      .fail_bits(eg_fail_bits[macro])
    );
  end

  // Detect a read request
  // A toggle during rst or while the test reset is low is dropped, because the
  // seen copy follows the request in every cycle.
  always_ff @(posedge clk) begin
    read_seen <= read_toggle;
  end

  assign read_start = (read_toggle != read_seen) && trst_ok && !rst;

  // Decode the record index
  always_comb begin
    if (read_index >= 5'd24) begin
      engine_base = 5'd24;
      engine_index = 2'd3;
    end else if (read_index >= 5'd18) begin
      engine_base = 5'd18;
      engine_index = 2'd2;
    end else if (read_index >= 5'd12) begin
      engine_base = 5'd12;
      engine_index = 2'd1;
    end else begin
      engine_base = 5'd6;
      engine_index = 2'd0;
    end
  end

  // Load the record after the engine round trip
  // READ_SEL is static once its toggle has passed the synchronizer.
  always_ff @(posedge clk) begin
    if (rst || !trst_ok) begin
      read_busy <= 1'b0;
      read_count <= 4'd0;
      read_index <= 5'd0;
      read_decoded <= 1'b0;
      read_source <= R_NONE;
      read_engine <= 2'd0;
      eng_bist_sel <= 3'd0;
      record_valid <= 1'b0;
    end else if (read_start) begin
      read_busy <= 1'b1;
      read_count <= 4'd0;
      read_index <= read_sel;
      read_decoded <= 1'b0;
      record_valid <= 1'b0;
    end else if (read_busy) begin
      read_count <= read_count + 4'd1;
      read_decoded <= 1'b1;
      if (!read_decoded) begin
        if (log_blank && read_index <= 5'd29) begin
          read_source <= R_NONE;
        end else if (read_index <= 5'd3) begin
          read_source <= source_t'({2'b00, read_index[1:0]});
        end else if (read_index <= 5'd5) begin
          read_source <= read_index[0] ? R_EGRESS1 : R_EGRESS0;
        end else if (read_index <= 5'd29) begin
          read_source <= R_ENGINE;
          read_engine <= engine_index;
          eng_bist_sel <= 3'(read_index - engine_base);
        end else if (read_index == 5'd31) begin
          read_source <= R_STICKY;
        end else begin
          read_source <= R_NONE;
        end
      end
      if (read_count == 4'd11) begin
        read_busy <= 1'b0;
        record_valid <= 1'b1;
      end
    end
  end

  // Hold the counts from the cycle that starts a read
  // The counts change in any cycle, so the record takes this copy, which is static
  // for the whole read and gives each count as it stood when the read began. A log
  // read that starts while BIST runs gives 0, because the logs change during a run.
  always_ff @(posedge clk) begin
    if (read_start) begin
      sticky_held <= sticky_status;
      log_blank <= bist_run;
    end
  end

  // Select the record
  assign engine_log = eng_bist_log[72*read_engine +: 72];

  always_comb begin
    record_next = '0;
    case (read_source)
      R_INGRESS0, R_INGRESS1, R_INGRESS2, R_INGRESS3: begin
        record_next = {in_fail_bits[read_source[1:0]], in_fail_addr[read_source[1:0]], in_failed[read_source[1:0]]};
      end
      R_EGRESS0, R_EGRESS1: begin
        record_next[72:0] = {eg_fail_bits[read_source[0]], 1'b0, eg_fail_addr[read_source[0]], eg_failed[read_source[0]]};
      end
      R_ENGINE: begin
        record_next[72:0] = {engine_log[71:8], 1'b0, engine_log[7:0]};
      end
      R_STICKY: begin
        record_next[23:0] = sticky_held;
      end
      default: begin
      end
    endcase
  end

  // Register the selection and the load a cycle ahead, because the logs stand by their
  // macros and partitions across the die. Sources are static from count 5 on.
  always_ff @(posedge clk) begin
    record_pick <= record_next;
  end

  always_ff @(posedge clk) begin
    if (rst || !trst_ok) begin
      record_load <= 1'b0;
    end else begin
      record_load <= read_busy && read_count == 4'd10 && !read_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_record <= '0;
    end else if (record_load && !read_start) begin
      read_record <= record_pick;
    end
  end

  // Assertions
  // A random power-up state breaks the invariants below until the synchronized reset arrives at the
  // third edge, so each is checked only after two cycles in which it held or rst was asserted.
  // The first violation after a reset still fires. The second step repeats the first through
  // $past because Verilator evaluates every step of a nested implication in the cycle before the
  // check. An unknown rst excuses a cycle but does not count as a reset that has acted.
  property holds_after_reset(invariant);
    @(posedge clk) (rst === 1'b1 || invariant) |=> $past(rst === 1'b1 || invariant) && (rst === 1'b1 || invariant)
      |=> rst !== 1'b0 || invariant;
  endproperty

  // The record selection is timed as a four-cycle path into the capture at count 10.
  // An engine's log reaches the selection four registers after eng_bist_sel, in count 5,
  // and power_seq does not change the clamps while record_read is high.
  a_record_stable: assert property (holds_after_reset(read_busy && read_count >= 4'd6 && read_count <= 4'd10
    -> $stable(record_next)));

  assign record_read = read_busy;

  // Check the session invariants
  launch_outside_read: assert property (holds_after_reset(seq_start -> !read_busy));
  run_without_traffic: assert property (holds_after_reset(bist_run -> fifo_empty && engines_empty && egress_empty));
  macros_only_in_run: assert property (holds_after_reset(in_read || in_write || eg_enable -> bist_run));
  run_inside_session: assert property (holds_after_reset(bist_run || fifo_clear -> bist_active));
  start_inside_enable: assert property (holds_after_reset(eng_bist_start -> eng_bist_en));
  // This one waits until both flags are known, which a four-state run from an unknown
  // state reaches only at the first reset.
  done_and_busy_exclusive: assert property (holds_after_reset($isunknown({done, bist_active}) || !(done && bist_active)));

endmodule
