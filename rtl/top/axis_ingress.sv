// AXI4-Stream ingress and data FIFO

module axis_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [16:0]  s_axis_tuser,
  input  logic         s_axis_tlast,

  input  logic         ingress_stop,
  input  logic         fifo_clear,
  output logic         fifo_empty,
  output logic [7:0]   cfg_extra_beats,

  output logic         read_phase,
  output logic         entry_valid,
  input  logic         entry_read,
  output logic [511:0] entry_data,

  output logic         head_valid,
  output logic         head_config,
  output logic [15:0]  head_tag,
  output logic         head_done,
  output logic         head_frame_err,
  input  logic         head_pop,

  input  logic         bist_run,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [511:0] bist_rdata
);

  localparam int ENTRIES = 256;
  localparam int DESCRIPTORS = 16;
  localparam logic [255:0] FILL_BEAT = {{128{1'b1}}, {128{1'b0}}};

  // Write and read cycles
  logic phase;

  always_ff @(posedge clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  assign read_phase = phase;

  // Port side beat position
  logic       ready_q;
  logic       accept;
  logic [6:0] port_index;
  logic [6:0] port_index_next;
  logic       port_config;
  logic       port_config_next;
  logic       port_first;
  logic       beat_config;

  assign s_axis_tready = ready_q & ~port_rst;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign port_first = (port_index == 7'd0);
  assign beat_config = port_first ? s_axis_tuser[16] : port_config;

  // Saturate the index at 64, where every further beat is dropped
  always_comb begin
    port_index_next = port_index;
    port_config_next = port_config;
    if (accept) begin
      port_config_next = beat_config;
      if (s_axis_tlast)
        port_index_next = 7'd0;
      else if (port_index != 7'd64)
        port_index_next = port_index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_index <= 7'd0;
      port_config <= 1'b0;
    end else begin
      port_index <= port_index_next;
      port_config <= port_config_next;
    end
  end

  // Input register
  logic         in_valid;
  logic         in_hold;
  logic [255:0] in_data;
  logic [15:0]  in_tag;
  logic         in_last;
  logic [6:0]   in_index;
  logic         in_config;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= accept | in_hold;
  end

  // Classify the beat as it is taken, so that the write selects come from registers
  logic in_first;
  logic in_keep;
  logic in_pair;
  logic in_pad;
  logic in_complete;
  logic in_frame_err;
  logic port_keep;
  logic port_pad;
  logic take_beat;
  logic [4:0] fill_count;
  logic [4:0] fill_count_next;
  logic pending;

  assign port_keep = beat_config ? port_first : ~port_index[6];
  assign port_pad = port_keep & ~port_index[0] & (beat_config | s_axis_tlast);

  always_ff @(posedge clk) begin
    if (!in_hold) begin
      in_data <= s_axis_tdata;
      in_tag <= s_axis_tuser[15:0];
      in_last <= s_axis_tlast;
      in_index <= port_index;
      in_config <= beat_config;
      in_first <= port_first;
      in_keep <= port_keep;
      in_pair <= port_keep & port_index[0];
      in_pad <= port_pad;
      in_complete <= beat_config ? port_first : port_keep & (s_axis_tlast | (port_index == 7'd63));
      in_frame_err <= ~beat_config & ~(s_axis_tlast & (port_index == 7'd63));
    end
  end

  assign in_hold = in_valid & (fill_count != 5'd0);
  assign take_beat = in_valid & ~in_hold;

  // Entry writes, in write cycles only
  logic write_pair;
  logic defer_pair;
  logic write_pad;
  logic defer_pad;
  logic write_pending;
  logic write_fill;
  logic write_now;
  logic [255:0] hold_beat;
  logic [255:0] pending_low;
  logic [255:0] pending_high;
  logic [255:0] low_beat;
  logic [255:0] high_beat;

  assign write_pair = take_beat & in_pair & ~phase;
  assign defer_pair = take_beat & in_pair & phase;
  assign write_pad = take_beat & in_pad & ~phase & ~pending;
  assign defer_pad = take_beat & in_pad & (phase | pending);
  assign write_pending = pending & ~phase;
  assign write_fill = (fill_count != 5'd0) & ~phase & ~pending;
  assign write_now = write_pair | write_pad | write_pending | write_fill;

  always_ff @(posedge clk) begin
    if (take_beat & in_keep & ~in_index[0])
      hold_beat <= in_data;
  end

  // Defer an entry that meets a read cycle, or a single-beat entry that meets
  // a pending one. A packet that starts in the other phase then has every pair
  // written a cycle late, so no beat is refused for the phase.
  always_ff @(posedge clk) begin
    if (rst | fifo_clear)
      pending <= 1'b0;
    else if (defer_pad | defer_pair)
      pending <= 1'b1;
    else if (write_pending)
      pending <= 1'b0;
  end

  // Keep a deferred entry apart from the beat that waits for its pair
  always_ff @(posedge clk) begin
    if (defer_pair) begin
      pending_low <= hold_beat;
      pending_high <= in_data;
    end else if (defer_pad) begin
      pending_low <= in_data;
      pending_high <= FILL_BEAT;
    end
  end

  // Fill a short codeword up to 32 entries
  always_comb begin
    fill_count_next = fill_count;
    if (take_beat & in_keep & in_last & ~in_config)
      fill_count_next = 5'd31 - in_index[5:1];
    else if (write_fill)
      fill_count_next = fill_count - 5'd1;
  end

  always_ff @(posedge clk) begin
    if (rst | fifo_clear)
      fill_count <= 5'd0;
    else
      fill_count <= fill_count_next;
  end

  // Select the data from registers alone; it counts only where a write is made
  always_comb begin
    if (pending)
      low_beat = pending_low;
    else if (fill_count != 5'd0)
      low_beat = FILL_BEAT;
    else if (in_valid & in_pad)
      low_beat = in_data;
    else
      low_beat = hold_beat;
  end

  always_comb begin
    if (pending)
      high_beat = pending_high;
    else if (in_valid & in_pair)
      high_beat = in_data;
    else
      high_beat = FILL_BEAT;
  end

  // FIFO pointers and occupancy
  logic [7:0] write_ptr;
  logic [7:0] read_ptr;
  logic [8:0] stored;
  logic [8:0] reserved;
  logic [8:0] reserve_size;

  assign reserve_size = in_config ? 9'd1 : 9'd32;

  logic [8:0] reserved_after_beat;

  assign reserved_after_beat = reserved + ((take_beat & in_first) ? reserve_size : 9'd0);

  // Select between precomputed values, because the read comes late from dispatch
  always_ff @(posedge clk) begin
    if (rst | fifo_clear) begin
      write_ptr <= 8'd0;
      read_ptr <= 8'd0;
      stored <= 9'd0;
      reserved <= 9'd0;
    end else begin
      if (write_now)
        write_ptr <= write_ptr + 8'd1;
      if (entry_read)
        read_ptr <= read_ptr + 8'd1;
      if (write_now)
        stored <= stored + 9'd1;
      else if (entry_read)
        stored <= stored - 9'd1;
      if (entry_read)
        reserved <= reserved_after_beat - 9'd1;
      else
        reserved <= reserved_after_beat;
    end
  end

  assign entry_valid = (stored != 9'd0);

  // Macros with their BIST muxes
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_addr;
  logic [511:0] macro_wdata;
  logic [511:0] macro_rdata;

  assign macro_enable = bist_run ? bist_enable : (write_now | entry_read);
  assign macro_write = bist_run ? bist_write : write_now;
  assign macro_addr = bist_run ? bist_addr : (phase ? read_ptr : write_ptr);
  assign macro_wdata = bist_run ? {4{bist_wdata}} : {high_beat, low_beat};

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_1p_256x128 u_ram (
      .clk          (clk),
      .enable       (macro_enable),
      .write_enable (macro_write),
      .addr         (macro_addr),
      .write_data   (macro_wdata[128*m +: 128]),
      .read_data    (macro_rdata[128*m +: 128])
    );
  end

  assign entry_data = macro_rdata;
  assign bist_rdata = macro_rdata;

  // Descriptor FIFO
  logic [DESCRIPTORS-1:0] desc_config;
  logic [DESCRIPTORS-1:0] desc_done;
  logic [DESCRIPTORS-1:0] desc_err;
  logic [15:0]            desc_tag [DESCRIPTORS];
  logic [3:0]             desc_write_ptr;
  logic [3:0]             desc_read_ptr;
  logic [3:0]             desc_current;
  logic [4:0]             desc_used;

  always_ff @(posedge clk) begin
    if (rst | fifo_clear) begin
      desc_write_ptr <= 4'd0;
      desc_read_ptr <= 4'd0;
      desc_used <= 5'd0;
    end else begin
      desc_write_ptr <= desc_write_ptr + {3'd0, take_beat & in_first};
      desc_read_ptr <= desc_read_ptr + {3'd0, head_pop};
      desc_used <= desc_used + {4'd0, take_beat & in_first} - {4'd0, head_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat & in_first)
      desc_current <= desc_write_ptr;
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      if (take_beat & in_first & (desc_write_ptr == 4'(d))) begin
        desc_config[d] <= in_config;
        desc_tag[d] <= in_tag;
        desc_done[d] <= in_complete;
        desc_err[d] <= in_complete & in_frame_err;
      end else if (take_beat & ~in_first & in_complete & (desc_current == 4'(d))) begin
        desc_done[d] <= 1'b1;
        desc_err[d] <= in_frame_err;
      end
    end
  end

  assign head_valid = (desc_used != 5'd0);
  assign head_config = desc_config[desc_read_ptr];
  assign head_tag = desc_tag[desc_read_ptr];
  assign head_done = desc_done[desc_read_ptr];
  assign head_frame_err = desc_err[desc_read_ptr];

  // Extra beats of configuration packets
  always_ff @(posedge clk) begin
    if (rst)
      cfg_extra_beats <= 8'd0;
    else if (take_beat & in_config & (in_index == 7'd1) & (cfg_extra_beats != 8'hff))
      cfg_extra_beats <= cfg_extra_beats + 8'd1;
  end

  // Room for a new packet, counting the first beats not yet reserved
  logic [8:0] room;
  logic [4:0] desc_room;
  logic       port_first_taken;
  logic       room_ok;
  logic       desc_ok;
  logic       next_first;
  logic       ready_next;

  assign room = 9'(ENTRIES) - reserved - ((in_valid & in_first) ? reserve_size : 9'd0);
  assign desc_room = 5'(DESCRIPTORS) - desc_used - {4'd0, in_valid & in_first};
  assign port_first_taken = accept & port_first;

  always_comb begin
    if (!port_first_taken)
      room_ok = (room >= 9'd32);
    else if (s_axis_tuser[16])
      room_ok = (room >= 9'd33);
    else
      room_ok = (room >= 9'd64);
  end

  assign desc_ok = port_first_taken ? (desc_room >= 5'd2) : (desc_room >= 5'd1);
  assign next_first = (port_index_next == 7'd0);

  // Foresee the deferral of a single beat as the port takes it
  // The port then refuses the next beat, because a second single beat behind a
  // deferred one could meet the full pending register in a read cycle.
  logic defer_ahead;

  assign defer_ahead = accept & port_pad & (~phase | pending | defer_pad | defer_pair);

  // Hold the port for a short codeword's fill and for a deferred single beat
  always_comb begin
    if ((fill_count_next != 5'd0) | defer_ahead)
      ready_next = 1'b0;
    else if (next_first)
      ready_next = room_ok & desc_ok & ~ingress_stop;
    else
      ready_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

  assign fifo_empty = (reserved == 9'd0) & (desc_used == 5'd0) & (port_index == 7'd0) & ~in_valid & ~pending & (fill_count == 5'd0);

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

  // The BIST select into the macros is timed as a two-cycle path
  a_idle_at_bist_switch: assert property (holds_after_reset(!$changed(bist_run)
    || !bist_enable && !(write_now | entry_read)));
  a_no_accept_while_held: assert property (@(posedge clk) disable iff (rst !== 1'b0) in_hold |-> !accept);
  a_pair_in_write_cycle: assert property (holds_after_reset(write_pair -> !phase && !pending));
  a_defer_has_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) defer_pad |-> !(phase && pending));
  a_defer_pair_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0) defer_pair |-> !pending);
  a_no_write_when_full: assert property (holds_after_reset(write_now -> stored < 9'(ENTRIES)));
  a_reserve_bound: assert property (holds_after_reset(reserved <= 9'(ENTRIES)));
  a_desc_bound: assert property (holds_after_reset(desc_used <= 5'(DESCRIPTORS)));
  a_read_stored: assert property (@(posedge clk) disable iff (rst !== 1'b0) entry_read |-> phase && stored != 0);
  a_pop_valid: assert property (@(posedge clk) disable iff (rst !== 1'b0) head_pop |-> head_valid);

endmodule
