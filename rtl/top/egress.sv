// Unload arbiter, egress FIFO and AXI4-Stream master

module egress (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,

  input  logic             fifo_clear,
  output logic             egress_empty,

  input  logic [3:0]       ul_req,
  input  logic [3:0]       ul_valid,
  input  logic [3:0]       ul_last,
  input  logic [4*128-1:0] ul_data,
  input  logic [4*16-1:0]  ul_tag,
  input  logic [4*8-1:0]   ul_status,
  output logic [3:0]       ul_grant,
  output logic [3:0]       unload_done,
  output logic [7:0]       undecoded_count,

  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [127:0]     m_axis_tdata,
  output logic [23:0]      m_axis_tuser,
  output logic             m_axis_tlast,

  input  logic             bist_run,
  input  logic             bist_read,
  input  logic [6:0]       bist_raddr,
  input  logic             bist_write,
  input  logic [6:0]       bist_waddr,
  input  logic [63:0]      bist_wdata,
  output logic [127:0]     bist_rdata
);

  localparam int PACKET_BEATS = 60;
  localparam int FIFO_ENTRIES = 128;

  // Return registers beside each partition
  logic [3:0]       req_q;
  logic [3:0]       valid_q;
  logic [3:0]       last_q;
  logic [4*128-1:0] data_q;
  logic [4*16-1:0]  tag_q;
  logic [4*8-1:0]   status_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 4'd0;
      valid_q <= 4'd0;
      last_q <= 4'd0;
    end else begin
      req_q <= ul_req;
      valid_q <= ul_valid;
      last_q <= ul_last;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= ul_data;
    tag_q <= ul_tag;
    status_q <= ul_status;
  end

  assign unload_done = valid_q & last_q;

  // Count undecoded results as their last beat enters the egress, one cycle later
  logic [3:0] decoded_q;
  logic       undecoded_last;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      decoded_q[e] = status_q[8*e + 4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      undecoded_last <= 1'b0;
    else
      undecoded_last <= (unload_done & ~decoded_q) != 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      undecoded_count <= 8'd0;
    else if (undecoded_last & (undecoded_count != 8'hff))
      undecoded_count <= undecoded_count + 8'd1;
  end

  // Requests in the order first seen, the lower engine first on a tie
  logic [3:0] unloading;
  logic [3:0] waiting;
  logic [3:0] was_waiting;
  logic [3:0] newly;
  logic [3:0] ahead [4];
  logic [3:0] ahead_next [4];
  logic [3:0] eligible;

  assign waiting = req_q & ~unloading;
  assign newly = waiting & ~was_waiting;

  always_ff @(posedge clk) begin
    if (rst)
      was_waiting <= 4'd0;
    else
      was_waiting <= waiting;
  end

  // Store for i < j whether i is ahead of j, and derive the rest
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i < j)
          ahead_next[i][j] = newly[j] ? 1'b1 : (newly[i] ? 1'b0 : ahead[i][j]);
        else
          ahead_next[i][j] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (rst)
          ahead[i][j] <= 1'b0;
        else
          ahead[i][j] <= ahead_next[i][j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      eligible[i] = waiting[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i && waiting[j] && ahead_next[j][i])
          eligible[i] = 1'b0;
        if (j > i && waiting[j] && !ahead_next[i][j])
          eligible[i] = 1'b0;
      end
    end
  end

  // Grant early, so that the next packet follows the last beat of this one
  logic [5:0] handover;
  logic [7:0] fifo_count;
  logic [6:0] reserved;
  logic       room_ok;
  logic       grant_fire;
  logic       beat_in;

  assign room_ok = ({1'b0, fifo_count} + {2'b00, reserved}) <= 9'(FIFO_ENTRIES - PACKET_BEATS);
  assign grant_fire = (eligible != 4'd0) & (handover == 6'd0) & room_ok;
  assign beat_in = (valid_q != 4'd0);

  always_ff @(posedge clk) begin
    if (rst)
      handover <= 6'd0;
    else if (grant_fire)
      handover <= 6'(PACKET_BEATS - 1);
    else if (handover != 6'd0)
      handover <= handover - 6'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ul_grant <= 4'd0;
    else
      ul_grant <= eligible & {4{grant_fire}};
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (rst)
        unloading[e] <= 1'b0;
      else if (grant_fire & eligible[e])
        unloading[e] <= 1'b1;
      else if (unload_done[e])
        unloading[e] <= 1'b0;
    end
  end

  logic [6:0] reserved_after_beat;

  assign reserved_after_beat = reserved - {6'd0, beat_in};

  always_ff @(posedge clk) begin
    if (rst | fifo_clear)
      reserved <= 7'd0;
    else if (grant_fire)
      reserved <= reserved_after_beat + 7'(PACKET_BEATS);
    else
      reserved <= reserved_after_beat;
  end

  // Merge the return registers, of which one at most is valid
  logic [127:0] beat_data;
  logic [15:0]  beat_tag;
  logic [7:0]   beat_status;
  logic         beat_last;

  always_comb begin
    beat_data = 128'd0;
    beat_tag = 16'd0;
    beat_status = 8'd0;
    beat_last = 1'b0;
    for (int e = 0; e < 4; e++) begin
      if (valid_q[e]) begin
        beat_data = beat_data | data_q[128*e +: 128];
        beat_tag = beat_tag | tag_q[16*e +: 16];
        beat_status = beat_status | status_q[8*e +: 8];
        beat_last = beat_last | last_q[e];
      end
    end
  end

  // Tag and status of each packet in the egress
  logic [15:0] side_tag [4];
  logic [7:0]  side_status [4];
  logic [1:0]  side_write_ptr;
  logic [1:0]  side_read_ptr;
  logic [2:0]  side_used;
  logic [5:0]  arrive_count;

  always_ff @(posedge clk) begin
    if (rst | fifo_clear)
      arrive_count <= 6'd0;
    else if (beat_in & beat_last)
      arrive_count <= 6'd0;
    else if (beat_in)
      arrive_count <= arrive_count + 6'd1;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (beat_in & (arrive_count == 6'd0) & (side_write_ptr == 2'(s)))
        side_tag[s] <= beat_tag;
      if (beat_in & beat_last & (side_write_ptr == 2'(s)))
        side_status[s] <= beat_status;
    end
  end

  // FIFO with a bypass into the output stage when empty
  logic         out_valid;
  logic         skid_valid;
  logic         pop;
  logic [1:0]   occupancy;
  logic         read_inflight;
  logic         fifo_read;
  logic         fifo_write;
  logic         bypass;
  logic [6:0]   fifo_write_ptr;
  logic [6:0]   fifo_read_ptr;
  logic [127:0] fifo_rdata;
  logic [5:0]   out_count;
  logic         arrive;
  logic         arrive_last;
  logic [127:0] arrive_data;
  logic [23:0]  arrive_user;

  // Take the pop from the register and not from the gated port, which would put the reset tree
  // in the read path; a beat popped in the reset window is discarded by the reset anyway
  assign pop = out_valid & m_axis_tready;
  assign occupancy = {1'b0, out_valid} + {1'b0, skid_valid};
  assign fifo_read = (fifo_count != 8'd0) & (({1'b0, occupancy} + {2'b00, read_inflight} - {2'b00, pop}) <= 3'd1);
  assign bypass = beat_in & (fifo_count == 8'd0) & ~read_inflight & ((occupancy - {1'b0, pop}) <= 2'd1);
  assign fifo_write = beat_in & ~bypass;

  always_ff @(posedge clk) begin
    if (rst | fifo_clear) begin
      fifo_count <= 8'd0;
      fifo_write_ptr <= 7'd0;
      fifo_read_ptr <= 7'd0;
      read_inflight <= 1'b0;
    end else begin
      if (fifo_write & ~fifo_read)
        fifo_count <= fifo_count + 8'd1;
      else if (fifo_read & ~fifo_write)
        fifo_count <= fifo_count - 8'd1;
      if (fifo_write)
        fifo_write_ptr <= fifo_write_ptr + 7'd1;
      if (fifo_read)
        fifo_read_ptr <= fifo_read_ptr + 7'd1;
      read_inflight <= fifo_read;
    end
  end

  logic       macro_read;
  logic [6:0] macro_raddr;
  logic       macro_write;
  logic [6:0] macro_waddr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  assign macro_read = bist_run ? bist_read : fifo_read;
  assign macro_raddr = bist_run ? bist_raddr : fifo_read_ptr;
  assign macro_write = bist_run ? bist_write : fifo_write;
  assign macro_waddr = bist_run ? bist_waddr : fifo_write_ptr;
  assign macro_wdata = bist_run ? {2{bist_wdata}} : beat_data;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_2p_128x64 u_regfile (
      .clk          (clk),
      .read_enable  (macro_read),
      .read_addr    (macro_raddr),
      .read_data    (macro_rdata[64*m +: 64]),
      .write_enable (macro_write),
      .write_addr   (macro_waddr),
      .write_data   (macro_wdata[64*m +: 64])
    );
  end

  assign fifo_rdata = macro_rdata;
  assign bist_rdata = macro_rdata;

  // Beats entering the output stage, in packet order
  assign arrive = bypass | read_inflight;
  assign arrive_last = (out_count == 6'(PACKET_BEATS - 1));
  assign arrive_data = read_inflight ? fifo_rdata : beat_data;

  always_comb begin
    if (read_inflight)
      arrive_user = {arrive_last ? side_status[side_read_ptr] : 8'd0, side_tag[side_read_ptr]};
    else
      arrive_user = {arrive_last ? beat_status : 8'd0, beat_tag};
  end

  always_ff @(posedge clk) begin
    if (rst | fifo_clear)
      out_count <= 6'd0;
    else if (arrive & arrive_last)
      out_count <= 6'd0;
    else if (arrive)
      out_count <= out_count + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (rst | fifo_clear) begin
      side_write_ptr <= 2'd0;
      side_read_ptr <= 2'd0;
      side_used <= 3'd0;
    end else begin
      side_write_ptr <= side_write_ptr + {1'b0, beat_in & beat_last};
      side_read_ptr <= side_read_ptr + {1'b0, arrive & arrive_last};
      side_used <= side_used + {2'd0, beat_in & (arrive_count == 6'd0)} - {2'd0, arrive & arrive_last};
    end
  end

  // Output register and skid register
  logic [127:0] out_data;
  logic [23:0]  out_user;
  logic         out_last;
  logic [127:0] skid_data;
  logic [23:0]  skid_user;
  logic         skid_last;
  logic         take;

  assign take = ~out_valid | pop;

  always_ff @(posedge clk) begin
    if (rst | fifo_clear) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (take) begin
      out_valid <= skid_valid | arrive;
      skid_valid <= skid_valid & arrive;
    end else begin
      skid_valid <= skid_valid | arrive;
    end
  end

  // Reset the output register too, so that the stream outputs are known from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= 128'd0;
      out_user <= 24'd0;
      out_last <= 1'b0;
    end else if (take & skid_valid) begin
      out_data <= skid_data;
      out_user <= skid_user;
      out_last <= skid_last;
    end else if (take & arrive) begin
      out_data <= arrive_data;
      out_user <= arrive_user;
      out_last <= arrive_last;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive & ~(take & ~skid_valid)) begin
      skid_data <= arrive_data;
      skid_user <= arrive_user;
      skid_last <= arrive_last;
    end
  end

  assign m_axis_tvalid = out_valid & ~port_rst;
  assign m_axis_tdata = out_data;
  assign m_axis_tuser = out_user;
  assign m_axis_tlast = out_last;

  assign egress_empty = (fifo_count == 8'd0) & ~read_inflight & ~out_valid & ~skid_valid & (reserved == 7'd0);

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
    || !bist_read && !bist_write && !fifo_read && !fifo_write));
  a_one_beat: assert property (holds_after_reset($onehot0(valid_q)));
  a_no_write_when_full: assert property (holds_after_reset(fifo_write -> fifo_count < 8'(FIFO_ENTRIES)));
  a_beat_reserved: assert property (holds_after_reset(beat_in -> reserved != 7'd0));
  a_skid_free: assert property (holds_after_reset((arrive & !take) -> !skid_valid));
  a_side_bound: assert property (holds_after_reset(side_used <= 3'd4));
  a_last_matches: assert property (holds_after_reset(bypass -> beat_last == arrive_last));
  a_grant_onehot: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(eligible));
  a_stable_while_stalled: assert property (holds_after_reset($past(rst === 1'b0 && m_axis_tvalid && !m_axis_tready)
    -> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tuser) && $stable(m_axis_tlast)));

endmodule
