// Decoder rail sequencer

module power_seq (
  input  logic       clk,
  input  logic       rst,
  input  logic       pmc_down_req,
  input  logic       pmc_rail_ok,
  input  logic       scan_mode,
  input  logic [3:0] engine_busy,
  input  logic       bist_active,
  input  logic       record_read,
  input  logic       block_idle,
  output logic       iso_en,
  output logic [3:0] engine_iso,
  output logic       scan_iso,
  output logic [3:0] eng_rst_n,
  output logic       dispatch_hold,
  output logic       pmc_down_ack,
  output logic       pmc_idle
);

  typedef enum logic [2:0] {
    S_OFF     = 3'd0,
    S_WAKE    = 3'd1,
    S_RELEASE = 3'd2,
    S_ON      = 3'd3,
    S_DRAIN   = 3'd4,
    S_ISOLATE = 3'd5,
    S_SLEEP   = 3'd6
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [3:0] count;
  logic       count_end;
  logic       down_req;
  logic       rail_ok;
  logic       ack;
  logic       idle;

  // Synchronize the power controller
  sync_2ff #(.WIDTH(2)) u_pmc_sync (
    .clk(clk),
    .async_in({pmc_rail_ok, pmc_down_req}),
    .sync_out({rail_ok, down_req})
  );

  // Decode the end of each timed state
  always_comb begin
    case (state)
      S_WAKE:    count_end = (count == 4'd15);
      S_RELEASE: count_end = (count == 4'd3);
      S_ISOLATE: count_end = (count == 4'd1);
      S_SLEEP:   count_end = (count == 4'd15);
      default:   count_end = 1'b0;
    endcase
  end

  // Select the next state
  // BIST freezes every state except DRAIN, which returns to ON so that dispatch can
  // empty the FIFO for the BIST; the power-down then restarts after the BIST. The
  // clamps neither close nor open while the TAP's record read takes an engine's log
  // through them, so DRAIN and RELEASE wait for the read to end.
  always_comb begin
    state_next = state;
    case (state)
      S_OFF: begin
        if (rail_ok && !down_req && !bist_active) begin
          state_next = S_WAKE;
        end
      end
      S_WAKE: begin
        if (count_end && !bist_active) begin
          state_next = S_RELEASE;
        end
      end
      S_RELEASE: begin
        if (count_end && !bist_active && !record_read) begin
          state_next = S_ON;
        end
      end
      S_ON: begin
        if (down_req && !bist_active) begin
          state_next = S_DRAIN;
        end
      end
      S_DRAIN: begin
        if (!down_req || bist_active) begin
          state_next = S_ON;
        end else if (engine_busy == 4'd0 && !record_read) begin
          state_next = S_ISOLATE;
        end
      end
      S_ISOLATE: begin
        if (count_end && !bist_active) begin
          state_next = down_req ? S_SLEEP : S_RELEASE;
        end
      end
      S_SLEEP: begin
        if (count_end && !bist_active) begin
          state_next = down_req ? S_OFF : S_WAKE;
        end
      end
      default: begin
        state_next = S_OFF;
      end
    endcase
  end

  // Advance the state and its cycle count
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_OFF;
      count <= 4'd0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        count <= 4'd0;
      end else if (!bist_active && !count_end) begin
        count <= count + 4'd1;
      end
    end
  end

  // Register the outputs from the next state
  // Each partition gets its own copy of the reset and of the clamp control, placed beside
  // it, so that no single register drives wires to all four. The clamps of the
  // partitions' scan outputs take a copy of their own.
  always_ff @(posedge clk) begin
    if (rst) begin
      iso_en <= 1'b1;
      engine_iso <= 4'hf;
      scan_iso <= 1'b1;
      eng_rst_n <= 4'h0;
      dispatch_hold <= 1'b1;
      ack <= 1'b1;
      idle <= 1'b0;
    end else begin
      iso_en <= (state_next != S_ON) && (state_next != S_DRAIN);
      engine_iso <= {4{(state_next != S_ON) && (state_next != S_DRAIN)}};
      scan_iso <= (state_next != S_ON) && (state_next != S_DRAIN);
      eng_rst_n <= {4{(state_next == S_RELEASE) || (state_next == S_ON) || (state_next == S_DRAIN) || (state_next == S_ISOLATE)}};
      dispatch_hold <= (state_next != S_ON);
      ack <= (state_next == S_OFF) || (state_next == S_WAKE) || (state_next == S_RELEASE);
      idle <= block_idle;
    end
  end

  // Hold the power controller outputs low during scan
  assign pmc_down_ack = ack & ~scan_mode;
  assign pmc_idle = idle & ~scan_mode;

  // Check the sequence
  // A random power-up state breaks some of these invariants until the synchronized reset arrives
  // at the third edge, so each of those is checked only after two cycles in which it held or rst
  // was asserted. The first violation after a reset still fires. The second step repeats the first
  // through $past because Verilator evaluates every step of a nested implication in the cycle
  // before the check. An unknown rst excuses a cycle but does not count as a reset that has acted.
  property holds_after_reset(invariant);
    @(posedge clk) (rst === 1'b1 || invariant) |=> $past(rst === 1'b1 || invariant) && (rst === 1'b1 || invariant)
      |=> rst !== 1'b0 || invariant;
  endproperty

  state_legal: assert property (holds_after_reset(state inside {S_OFF, S_WAKE, S_RELEASE, S_ON, S_DRAIN, S_ISOLATE, S_SLEEP}));

  // Each antecedent repeats the reset so that a check stays vacuous while the
  // synchronized reset is still unknown in a four-state simulation.
  successor_off: assert property (@(posedge clk) disable iff (rst)
    !rst && state == S_OFF |=> state inside {S_OFF, S_WAKE});
  successor_wake: assert property (@(posedge clk) disable iff (rst)
    !rst && state == S_WAKE |=> state inside {S_WAKE, S_RELEASE});
  successor_release: assert property (@(posedge clk) disable iff (rst)
    !rst && state == S_RELEASE |=> state inside {S_RELEASE, S_ON});
  successor_on: assert property (@(posedge clk) disable iff (rst)
    !rst && state == S_ON |=> state inside {S_ON, S_DRAIN});
  successor_drain: assert property (@(posedge clk) disable iff (rst)
    !rst && state == S_DRAIN |=> state inside {S_DRAIN, S_ON, S_ISOLATE});
  successor_isolate: assert property (@(posedge clk) disable iff (rst)
    !rst && state == S_ISOLATE |=> state inside {S_ISOLATE, S_SLEEP, S_RELEASE});
  successor_sleep: assert property (@(posedge clk) disable iff (rst)
    !rst && state == S_SLEEP |=> state inside {S_SLEEP, S_OFF, S_WAKE});

  // The rail may be off while ack is high, so ack falls only after a full restore
  ack_falls_after_restore: assert property (holds_after_reset($past(rst === 1'b0 && ack && state != S_RELEASE) -> ack));
  restore_needs_rail: assert property (@(posedge clk) disable iff (rst)
    !rst && state == S_OFF && state_next == S_WAKE |-> rail_ok);

  bist_holds_state: assert property (holds_after_reset(bist_active && state != S_DRAIN -> state_next == state));
  bist_blocks_isolate: assert property (holds_after_reset(bist_active && state == S_DRAIN -> state_next != S_ISOLATE));
  bist_withholds_ack: assert property (holds_after_reset($past(rst === 1'b0 && bist_active && !ack) -> !ack));

  outputs_follow_state: assert property (holds_after_reset(iso_en == !(state inside {S_ON, S_DRAIN})
    && dispatch_hold == (state != S_ON)));
  copies_follow_state: assert property (holds_after_reset(engine_iso == {4{iso_en}} && scan_iso == iso_en
    && (eng_rst_n == 4'h0 || eng_rst_n == 4'hf)));

endmodule
