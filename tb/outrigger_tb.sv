// Outrigger top-level testbench

`timescale 1ns/1ps

module outrigger_tb;

  import ldpc_pkg::*;

  localparam int IN_LINES = 40000;
  localparam int EXP_LINES = 20000;
  localparam int MAX_PACKETS = 1024;
  localparam int CODEWORD_BEATS = 64;
  localparam int OUTPUT_BEATS = 60;
  localparam int MAX_ERRORS = 12;

  localparam int DEFAULT_CONFIG = -1;
  localparam int LONG_DEFAULT_CONFIG = -2;
  localparam int PAUSE = -3;
  localparam int GAP = -4;
  localparam int LIMIT_ZERO_CONFIG = -5;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_READ_SEL = 4'b1010;
  localparam logic [3:0] IR_READ_DATA = 4'b1011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h20DE_C001;

  // Run options
  string test_name;
  string case_name;
  int seed;
  real period_ns;
  int watchdog_cycles;
  bit verbose;
  string part;

  // DUT ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [16:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire [127:0] m_axis_tdata;
  wire [23:0] m_axis_tuser;
  wire m_axis_tlast;
  logic pmc_down_req = 1'b0;
  logic pmc_rail_ok = 1'b1;
  wire pmc_down_ack;
  wire pmc_idle;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic trst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [68:0] scan_in = '0;
  wire [68:0] scan_out;

  outrigger dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .pmc_down_req(pmc_down_req),
    .pmc_rail_ok(pmc_rail_ok),
    .pmc_down_ack(pmc_down_ack),
    .pmc_idle(pmc_idle),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start tck at a phase that no clk edge shares; it stops low when tck_run falls.
  bit tck_run = 1'b1;
  initial begin
    #7.31;
    forever begin
      #10.0;
      if (tck_run || tck) tck = ~tck;
    end
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Error reporting
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
    if (errors >= MAX_ERRORS && !finished) begin
      finished = 1'b1;
      $display("[%0d] too many errors, run stopped", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // Random numbers
  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return (rand32() % 100) < percent;
  endfunction

  function automatic logic [255:0] rand256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32 * i +: 32] = rand32();
    return value;
  endfunction

  // Vectors
  logic [279:0] in_mem [IN_LINES];
  logic [159:0] exp_mem [EXP_LINES];
  int packet_count = 0;
  int packet_base [MAX_PACKETS];
  int packet_length [MAX_PACKETS];
  bit packet_is_config [MAX_PACKETS];
  int packet_tag [MAX_PACKETS];
  int packet_exp [MAX_PACKETS];
  int codeword_count = 0;
  int exp_count = 0;
  int exp_base [MAX_PACKETS];
  int exp_tag [MAX_PACKETS];
  int in_lines_used = 0;
  int exp_lines_used = 0;

  task automatic load_vectors();
    string in_file;
    string exp_file;
    int line;
    int start;
    logic [3:0] control;

    packet_count = 0;
    codeword_count = 0;
    exp_count = 0;
    in_file = {"tests/cases/", case_name, ".in.hex"};
    exp_file = {"tests/cases/", case_name, ".exp.hex"};
    for (int i = 0; i < IN_LINES; i++) in_mem[i] = {4'hE, 276'd0};
    for (int i = 0; i < EXP_LINES; i++) exp_mem[i] = {4'hE, 156'd0};
    $readmemh(in_file, in_mem);
    $readmemh(exp_file, exp_mem);

    // Split the input stream into packets
    line = 0;
    start = 0;
    forever begin
      control = in_mem[line][279:276];
      if (control == 4'hF) begin
        in_lines_used = line + 1;
        break;
      end
      if (control != 4'h0 && control != 4'h1) begin
        fail($sformatf("%s line %0d: control %h, or no end line", in_file, line + 1, control));
        return;
      end
      if (control == 4'h1) begin
        if (packet_count == MAX_PACKETS) begin
          fail("too many packets in the input stream");
          return;
        end
        packet_base[packet_count] = start;
        packet_length[packet_count] = line - start + 1;
        packet_is_config[packet_count] = in_mem[start][272];
        packet_tag[packet_count] = int'(in_mem[start][271:256]);
        packet_exp[packet_count] = packet_is_config[packet_count] ? -1 : codeword_count;
        if (!packet_is_config[packet_count]) codeword_count++;
        packet_count++;
        start = line + 1;
      end
      line++;
      if (line == IN_LINES) begin
        fail($sformatf("%s has no end line within %0d lines", in_file, IN_LINES));
        return;
      end
    end
    if (start != line) fail($sformatf("%s ends inside a packet", in_file));

    // Split the expected stream into packets of 60 beats
    line = 0;
    forever begin
      control = exp_mem[line][159:156];
      if (control == 4'hF) begin
        exp_lines_used = line + 1;
        break;
      end
      if (exp_count == MAX_PACKETS || line + OUTPUT_BEATS > EXP_LINES) begin
        fail($sformatf("%s: too long, or no end line", exp_file));
        return;
      end
      exp_base[exp_count] = line;
      exp_tag[exp_count] = int'(exp_mem[line][143:128]);
      for (int b = 0; b < OUTPUT_BEATS; b++) begin
        if (exp_mem[line + b][159:156] !== ((b == OUTPUT_BEATS - 1) ? 4'h1 : 4'h0))
          fail($sformatf("%s line %0d: packet is not %0d beats", exp_file, line + b + 1, OUTPUT_BEATS));
        if (int'(exp_mem[line + b][143:128]) != exp_tag[exp_count])
          fail($sformatf("%s line %0d: tag differs within a packet", exp_file, line + b + 1));
      end
      exp_count++;
      line += OUTPUT_BEATS;
    end

    // Pair codewords with expected packets in stream order
    if (exp_count != codeword_count)
      fail($sformatf("%0d codeword packets but %0d expected packets", codeword_count, exp_count));
    for (int p = 0; p < packet_count; p++)
      if (!packet_is_config[p] && packet_exp[p] < exp_count && exp_tag[packet_exp[p]] != packet_tag[p])
        fail($sformatf("packet %0d: tag %h, expected packet has %h", p, packet_tag[p], exp_tag[packet_exp[p]]));
    note($sformatf("case %s: %0d packets, %0d codewords", case_name, packet_count, codeword_count));
  endtask

  function automatic logic [255:0] default_config_beat();
    logic [255:0] beat;
    beat = '0;
    beat[2:0] = DEFAULT_WEIGHT[2:0];
    beat[6:4] = DEFAULT_WEIGHT[5:3];
    beat[11:8] = DEFAULT_ITER_LIMIT;
    beat[90:16] = DEFAULT_THRESHOLD;
    return beat;
  endfunction

  // Live codewords, by tag as sent: expected packet, state, cycles and limit
  int live_exp [int];
  int live_state [int];
  int live_in_cycle [int];
  int live_limit [int];
  bit live_well_formed [int];
  int live_first_cycle [int];
  int live_start_cycle [int];
  int outstanding = 0;
  int discarded = 0;
  int delivered = 0;

  // Figures per delivered packet, in output order
  int out_first_cycle [$];
  int out_last_cycle [$];
  int out_limit [$];
  int worst_overhead = -1000;
  int overhead_count = 0;

  // Expected sticky status
  int expect_extra_beats = 0;
  int expect_limit_zero = 0;
  int expect_undecoded = 0;
  int undecoded_taken = 0;
  int current_limit = 0;

  function automatic int effective_limit(input int limit);
    return limit == 0 ? 1 : limit;
  endfunction

  task automatic discard_live();
    foreach (live_state[tag]) if (live_state[tag] != 3) discarded++;
    live_exp.delete();
    live_state.delete();
    live_in_cycle.delete();
    live_limit.delete();
    live_well_formed.delete();
    live_first_cycle.delete();
    live_start_cycle.delete();
    outstanding = 0;
  endtask

  // Ingress source
  int source_items [$];
  int source_keys [$];
  bit source_active = 1'b0;
  int source_packet = 0;
  int source_key = 0;
  int source_beat = 0;
  int source_length = 0;
  bit source_flush = 1'b0;
  bit source_hold = 1'b0;
  int source_gap_percent = 0;
  bit source_scramble = 1'b0;
  int source_pause = 0;
  int source_codewords_in = 0;
  int codeword_start_cycle [$];
  int source_gap_armed = -1;
  int source_gap_beat = -1;
  int config_taken_cycle = -1;
  realtime last_beat_time = -1.0;
  realtime codeword_end_time [$];

  // Refused beats, as the source offered them. A short codeword's fill may be written while the next
  // packet arrives, so beats are counted inside codewords only until a short one has been sent.
  int refused_beats = 0;
  int refused_inside_codeword = 0;
  bit short_ahead = 1'b0;

  function automatic int item_length(input int item);
    if (item == DEFAULT_CONFIG || item == LIMIT_ZERO_CONFIG) return 1;
    if (item == LONG_DEFAULT_CONFIG) return 2;
    return packet_length[item];
  endfunction

  function automatic logic [255:0] bench_config_beat(input int item);
    logic [255:0] beat;
    beat = default_config_beat();
    if (item == LIMIT_ZERO_CONFIG) beat[11:8] = 4'd0;
    return beat;
  endfunction

  function automatic bit item_is_config(input int item);
    return item < 0 || packet_is_config[item];
  endfunction

  task automatic queue_packet(input int item, input int key);
    source_items.push_back(item);
    source_keys.push_back(key);
  endtask

  task automatic queue_stream(input int key, input bit default_first);
    if (default_first) queue_packet(DEFAULT_CONFIG, key);
    for (int p = 0; p < packet_count; p++) queue_packet(p, key);
  endtask

  function automatic bit source_idle();
    return !source_active && source_items.size() == 0 && source_pause == 0;
  endfunction

  task automatic present_beat();
    logic [279:0] line;
    if (source_packet < 0) begin
      s_axis_tdata <= source_beat == 0 ? bench_config_beat(source_packet) : rand256();
      s_axis_tuser <= source_beat == 0 ? 17'h1_C0F0 : 17'h0;
      s_axis_tlast <= source_beat == source_length - 1;
    end
    else begin
      line = in_mem[packet_base[source_packet] + source_beat];
      s_axis_tdata <= line[255:0];
      if (source_beat == 0)
        s_axis_tuser <= line[272:256] ^ 17'(packet_is_config[source_packet] ? 0 : source_key);
      else
        s_axis_tuser <= source_scramble ? 17'(rand32()) : line[272:256];
      s_axis_tlast <= line[276];
    end
    s_axis_tvalid <= 1'b1;
  endtask

  task automatic record_accept();
    int tag;
    logic [255:0] beat;
    if (item_is_config(source_packet)) begin
      if (source_beat == 0) begin
        beat = source_packet < 0 ? bench_config_beat(source_packet) : in_mem[packet_base[source_packet]][255:0];
        config_taken_cycle = cycle;
        current_limit = int'(beat[11:8]);
        if (beat[11:8] == 4'd0 && expect_limit_zero < 255) expect_limit_zero++;
        if (source_length > 1 && expect_extra_beats < 255) expect_extra_beats++;
      end
      return;
    end
    tag = packet_tag[source_packet] ^ source_key;
    if (source_beat == source_length - 1 && source_length < CODEWORD_BEATS) short_ahead = 1'b1;
    if (source_beat == 0) begin
      codeword_start_cycle.push_back(cycle);
      if (live_state.exists(tag)) fail($sformatf("bench: tag %h sent twice in one epoch", tag));
      live_exp[tag] = packet_exp[source_packet];
      live_state[tag] = 1;
      live_start_cycle[tag] = cycle;
      live_limit[tag] = effective_limit(current_limit);
      live_well_formed[tag] = source_length == CODEWORD_BEATS;
    end
    if (source_beat == source_length - 1) begin
      codeword_end_time.push_back($realtime);
      live_state[tag] = 2;
      live_in_cycle[tag] = cycle;
      outstanding++;
      source_codewords_in++;
    end
  endtask

  always @(posedge clk) begin : source
    bit accepted;
    bit need_beat;
    accepted = s_axis_tvalid && s_axis_tready === 1'b1 && rst_n;
    need_beat = !s_axis_tvalid || accepted;
    if (s_axis_tvalid && s_axis_tready === 1'b0 && rst_n && source_active) begin
      refused_beats++;
      if (!item_is_config(source_packet) && source_beat > 0 && !short_ahead) refused_inside_codeword++;
    end
    if (accepted && source_active) begin
      last_beat_time = $realtime;
      record_accept();
      source_beat++;
      if (source_beat == source_length) source_active = 1'b0;
    end
    if (source_flush) begin
      source_items.delete();
      source_keys.delete();
      source_active = 1'b0;
      source_pause = 0;
      source_gap_armed = -1;
      source_gap_beat = -1;
      source_flush = 1'b0;
      need_beat = 1'b1;
    end
    if (need_beat) begin
      // A PAUSE item holds the next packet back by its key in cycles, and a pause of 0 costs none
      while (!source_active && source_items.size() > 0 && !source_hold && source_pause == 0) begin
        source_packet = source_items.pop_front();
        source_key = source_keys.pop_front();
        if (source_packet == PAUSE) source_pause = source_key;
        else if (source_packet == GAP) source_gap_armed = source_key;
        else begin
          source_length = item_length(source_packet);
          source_beat = 0;
          source_active = 1'b1;
          source_gap_beat = source_gap_armed;
          source_gap_armed = -1;
        end
      end
      if (source_pause > 0) source_pause--;
      // A GAP item holds TVALID low for one cycle ahead of that beat of the next packet
      if (source_active && source_beat == source_gap_beat) begin
        source_gap_beat = -1;
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= rand256();
        s_axis_tuser <= 17'(rand32());
        s_axis_tlast <= rand32() % 2;
      end
      else if (source_active && !source_hold && !chance(source_gap_percent)) present_beat();
      else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= rand256();
        s_axis_tuser <= 17'(rand32());
        s_axis_tlast <= rand32() % 2;
      end
    end
  end

  // Egress ready patterns: 0 high, 1 random, 2 low, 3 long low stretches
  int ready_mode = 0;
  int ready_percent = 50;
  int ready_stretch = 0;

  always @(posedge clk) begin : egress_ready
    case (ready_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= chance(ready_percent);
      2: m_axis_tready <= 1'b0;
      default: begin
        if (ready_stretch == 0) begin
          ready_stretch = m_axis_tready ? rand_range(200, 900) : rand_range(60, 300);
          m_axis_tready <= !m_axis_tready;
        end
        else ready_stretch--;
      end
    endcase
  end

  // Output monitor
  int low_count = 0;
  int high_count = 100;
  int last_low = 0;
  bit rules_on = 1'b1;
  bit known_on = 1'b0;
  bit tap_known = 1'b0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [152:0] previous_beat = '0;
  int packet_beat = 0;
  int packet_tag_out = 0;
  int packet_exp_out = -1;
  int packet_first = 0;
  bit packet_skip = 1'b0;
  int outstanding_age = 0;
  int ingress_stalls = 0;

  task automatic take_output_beat();
    int tag;
    logic [159:0] expect_line;
    logic [23:0] expect_user;
    int status_k;
    int overhead;
    tag = int'(m_axis_tuser[15:0]);
    if (packet_beat == 0) begin
      packet_tag_out = tag;
      packet_first = cycle;
      packet_skip = 1'b0;
      packet_exp_out = -1;
      if (!live_state.exists(tag)) begin
        fail($sformatf("output packet with unknown tag %h", tag));
        packet_skip = 1'b1;
      end
      else if (live_state[tag] == 3) begin
        fail($sformatf("output packet with tag %h a second time", tag));
        packet_skip = 1'b1;
      end
      else packet_exp_out = live_exp[tag];
    end
    else if (tag != packet_tag_out) begin
      fail($sformatf("beat %0d of packet %h carries tag %h", packet_beat, packet_tag_out, tag));
    end
    if (!packet_skip) begin
      expect_line = exp_mem[exp_base[packet_exp_out] + packet_beat];
      expect_user = {expect_line[151:144], 16'(packet_tag_out)};
      if (m_axis_tdata !== expect_line[127:0])
        fail($sformatf("packet %h beat %0d: data %h, expected %h", packet_tag_out, packet_beat,
                       m_axis_tdata, expect_line[127:0]));
      if (m_axis_tuser !== expect_user)
        fail($sformatf("packet %h beat %0d: tuser %h, expected %h", packet_tag_out, packet_beat,
                       m_axis_tuser, expect_user));
    end
    if (m_axis_tlast !== (packet_beat == OUTPUT_BEATS - 1))
      fail($sformatf("packet %h: tlast %b on beat %0d", packet_tag_out, m_axis_tlast, packet_beat));
    if (m_axis_tlast === 1'b1 || packet_beat == OUTPUT_BEATS - 1) begin
      if (!packet_skip) begin
        if (live_state[packet_tag_out] == 2) outstanding--;
        live_state[packet_tag_out] = 3;
        delivered++;
        out_first_cycle.push_back(packet_first);
        out_last_cycle.push_back(cycle);
        out_limit.push_back(live_limit[packet_tag_out]);
        if (m_axis_tuser[20] === 1'b0) begin
          undecoded_taken++;
          if (expect_undecoded < 255) expect_undecoded++;
        end
        live_first_cycle[packet_tag_out] = packet_first;
        if (live_well_formed[packet_tag_out] && live_in_cycle.exists(packet_tag_out)) begin
          status_k = int'(m_axis_tuser[19:16]);
          overhead = packet_first - live_in_cycle[packet_tag_out] - 64 * status_k;
          overhead_count++;
          if (overhead > worst_overhead) worst_overhead = overhead;
        end
        if (verbose)
          note($sformatf("packet %h delivered, beats %0d to %0d, status %h", packet_tag_out, packet_first, cycle,
                         m_axis_tuser[23:16]));
        else if (delivered % 16 == 0) note($sformatf("%0d packets delivered", delivered));
      end
      packet_beat = 0;
    end
    else packet_beat++;
  endtask

  always @(posedge clk) begin : monitor
    bit in_reset_window;
    // Track the reset pin as seen at this edge
    if (!rst_n) begin
      low_count++;
      high_count = 0;
    end
    else begin
      if (low_count > 0) last_low = low_count;
      low_count = 0;
      high_count++;
    end

    // Discard what the reset drops, once the outputs must be idle
    if (low_count == 3) begin
      discard_live();
      packet_beat = 0;
      expect_extra_beats = 0;
      expect_limit_zero = 0;
      expect_undecoded = 0;
      undecoded_taken = 0;
      current_limit = int'(DEFAULT_ITER_LIMIT);
    end

    in_reset_window = low_count >= 3 || (low_count == 0 && last_low >= 3 && high_count <= 2);
    if (rules_on && in_reset_window && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail($sformatf("in reset: s_axis_tready %b, m_axis_tvalid %b (pin low for %0d edges, high for %0d)",
                     s_axis_tready, m_axis_tvalid, low_count, high_count));

    if (known_on && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                                pmc_down_ack, pmc_idle, scan_out}))
      fail("a top output is unknown");
    if (known_on && tap_known && $isunknown(tdo)) fail("tdo is unknown");

    // Hold the master to the stream rules
    if (rules_on && low_count == 0 && high_count > 3 && previous_valid && !previous_ready) begin
      if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell without a transfer");
      else if ({m_axis_tdata, m_axis_tuser, m_axis_tlast} !== previous_beat)
        fail("m_axis data changed while tready was low");
    end
    previous_valid = m_axis_tvalid === 1'b1;
    previous_ready = m_axis_tready;
    previous_beat = {m_axis_tdata, m_axis_tuser, m_axis_tlast};

    if (known_on && rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) take_output_beat();

    if (s_axis_tvalid && s_axis_tready === 1'b0) ingress_stalls++;

    // An idle flag must not stand while codewords are in the block
    if (outstanding > 0) outstanding_age++;
    else outstanding_age = 0;
    if (known_on && pmc_idle === 1'b1 && outstanding_age > 8)
      fail($sformatf("pmc_idle is 1 with %0d codewords in the block", outstanding));
  end

  // Output beats by tag as sent, so that two passes of one stream can be compared
  bit capture_on = 1'b0;
  logic [151:0] captured_beat [int];
  int captured_count [int];

  always @(posedge clk) begin : capture
    int tag;
    if (capture_on && known_on && rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      tag = int'(m_axis_tuser[15:0]);
      if (!captured_count.exists(tag)) captured_count[tag] = 0;
      if (captured_count[tag] < OUTPUT_BEATS)
        captured_beat[tag * OUTPUT_BEATS + captured_count[tag]] = {m_axis_tuser, m_axis_tdata};
      captured_count[tag]++;
    end
  end

  // Power controller
  realtime last_edge_time = 0;
  realtime edge_period = 0;
  always @(posedge clk) begin
    edge_period = $realtime - last_edge_time;
    last_edge_time = $realtime;
  end

  always @(pmc_down_ack or pmc_idle) begin
    if (known_on && $realtime != last_edge_time)
      fail($sformatf("pmc_down_ack or pmc_idle changed between clk edges at %0t", $realtime));
  end

  // ISOLATE and SLEEP take at least 18 cycles before the acknowledge, WAKE and RELEASE at least 20
  // before it falls. A request withdrawn in ISOLATE or SLEEP raises the acknowledge in RELEASE or WAKE,
  // and it must then stay high for RELEASE at least.
  localparam int DOWN_CYCLES = 18;
  localparam int RESTORE_CYCLES = 20;
  localparam int RELEASE_CYCLES = 4;
  bit previous_ack = 1'b1;
  bit previous_req = 1'b0;
  int request_cycle = 0;
  int restore_cycle = 0;
  int ack_rise_cycle = 0;
  always @(posedge clk) begin : handshake
    if (!rst_n) restore_cycle = cycle;
    if (pmc_down_req && !previous_req) request_cycle = cycle;
    if ((!pmc_down_req && previous_req) || !pmc_rail_ok) restore_cycle = cycle;
    if (known_on) begin
      if ($isunknown(pmc_down_ack) || $isunknown(pmc_idle)) fail("pmc_down_ack or pmc_idle unknown");
      if (!pmc_rail_ok && pmc_down_ack !== 1'b1) fail("pmc_down_ack is 0 while the rail is down");
      if (pmc_down_req && previous_ack && pmc_down_ack === 1'b0) fail("pmc_down_ack fell while pmc_down_req is 1");
      if (pmc_down_req && !previous_ack && pmc_down_ack === 1'b1 && cycle - request_cycle < DOWN_CYCLES)
        fail($sformatf("pmc_down_ack rose %0d cycles after pmc_down_req, before ISOLATE and SLEEP had passed",
                       cycle - request_cycle));
      if (previous_ack && pmc_down_ack === 1'b0) begin
        if (ack_rise_cycle > restore_cycle) begin
          if (cycle - ack_rise_cycle < RELEASE_CYCLES)
            fail($sformatf("pmc_down_ack high for %0d cycles in a withdrawn power-down, shorter than RELEASE",
                           cycle - ack_rise_cycle));
        end
        else if (cycle - restore_cycle < RESTORE_CYCLES)
          fail($sformatf("pmc_down_ack fell %0d cycles after the restore began, before WAKE and RELEASE had passed",
                         cycle - restore_cycle));
      end
    end
    if (!previous_ack && pmc_down_ack === 1'b1) ack_rise_cycle = cycle;
    previous_ack = pmc_down_ack === 1'b1;
    previous_req = pmc_down_req;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ack(input logic level, input int limit, input string what);
    int waited;
    waited = 0;
    while (pmc_down_ack !== level && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pmc_down_ack !== level) fail($sformatf("pmc_down_ack not %b after %0d cycles (%s)", level, limit, what));
  endtask

  task automatic power_down(input bit drop_rail);
    note("power-down requested");
    @(posedge clk);
    #0.2 pmc_down_req = 1'b1;
    wait_ack(1'b1, 20000, "power-down");
    if (drop_rail) begin
      wait_cycles(2);
      pmc_rail_ok = 1'b0;
      note("rail dropped");
    end
  endtask

  task automatic power_up();
    @(posedge clk);
    #0.3 pmc_rail_ok = 1'b1;
    wait_cycles(10);
    #0.1 pmc_down_req = 1'b0;
    wait_ack(1'b0, 200, "restore");
    note("engines restored");
  endtask

  // Resets
  task automatic pulse_rst(input int length);
    @(posedge clk);
    #(0.05 + 0.7 * period_ns * real'(rand32() % 100) / 100.0);
    rst_n = 1'b0;
    source_flush = 1'b1;
    note($sformatf("rst_n low for %0d cycles", length));
    wait_cycles(length);
    #(0.05 + 0.7 * period_ns * real'(rand32() % 100) / 100.0);
    rst_n = 1'b1;
  endtask

  task automatic wait_drain(input int limit, input string what);
    int waited;
    waited = 0;
    while ((!source_idle() || outstanding > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!source_idle() || outstanding > 0) begin
      fail($sformatf("%s: %0d codewords not delivered after %0d cycles (%0d items unsent)", what,
                     outstanding, limit, source_items.size()));
      foreach (live_state[tag]) if (live_state[tag] == 2) note($sformatf("missing tag %h", tag));
    end
  endtask

  task automatic wait_delivered(input int tag, input int limit, input string what);
    int waited;
    waited = 0;
    while (!(live_state.exists(tag) && live_state[tag] == 3) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(live_state.exists(tag) && live_state[tag] == 3))
      fail($sformatf("%s: codeword %h not delivered after %0d cycles", what, tag, limit));
  endtask

  // JTAG driver: TMS and TDI change on the falling edge, TDO is sampled on the rising edge
  logic [3:0] current_ir = 4'hx;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (6) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    current_ir = IR_IDCODE;
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    current_ir = code;
  endtask

  task automatic select_ir(input logic [3:0] code);
    logic [3:0] captured;
    if (current_ir === code) return;
    tap_ir(code, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  // Shift a data register and stop in Update-DR
  task automatic tap_dr_shift(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    bit unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
  endtask

  task automatic tap_idle();
    bit unused;
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Shift a register in two parts with two cycles in Pause between them, then update and return to
  // Run-Test/Idle
  task automatic tap_scan_paused(input bit ir, input int length, input int first_part, input logic [255:0] data_in,
                                 output logic [255:0] data_out);
    bit unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (ir) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == first_part - 1 || i == length - 1, data_in[i], data_out[i]);
      if (i == first_part - 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Go from Capture straight to Exit1, through Pause and Exit2 to Update, without a shift
  task automatic tap_scan_empty(input bit ir);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    if (ir) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    tap_dr_shift(length, data_in, data_out);
    tap_idle();
  endtask

  task automatic check_idcode(input string when);
    logic [255:0] value;
    select_ir(IR_IDCODE);
    tap_dr(32, '0, value);
    if (value[31:0] !== IDCODE_VALUE) fail($sformatf("%s: IDCODE %h, expected %h", when, value[31:0], IDCODE_VALUE));
    else note($sformatf("%s: IDCODE %h", when, value[31:0]));
  endtask

  task automatic read_status(output logic [7:0] status);
    logic [255:0] value;
    select_ir(IR_MBIST_STATUS);
    tap_dr(8, '0, value);
    status = value[7:0];
  endtask

  task automatic read_record(input int index, input int length, output logic [255:0] record);
    logic [255:0] unused;
    select_ir(IR_READ_SEL);
    tap_dr(5, 256'(index), unused);
    wait_cycles(24);
    select_ir(IR_READ_DATA);
    tap_dr(length, '0, record);
  endtask

  task automatic check_sticky(input string when);
    logic [255:0] record;
    logic [136:0] expected;
    read_record(31, 137, record);
    expected = '0;
    expected[7:0] = 8'(expect_extra_beats);
    expected[15:8] = 8'(expect_limit_zero);
    expected[23:16] = 8'(expect_undecoded);
    if (record[136:0] !== expected)
      fail($sformatf("%s: sticky status %h, expected cfg_extra_beats %0d, cfg_limit_zero %0d, undecoded_count %0d",
                     when, record[23:0], expect_extra_beats, expect_limit_zero, expect_undecoded));
    else note($sformatf("%s: sticky status cfg_extra_beats %0d, cfg_limit_zero %0d, undecoded_count %0d", when,
                        expect_extra_beats, expect_limit_zero, expect_undecoded));
  endtask

  task automatic bist_request(input bit level);
    logic [255:0] unused;
    select_ir(IR_MBIST_CTRL);
    tap_dr(1, 256'(level), unused);
  endtask

  // Poll MBIST_STATUS until done or refused
  task automatic bist_wait(output logic [7:0] status, input int polls);
    int count;
    count = 0;
    do begin
      read_status(status);
      count++;
    end while (status[1] !== 1'b1 && status[3] !== 1'b1 && count < polls);
    if (status[1] !== 1'b1 && status[3] !== 1'b1)
      fail($sformatf("BIST neither done nor refused after %0d polls, status %b", polls, status));
  endtask

  task automatic bist_run(input logic [3:0] not_tested, input string when);
    logic [7:0] status;
    note($sformatf("%s: MBIST_CTRL start", when));
    bist_request(1'b1);
    bist_wait(status, 200);
    read_status(status);
    if (status !== {not_tested, 4'b0010})
      fail($sformatf("%s: MBIST_STATUS %b, expected not tested %b, done, no fail, busy 0", when, status, not_tested));
    else note($sformatf("%s: MBIST_STATUS %b", when, status));
    bist_request(1'b0);
  endtask

  task automatic check_logs(input string when);
    logic [255:0] record;
    int indices [4] = '{0, 4, 6, 29};
    foreach (indices[i]) begin
      read_record(indices[i], 137, record);
      if (record[0] !== 1'b0) fail($sformatf("%s: BIST log %0d reports a failure", when, indices[i]));
      if (indices[i] >= 4 && record[136:73] !== '0)
        fail($sformatf("%s: BIST log %0d sets bits beyond a 64-bit word", when, indices[i]));
      if ($isunknown(record[136:0])) fail($sformatf("%s: BIST log %0d unknown", when, indices[i]));
    end
    note($sformatf("%s: BIST logs 0, 4, 6, 29 read", when));
  endtask

  // Boot
  task automatic boot(input bit random_start);
    rst_n = random_start;
    trst_n = 1'b0;
    tck_run = 1'b1;
    if (random_start) begin
      rules_on = 1'b0;
      $assertoff;
      // Drive junk with both resets off so that the design leaves its start state
      trst_n = 1'b1;
      repeat (40) begin
        @(posedge clk);
        s_axis_tvalid <= rand32() % 2;
        s_axis_tdata <= rand256();
        s_axis_tuser <= 17'(rand32());
        s_axis_tlast <= rand32() % 2;
        tms = rand32() % 2;
        tdi = rand32() % 2;
      end
      note("random start: rst_n at its minimum length");
      fork
        pulse_rst(8);
        begin
          @(negedge rst_n);
          rules_on = 1'b1;
          repeat (3) @(posedge clk);
          $asserton;
        end
      join
      @(negedge tck);
      trst_n = 1'b0;
      repeat (4) @(posedge tck);
      @(negedge tck);
      trst_n = 1'b1;
    end
    else begin
      repeat (5) @(posedge tck);
      wait_cycles(4);
      @(negedge tck);
      trst_n = 1'b1;
      @(posedge clk);
      #0.1 rst_n = 1'b1;
    end
    wait_cycles(3);
    known_on = 1'b1;
    tap_reset();
    tap_known = 1'b1;
    wait_ack(1'b0, 200, "boot");
    note("booted");
  endtask

  task automatic finish_run();
    logic [7:0] unused;
    wait_drain(40000, "end of run");
    wait_cycles(40);
    if (pmc_down_ack === 1'b0 && pmc_idle !== 1'b1) fail("pmc_idle is 0 with the block drained");
    foreach (live_state[tag]) if (live_state[tag] == 1) fail($sformatf("codeword %h partly sent at the end", tag));
    note($sformatf("%0d packets delivered, %0d codewords discarded by reset", delivered, discarded));
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int expected_k(input int codeword);
    return int'(exp_mem[exp_base[codeword] + OUTPUT_BEATS - 1][147:144]);
  endfunction

  function automatic int codeword_packet(input int codeword);
    for (int p = 0; p < packet_count; p++) if (packet_exp[p] == codeword) return p;
    return -1;
  endfunction

  // Mean interval between first output beats of codewords first to last of one pass. Results leave
  // in completion order, so the ends are two codewords with the same k, whose latencies are equal.
  function automatic real stream_interval(input int first, input int last, input int key);
    int tag_first;
    int tag_last;
    int end_codeword;
    end_codeword = -1;
    for (int c = last; c > first; c--) begin
      if (expected_k(c) == expected_k(first)) begin
        end_codeword = c;
        break;
      end
    end
    if (end_codeword < 0) return -1.0;
    tag_first = packet_tag[codeword_packet(first)] ^ key;
    tag_last = packet_tag[codeword_packet(end_codeword)] ^ key;
    if (!live_first_cycle.exists(tag_first) || !live_first_cycle.exists(tag_last)) return -1.0;
    note($sformatf("interval over codewords %0d to %0d of the stream, both with k = %0d", first, end_codeword,
                   expected_k(first)));
    return real'(live_first_cycle[tag_last] - live_first_cycle[tag_first]) / real'(end_codeword - first);
  endfunction

  // Workload
  localparam int PEAK_LOAD_CYCLES = 8;

  task automatic test_workload();
    int first;
    int last;
    int idle_sum;
    int idle_max;
    int stalls;
    real interval;
    int first_codeword;
    realtime peak_start_time;
    first_codeword = codeword_end_time.size();
    queue_stream(0, 1'b0);
    while (delivered < 8) @(posedge clk);
    stalls = ingress_stalls;
    wait_drain(60000, "workload");
    note($sformatf("ingress refused a beat in %0d cycles after the first 8 packets", ingress_stalls - stalls));
    first = 8;
    last = out_first_cycle.size() - 5;
    if (last - first < 8) begin
      fail($sformatf("workload: %0d packets are too few for a steady state", out_first_cycle.size()));
      return;
    end
    idle_sum = 0;
    idle_max = 0;
    for (int i = first + 1; i <= last; i++) begin
      int idle;
      idle = out_first_cycle[i] - out_last_cycle[i - 1] - 1;
      idle_sum += idle;
      if (idle > idle_max) idle_max = idle;
    end
    note($sformatf("egress idle cycles per handover over output packets %0d to %0d: mean %0.2f, worst %0d", first,
                   last, real'(idle_sum) / real'(last - first), idle_max));
    interval = stream_interval(8, codeword_count - 5, 0);
    if (interval < 0) fail("workload: no pair of codewords with equal k to measure the interval");
    else $display("FIGURE codeword_interval_cycles %0.2f", interval);

    // Print the steady-state window for the power and IR-drop checks. The first four codewords go to
    // the four idle engines, and the last column of each load is in C0 at most 8 cycles after its last
    // input beat, so from then on all four engines decode.
    peak_start_time = -1.0;
    if (codeword_end_time.size() >= first_codeword + 4)
      peak_start_time = codeword_end_time[first_codeword + 3] + PEAK_LOAD_CYCLES * period_ns;
    if (peak_start_time < 0)
      fail("workload: fewer than four codewords taken, so no cycle in which all four engines decode");
    else if (last_beat_time <= peak_start_time)
      fail($sformatf("workload: last input beat at %0.3f ns, not after all four engines decode at %0.3f ns",
                     last_beat_time, peak_start_time));
    else begin
      $display("FIGURE peak_start_ns %0.3f", peak_start_time);
      $display("FIGURE peak_end_ns %0.3f", last_beat_time);
    end
  endtask

  // Latency: one codeword at a time on an idle block
  task automatic test_latency();
    for (int p = 0; p < packet_count; p++) begin
      queue_packet(p, 0);
      if (!packet_is_config[p]) begin
        wait_delivered(packet_tag[p], 5000, "latency");
        wait_cycles(40);
      end
    end
    if (overhead_count == 0) fail("latency: no well-formed codeword measured");
    note($sformatf("%0d well-formed codewords measured", overhead_count));
    $display("FIGURE latency_overhead_cycles %0d", worst_overhead);
  endtask

  // Threshold sweep: for each limit L of 0 to 15 a configuration with w[0] = w[1] = 7, T[k] = 15 but
  // T[max(L, 1)] = -16, and a codeword of the case that is not valid after its load. No score reaches 15 and
  // every score reaches -16, so the codeword keeps its hard read until iteration max(L, 1), which flips every
  // bit but those of columns 0 and 1 in iterations 1, 2 and 4. Every check has an even weight, so the syndrome
  // stays that of the hard read, and the status is k = max(L, 1), not decoded.
  int sweep_config [16];
  int sweep_codeword [16];

  task automatic build_threshold_sweep();
    int source;
    int line;
    int exp_line;
    int p;
    int e;
    source = -1;
    for (int q = 0; q < packet_count && source < 0; q++)
      if (!packet_is_config[q] && packet_length[q] == CODEWORD_BEATS && expected_k(packet_exp[q]) != 0) source = q;
    if (source < 0) begin
      fail("threshold sweep: the case has no well-formed codeword that needs an iteration");
      return;
    end
    line = in_lines_used;
    exp_line = exp_lines_used;
    p = packet_count;
    e = exp_count;
    if (line + 16 * (CODEWORD_BEATS + 1) > IN_LINES || exp_line + 16 * OUTPUT_BEATS > EXP_LINES
        || p + 32 > MAX_PACKETS) begin
      fail("threshold sweep: no room beside the case");
      return;
    end
    for (int limit = 0; limit < 16; limit++) begin
      add_sweep_limit(limit, source, line, exp_line, p, e);
      line += packet_length[source] + 1;
      exp_line += OUTPUT_BEATS;
      p += 2;
      e++;
    end
    note($sformatf("threshold sweep built from codeword packet %0d", source));
  endtask

  // Kept apart from the loop over limits, so that the simulator does not unroll its copies
  task automatic add_sweep_limit(input int limit, input int source, input int line, input int exp_line, input int p,
                                 input int e);
    logic [255:0] beat;
    logic [127:0] hard;
    logic [7:0] status;
    int k;
    int beats;
    int outputs;
    k = effective_limit(limit);
    beats = packet_length[source];
    outputs = beats - (BLOCK_COLS - DATA_COLS);

    // Add the configuration packet
    beat = '0;
    beat[2:0] = 3'd7;
    beat[6:4] = 3'd7;
    beat[11:8] = 4'(limit);
    for (int j = 1; j <= 15; j++) beat[16 + 5 * (j - 1) +: 5] = j == k ? 5'b10000 : 5'b01111;
    in_mem[line] = {4'h1, 3'b000, 17'h1_7B00 + 17'(limit), beat};
    packet_base[p] = line;
    packet_length[p] = 1;
    packet_is_config[p] = 1'b1;
    packet_tag[p] = 16'h7B00 + limit;
    packet_exp[p] = -1;
    sweep_config[limit] = p;

    // Add the codeword packet and its expected output
    for (int b = 0; b < beats; b++) in_mem[line + 1 + b] = in_mem[packet_base[source] + b];
    in_mem[line + 1][272:256] = 17'h0_7A00 + 17'(limit);
    packet_base[p + 1] = line + 1;
    packet_length[p + 1] = beats;
    packet_is_config[p + 1] = 1'b0;
    packet_tag[p + 1] = 16'h7A00 + limit;
    packet_exp[p + 1] = e;
    status = 8'(k);
    for (int b = 0; b < outputs; b++) begin
      hard = in_mem[line + 1 + b][127:0];
      exp_mem[exp_line + b] = {b == outputs - 1 ? 4'h1 : 4'h0, 4'h0, b == outputs - 1 ? status : 8'h00,
                               16'h7A00 + 16'(limit), (k <= 2 || k == 4) && b < 2 ? hard : ~hard};
    end
    exp_base[e] = exp_line;
    exp_tag[e] = 16'h7A00 + limit;
    sweep_codeword[limit] = p + 1;
  endtask

  // Configuration between codewords
  task automatic test_config();
    int key;
    note("pass 1: full rate");
    queue_stream(0, 1'b0);
    wait_drain(60000, "config pass 1");
    check_sticky("after pass 1");

    note("pass 2: egress held so that the ingress fills with configuration packets queued");
    ready_mode = 2;
    key = 16'h0100;
    queue_stream(key, 1'b1);
    begin
      int held;
      held = 0;
      while (held < 200 && key < 16'h0800) begin
        @(posedge clk);
        if (s_axis_tready === 1'b0) held++;
        else held = 0;
        if (source_items.size() < 2) begin
          key += 16'h0100;
          queue_stream(key, 1'b1);
        end
      end
      note($sformatf("ingress held off for %0d cycles, %0d codewords in the block", held, outstanding));
      if (held < 200) fail("config pass 2: the ingress never filled");
    end
    ready_mode = 0;
    wait_drain(60000, "config pass 2");

    note("pass 3: idle source after each configuration and codeword pair");
    key += 16'h0100;
    queue_packet(DEFAULT_CONFIG, key);
    for (int p = 0; p < packet_count; p++) begin
      while (source_items.size() > 1) @(posedge clk);
      queue_packet(p, key);
      if (!packet_is_config[p] && p > 0 && packet_is_config[p - 1]) begin
        while (!source_idle()) @(posedge clk);
        wait_delivered(packet_tag[p] ^ key, 3000, "codeword after a configuration with an idle source");
      end
    end
    wait_drain(60000, "config pass 3");
    check_sticky("after pass 3");

    // Send each group to an idle block, so that its four codewords go to engines 0 to 3 in turn
    note("pass 4: threshold sweep, every limit with a negative threshold on each engine");
    build_threshold_sweep();
    for (int limit = 0; limit < 16; limit++) begin
      queue_packet(sweep_config[limit], 0);
      for (int engine = 0; engine < 4; engine++) queue_packet(sweep_codeword[limit], 16'h0100 * engine);
      wait_drain(6000, $sformatf("threshold sweep at limit %0d", limit));
    end
    check_sticky("after pass 4");
  endtask

  // Framing errors
  task automatic test_framing();
    note("pass 1: ingress gaps, random egress ready, junk TUSER after the first beat");
    source_gap_percent = 30;
    source_scramble = 1'b1;
    ready_mode = 1;
    ready_percent = 70;
    queue_stream(0, 1'b0);
    wait_drain(60000, "framing pass 1");
    check_sticky("after pass 1");
    note("pass 2: full rate");
    source_gap_percent = 0;
    ready_mode = 0;
    queue_stream(16'h0100, 1'b1);
    wait_drain(60000, "framing pass 2");
    check_sticky("after pass 2");
    // Hold the egress so that later codewords, malformed ones among them, load into the second slot
    note("pass 3: egress held low for 1500 cycles");
    ready_mode = 2;
    queue_stream(16'h0200, 1'b1);
    wait_cycles(1500);
    ready_mode = 0;
    wait_drain(60000, "framing pass 3");
  endtask

  // Back-pressure: the same stream with and without stalls
  task automatic test_backpressure();
    int held;
    // The stream has no configuration packet, so a second pass needs none in front of it
    note("pass 1: egress held low until the ingress refuses beats, then long low stretches");
    source_scramble = 1'b1;
    ready_mode = 2;
    queue_stream(0, 1'b0);
    queue_stream(16'h0100, 1'b0);
    held = 0;
    while (held < 300 && !source_idle()) begin
      @(posedge clk);
      if (s_axis_tvalid && s_axis_tready === 1'b0) held++;
      else held = 0;
    end
    // Two packets in the egress FIFO, two slots in each engine and eight codewords in the ingress FIFO
    note($sformatf("ingress refused beats for %0d cycles with %0d codewords taken", held, source_codewords_in));
    if (source_codewords_in < 18)
      fail($sformatf("the block took %0d codewords behind a held egress, expected 18", source_codewords_in));
    source_gap_percent = 25;
    ready_mode = 3;
    wait_drain(80000, "backpressure pass 1");
    note("pass 2: the same stream at full rate, egress always ready");
    source_gap_percent = 0;
    source_scramble = 1'b0;
    ready_mode = 0;
    queue_stream(16'h0200, 1'b1);
    wait_drain(60000, "backpressure pass 2");

    // Fill the back end, leave a codeword waiting at the FIFO head, and queue 13 configuration packets
    // behind it, so that one more codeword takes the 15th of the 16 descriptors and must be taken whole
    note("pass 3: descriptor FIFO filled to 15 entries behind a held egress");
    ready_mode = 2;
    for (int p = 0; p < 11; p++) queue_packet(p, 16'h0300);
    while (!source_idle()) @(posedge clk);
    wait_cycles(600);
    repeat (13) queue_packet(DEFAULT_CONFIG, 16'h0300);
    queue_packet(11, 16'h0300);
    held = 0;
    while (!source_idle() && held < 1000) begin
      @(posedge clk);
      held++;
    end
    if (!source_idle()) fail("a codeword that found a free descriptor was not taken whole behind a held egress");
    else note($sformatf("%0d codewords in the block with 15 descriptors queued", outstanding));
    ready_mode = 0;
    wait_drain(60000, "backpressure pass 3");

    // Codewords that are valid after their load never keep an engine decoding, so from an idle block the data
    // FIFO starts to fill only once both slots of every engine and the egress FIFO are full. The first 18 must
    // then go in at full rate without a refused beat.
    note("pass 4: codewords valid after their load, at full rate behind a held egress");
    begin
      int valid_codewords [$];
      int taken_before;
      int refused;
      int waited;
      for (int p = 0; p < packet_count; p++)
        if (!packet_is_config[p] && packet_length[p] == CODEWORD_BEATS && expected_k(packet_exp[p]) == 0)
          valid_codewords.push_back(p);
      if (valid_codewords.size() == 0) fail("backpressure pass 4: the case has no codeword valid after its load");
      else begin
        ready_mode = 2;
        taken_before = source_codewords_in;
        for (int copy = 0; copy * valid_codewords.size() < 20; copy++)
          foreach (valid_codewords[i]) queue_packet(valid_codewords[i], 16'h0400 + 16'h0100 * copy);
        refused = 0;
        waited = 0;
        while (source_codewords_in - taken_before < 18 && waited < 3000) begin
          @(posedge clk);
          if (s_axis_tvalid && s_axis_tready === 1'b0 && source_codewords_in - taken_before < 18) begin
            if (refused == 0)
              note($sformatf("first refused beat: beat %0d of codeword %0d", source_beat,
                             source_codewords_in - taken_before + 1));
            refused++;
          end
          waited++;
        end
        if (source_codewords_in - taken_before < 18)
          fail($sformatf("backpressure pass 4: %0d codewords taken after %0d cycles", source_codewords_in - taken_before,
                         waited));
        else if (refused != 0)
          fail($sformatf("backpressure pass 4: the ingress refused %0d beats before 18 codewords were taken", refused));
        else note($sformatf("18 codewords taken in %0d cycles without a refused beat", waited));
        ready_mode = 0;
        wait_drain(60000, "backpressure pass 4");
      end
    end
  endtask

  // Iteration limit
  task automatic test_limit();
    int first;
    int last;
    real interval;
    queue_stream(0, 1'b0);
    wait_drain(80000, "limit");
    first = -1;
    last = -1;
    for (int p = 0; p < packet_count; p++) begin
      if (packet_is_config[p]) begin
        logic [255:0] beat;
        beat = in_mem[packet_base[p]][255:0];
        if (beat[11:8] == 4'd10 && first < 0) first = packet_exp[p + 1];
      end
      else if (first >= 0) last = packet_exp[p];
    end
    if (first < 0 || last - first < 4) begin
      fail("limit: the case has no part at limit 10 of at least 5 codewords");
      return;
    end
    note($sformatf("limit 10 part: codewords %0d to %0d", first, last));
    interval = stream_interval(first + 2, last - 1, 0);
    if (interval < 0) begin
      fail("limit: no pair of codewords with equal k at limit 10");
      return;
    end
    $display("FIGURE codeword_interval_limit10_cycles %0.2f", interval);
    if (interval > 64.0)
      fail($sformatf("limit: %0.2f cycles per codeword at limit 10, above the 64 of the throughput budget", interval));
  endtask

  // Mixed iteration counts at limit 10
  task automatic test_mixed();
    note("pass 1: full rate, egress always ready");
    queue_stream(0, 1'b0);
    wait_drain(60000, "mixed pass 1");

    note("pass 2: 25% ingress gaps, egress ready 60% of the cycles");
    source_gap_percent = 25;
    ready_mode = 1;
    ready_percent = 60;
    queue_stream(16'h0100, 1'b0);
    wait_drain(80000, "mixed pass 2");
    source_gap_percent = 0;
    ready_mode = 0;
  endtask

  // Worst latency for each k over the codewords of one pass, from the last input beat to the first output
  // beat. With bounded set, every codeword is held to 64k + 20.
  task automatic report_latency(input int key, input string pass, input bit bounded);
    int worst [16];
    int count [16];
    int over;
    over = 0;
    for (int k = 0; k < 16; k++) begin
      worst[k] = -1;
      count[k] = 0;
    end
    for (int c = 0; c < codeword_count; c++) begin
      int tag;
      int k;
      int latency;
      tag = packet_tag[codeword_packet(c)] ^ key;
      k = expected_k(c);
      if (!live_in_cycle.exists(tag) || !live_first_cycle.exists(tag)) begin
        fail($sformatf("%s: no latency for codeword %h", pass, tag));
        continue;
      end
      latency = live_first_cycle[tag] - live_in_cycle[tag];
      count[k]++;
      if (latency > worst[k]) worst[k] = latency;
      if (bounded && latency > 64 * k + 20) begin
        fail($sformatf("%s: codeword %h with k = %0d took %0d cycles, above 64k + 20 = %0d", pass, tag, k, latency,
                       64 * k + 20));
        over++;
      end
    end
    for (int k = 0; k < 16; k++)
      if (count[k] > 0) begin
        note($sformatf("%s: k = %0d, %0d codewords, worst latency %0d cycles (64k + 20 = %0d)", pass, k, count[k],
                       worst[k], 64 * k + 20));
        $display("FIGURE latency_%s_k%0d_cycles %0d", pass, k, worst[k]);
      end
    if (bounded) note($sformatf("%s: %0d codewords above 64k + 20", pass, over));
  endtask

  // Compare two passes of the stream beat by beat: data, tag as sent and status
  task automatic compare_passes(input int key_a, input int key_b);
    int differing;
    differing = 0;
    for (int c = 0; c < codeword_count; c++) begin
      int base_tag;
      int tag_a;
      int tag_b;
      base_tag = packet_tag[codeword_packet(c)];
      tag_a = base_tag ^ key_a;
      tag_b = base_tag ^ key_b;
      if (!captured_count.exists(tag_a) || !captured_count.exists(tag_b)
          || captured_count[tag_a] != OUTPUT_BEATS || captured_count[tag_b] != OUTPUT_BEATS) begin
        fail($sformatf("passes A and B: codeword %h was not captured as one packet in both", base_tag));
        differing++;
        continue;
      end
      for (int b = 0; b < OUTPUT_BEATS; b++) begin
        logic [151:0] beat_a;
        logic [151:0] beat_b;
        beat_a = captured_beat[tag_a * OUTPUT_BEATS + b];
        beat_b = captured_beat[tag_b * OUTPUT_BEATS + b];
        if (beat_a[127:0] !== beat_b[127:0] || beat_a[151:144] !== beat_b[151:144]
            || 16'(beat_a[143:128] ^ 16'(key_a)) !== 16'(base_tag) || 16'(beat_b[143:128] ^ 16'(key_b)) !== 16'(base_tag)) begin
          fail($sformatf("passes A and B differ for codeword %h at beat %0d: %h against %h", base_tag, b, beat_a, beat_b));
          differing++;
          break;
        end
      end
    end
    note($sformatf("passes A and B compared beat by beat over %0d codewords, %0d differ", codeword_count, differing));
  endtask

  // The same codewords alone and queued behind busy engines must give the same packets
  task automatic test_queued();
    int key_a;
    int key_b;
    int stalls;
    // Keep clear of the keys of test=mixed, so that both tests can share one simulation
    key_a = 16'h0200;
    key_b = 16'h0300;
    capture_on = 1'b1;

    note("pass A: each codeword sent once the previous output packet has left");
    for (int p = 0; p < packet_count; p++) begin
      queue_packet(p, key_a);
      if (!packet_is_config[p]) begin
        while (!source_idle()) @(posedge clk);
        wait_delivered(packet_tag[p] ^ key_a, 3000, "pass A");
      end
    end
    wait_drain(60000, "queued pass A");
    report_latency(key_a, "alone", 1'b1);

    note("pass B: the same codewords back to back at full rate");
    stalls = ingress_stalls;
    queue_stream(key_b, 1'b0);
    wait_drain(60000, "queued pass B");
    note($sformatf("pass B: the ingress refused a beat in %0d cycles", ingress_stalls - stalls));
    report_latency(key_b, "back_to_back", 1'b0);

    compare_passes(key_a, key_b);
    capture_on = 1'b0;
  endtask

  // Configuration changes with the limit, back to back
  task automatic test_reconfig();
    note("pass 1: full rate, egress always ready");
    queue_stream(0, 1'b0);
    wait_drain(60000, "reconfig pass 1");

    note("pass 2: full rate, egress ready 60% of the cycles");
    ready_mode = 1;
    ready_percent = 60;
    queue_stream(16'h0100, 1'b0);
    wait_drain(60000, "reconfig pass 2");
    ready_mode = 0;
  endtask

  // Wait until the ingress FIFO has been full and a codeword has left it again. The block then holds
  // queued codewords and, with every engine busy, most likely a held one.
  task automatic wait_queue_full(input string what);
    int refused;
    int waited;
    refused = 0;
    waited = 0;
    while (refused < 8 && waited < 20000) begin
      @(posedge clk);
      waited++;
      if (s_axis_tvalid && s_axis_tready === 1'b0) refused++;
      else refused = 0;
    end
    while (!(s_axis_tvalid && s_axis_tready === 1'b1) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) fail($sformatf("%s: the ingress FIFO never filled and took beats again", what));
    wait_cycles(16);
    note($sformatf("%s: ingress FIFO full and taking beats again, %0d codewords in the block", what, outstanding));
  endtask

  // Drain bound under limit L, as derived in Testbench, Drain bound
  function automatic int drain_bound(input int limit);
    return 4 + 8 + 64 * (limit - 3) + 66 + 64 * limit + 4 + 8 * 64 + 20;
  endfunction

  // Power-down with codewords queued and held
  task automatic test_drain();
    int request;
    int limit;
    int bound;
    int waited;
    int beats_after;
    int refused;
    int left_after;
    int queued;
    queue_stream(16'h0400, 1'b0);
    queue_stream(16'h0500, 1'b0);
    wait_queue_full("drain");

    limit = 1;
    foreach (live_state[tag]) if (live_state[tag] != 3 && live_limit[tag] > limit) limit = live_limit[tag];
    bound = drain_bound(limit);
    @(posedge clk);
    #0.2 pmc_down_req = 1'b1;
    request = cycle;
    note($sformatf("pmc_down_req with %0d codewords in the block, acknowledge due within %0d cycles (limit %0d)",
                   outstanding, bound, limit));

    // Count beats taken after the synchronizer, while DRAIN runs
    waited = 0;
    beats_after = 0;
    while (pmc_down_ack !== 1'b1 && waited < bound) begin
      @(posedge clk);
      waited++;
      if (waited > 4 && s_axis_tvalid && s_axis_tready === 1'b1) beats_after++;
    end
    if (pmc_down_ack !== 1'b1) fail($sformatf("drain: pmc_down_ack not 1 within %0d cycles of pmc_down_req", bound));
    else note($sformatf("pmc_down_ack rose %0d cycles after pmc_down_req", waited));
    if (beats_after == 0) fail("drain: the ingress took no beat while the block drained");
    else note($sformatf("the ingress took %0d beats while the block drained", beats_after));

    // Every codeword that leaves during the power-down was taken before it
    foreach (live_state[tag])
      if (live_state[tag] == 3 && live_first_cycle[tag] > request && live_start_cycle[tag] > request + 3)
        fail($sformatf("drain: codeword %h, first beat taken %0d cycles after pmc_down_req, left before the restore",
                       tag, live_start_cycle[tag] - request));

    // With the egress always ready, the drained packets have left before the acknowledge
    wait_cycles(2);
    pmc_rail_ok = 1'b0;
    note("rail dropped");
    left_after = 0;
    refused = 0;
    repeat (300) begin
      @(posedge clk);
      if (m_axis_tvalid === 1'b1) left_after++;
      if (s_axis_tvalid && s_axis_tready === 1'b0) refused++;
    end
    if (left_after != 0) fail($sformatf("drain: m_axis_tvalid high in %0d cycles after pmc_down_ack", left_after));

    // Eight codewords fill the data FIFO, seven with a configuration packet among them
    queued = outstanding;
    if (refused != 300) fail($sformatf("drain: the ingress took beats in %0d of 300 cycles with the rail down",
                                       300 - refused));
    if (queued < 7 || queued > 8)
      fail($sformatf("drain: %0d whole codewords queued with the FIFO full, expected 7 or 8", queued));
    else note($sformatf("%0d codewords queued in the ingress FIFO with the rail down", queued));

    power_up();
    wait_drain(60000, "drain, after the restore");
  endtask

  function automatic int count_delivered_before(input int last_start);
    int count;
    count = 0;
    foreach (live_start_cycle[tag]) if (live_start_cycle[tag] <= last_start && live_state[tag] == 3) count++;
    return count;
  endfunction

  // BIST start in full traffic with codewords queued and held
  task automatic test_bist_busy();
    logic [255:0] value;
    logic [7:0] status;
    int update;
    int polls;
    int started;
    queue_stream(16'h0600, 1'b0);
    queue_stream(16'h0700, 1'b0);
    select_ir(IR_MBIST_CTRL);
    wait_queue_full("bist_busy");
    tap_dr_shift(1, 256'd1, value);
    update = cycle;
    tap_idle();
    note($sformatf("MBIST_CTRL start with %0d codewords in the block", outstanding));

    // Allow the packet in progress when the start reaches the clk side, through its synchronizer
    started = 0;
    foreach (live_start_cycle[tag]) if (live_start_cycle[tag] <= update + 8) started++;
    polls = 0;
    do begin
      int poll_start;
      int late;
      poll_start = cycle;
      read_status(status);
      polls++;
      late = 0;
      foreach (live_start_cycle[tag]) if (live_start_cycle[tag] > update + 8 && live_start_cycle[tag] < poll_start) late++;
      if (status[0] === 1'b1 && late > 0) fail($sformatf("bist_busy: %0d codewords taken after the start while busy", late));
    end while (status[1] !== 1'b1 && status[3] !== 1'b1 && polls < 200);

    // Every codeword begun before the start was taken whole and has left. Traffic resumes when the BIST
    // ends, which can be a poll before done is read, so codewords begun later are not counted.
    if (status !== 8'b0000_0010) fail($sformatf("bist_busy: MBIST_STATUS %b, expected done alone", status));
    else note($sformatf("bist_busy: MBIST_STATUS %b after %0d polls", status, polls));
    foreach (live_start_cycle[tag])
      if (live_start_cycle[tag] <= update + 8 && live_state[tag] != 3)
        fail($sformatf("bist_busy: codeword %h, begun before the start, %s at done", tag,
                       live_state[tag] == 1 ? "taken in part" : "not delivered"));
    note($sformatf("%0d codewords begun before the start, %0d delivered at done", started,
                   count_delivered_before(update + 8)));
    bist_request(1'b0);
    wait_drain(60000, "bist_busy, traffic after the BIST");
  endtask

  // Firm request against a speculative one: with no engine idle, the codeword behind four back-to-back
  // codewords meets engine 0 in its iteration 3 window and engine 1 unloading a k = 1 result. Its send is
  // swept in steps of one cycle, because the ports cannot place it exactly in that window.
  localparam int FIRM_TRIALS = 24;
  localparam int FIRM_KEY_STEP = 16'h0010;

  task automatic test_firm();
    int wanted_k [5];
    int last_packet;
    int over;
    wanted_k = '{6, 1, 10, 10, 1};
    if (codeword_count != 5) begin
      fail($sformatf("firm: the case holds %0d codewords, expected 5", codeword_count));
      return;
    end
    for (int c = 0; c < 5; c++)
      if (expected_k(c) != wanted_k[c]) begin
        fail($sformatf("firm: codeword %0d of the case has k = %0d, expected %0d", c, expected_k(c), wanted_k[c]));
        return;
      end
    last_packet = codeword_packet(4);

    over = 0;
    for (int trial = 0; trial < FIRM_TRIALS; trial++) begin
      int key;
      int tag;
      int latency;
      key = FIRM_KEY_STEP * (trial + 1);

      // Start each trial from an idle block
      wait_drain(20000, "firm, before a trial");
      wait_cycles(16);
      for (int p = 0; p < last_packet; p++) queue_packet(p, key);
      queue_packet(PAUSE, trial);
      queue_packet(last_packet, key);
      wait_drain(20000, $sformatf("firm trial %0d", trial));

      // A codeword given to the speculative engine would be held behind iterations 4 to 6 and its own pass
      tag = packet_tag[last_packet] ^ key;
      if (!live_in_cycle.exists(tag) || !live_first_cycle.exists(tag)) begin
        fail($sformatf("firm trial %0d: no latency for codeword %h", trial, tag));
        continue;
      end
      latency = live_first_cycle[tag] - live_in_cycle[tag];
      if (latency > 64 * wanted_k[4] + 20) begin
        fail($sformatf("firm trial %0d, last codeword %0d cycles late: %h took %0d cycles, above 64k + 20 = %0d",
                       trial, trial, tag, latency, 64 * wanted_k[4] + 20));
        over++;
      end
      else note($sformatf("trial %0d, last codeword %0d cycles late: latency %0d cycles", trial, trial, latency));
    end
    note($sformatf("%0d of %0d trials above 64k + 20 for the last codeword", over, FIRM_TRIALS));
  endtask

  // Cancel at the zero check: each codeword converges in iteration k under T[k + 1] = -16, so every bit
  // of a column of iteration k + 1 that escaped the cancel would flip. Each one runs on an idle block, so
  // that no load takes C0 after its iteration 3 and columns 0 to 3 of the next iteration are in flight.
  task automatic test_cancel();
    int wanted_k [7];
    int threshold_k;
    int codeword;
    wanted_k = '{1, 1, 2, 2, 2, 3, 3};
    if (codeword_count != 7) begin
      fail($sformatf("cancel: the case holds %0d codewords, expected 7", codeword_count));
      return;
    end
    threshold_k = 0;
    codeword = 0;
    for (int p = 0; p < packet_count; p++) begin
      if (packet_is_config[p]) begin
        logic [255:0] beat;
        beat = in_mem[packet_base[p]][255:0];
        threshold_k = 0;
        for (int k = 2; k <= 15; k++) if (beat[16 + 5 * (k - 1) +: 5] == 5'b10000) threshold_k = k;
        queue_packet(p, 0);
        continue;
      end
      if (expected_k(codeword) != wanted_k[codeword] || threshold_k != wanted_k[codeword] + 1) begin
        fail($sformatf("cancel: codeword %0d has k = %0d behind T[%0d] = -16, expected k = %0d behind T[%0d]",
                       codeword, expected_k(codeword), threshold_k, wanted_k[codeword], wanted_k[codeword] + 1));
        return;
      end
      wait_drain(5000, "cancel, before a codeword");
      wait_cycles(16);
      queue_packet(p, 0);
      wait_drain(5000, $sformatf("cancel codeword %0d", codeword));
      note($sformatf("codeword %h: k = %0d with T[%0d] = -16, delivered", packet_tag[p], wanted_k[codeword],
                     threshold_k));
      codeword++;
    end
  endtask

  // Load in the cycles after iteration 3: engine 0 decodes the first codeword while engines 1 to 3 run to
  // the limit, and the last codeword is sent after a pause swept in steps of one cycle. The FIFO read parity
  // moves its first beat in C0 of engine 0 in steps of two cycles, from E + 1 on. Every pause is also tried
  // with a configuration packet just ahead of it, which delays it by two cycles and keeps that parity. In the
  // second sweep engine 0 converges in iteration 3 and the last codeword must not be held. The third sweep
  // moves E itself by one cycle, so that the last codeword also reaches E + 2, 4, 6 and 8.
  localparam int WINDOW_PAUSES = 8;
  localparam int WINDOW_KEY_STEP = 16'h0010;
  localparam int WINDOW_RELEASES = 2;
  localparam int WINDOW_RELEASE = 16;
  localparam int WINDOW_LATE_PAUSE = 250;

  task automatic test_window();
    int wanted_k [6];
    int over;
    int trial;
    wanted_k = '{6, 10, 10, 10, 3, 1};
    if (codeword_count != 6 || !packet_is_config[0]) begin
      fail($sformatf("window: the case holds %0d codewords, expected a configuration and 6", codeword_count));
      return;
    end
    for (int c = 0; c < 6; c++)
      if (expected_k(c) != wanted_k[c]) begin
        fail($sformatf("window: codeword %0d of the case has k = %0d, expected %0d", c, expected_k(c), wanted_k[c]));
        return;
      end

    over = 0;
    trial = 0;
    for (int sweep = 0; sweep < 2; sweep++) begin
      int first;
      first = sweep == 0 ? 0 : 4;
      note($sformatf("sweep %0d: engine 0 decodes codeword %0d (k = %0d)", sweep, first, wanted_k[first]));
      for (int ahead = 0; ahead < 2; ahead++)
        for (int pause = 0; pause < WINDOW_PAUSES; pause++) begin
          int key;
          int tag;
          int latency;
          string label;
          trial++;
          key = WINDOW_KEY_STEP * trial;
          label = $sformatf("window trial %0d (sweep %0d, pause %0d%s)", trial, sweep, pause,
                            ahead ? ", configuration ahead" : "");

          // Start each trial from an idle block
          wait_drain(20000, "window, before a trial");
          wait_cycles(16);
          queue_packet(0, key);
          queue_packet(codeword_packet(first), key);
          for (int c = 1; c <= 3; c++) queue_packet(codeword_packet(c), key);
          queue_packet(PAUSE, pause);
          if (ahead) queue_packet(0, key);
          queue_packet(codeword_packet(5), key);
          wait_drain(20000, label);

          tag = packet_tag[codeword_packet(5)] ^ key;
          if (!live_in_cycle.exists(tag) || !live_first_cycle.exists(tag)) begin
            fail($sformatf("%s: no latency for codeword %h", label, tag));
            continue;
          end
          latency = live_first_cycle[tag] - live_in_cycle[tag];

          // After a zero end in iteration 3 engine 0 is free, so the last codeword must not be held
          if (sweep == 1 && latency > 64 * wanted_k[5] + 20) begin
            fail($sformatf("%s: %h took %0d cycles, above 64k + 20 = %0d", label, tag, latency, 64 * wanted_k[5] + 20));
            over++;
          end
          else note($sformatf("%s: latency of the last codeword %0d cycles", label, latency));
        end
    end
    note($sformatf("%0d of %0d trials of sweep 1 above 64k + 20 for the last codeword", over, 2 * WINDOW_PAUSES));

    // Sweep 2 holds the egress with two k = 1 results and sends a third k = 1 codeword to engine 0 ahead of
    // codeword 0. Its unload waits for the egress, and the iteration 2 of codeword 0 waits for that unload, so
    // the release of m_axis_tready moves engine 0's E by one cycle per step, off the FIFO read parity.
    note("sweep 2: engine 0 decodes codeword 0 behind a held unload");
    for (int release_step = 0; release_step < WINDOW_RELEASES; release_step++)
      for (int pause = 0; pause < WINDOW_PAUSES; pause++) begin
        int key;
        int tag;
        int first_tag;
        int waited;
        string label;
        trial++;
        key = WINDOW_KEY_STEP * trial;
        label = $sformatf("window trial %0d (sweep 2, release %0d, pause %0d)", trial,
                          WINDOW_RELEASE + release_step, WINDOW_LATE_PAUSE + pause);

        // Fill the egress with two results while m_axis_tready is low
        wait_drain(20000, "window, before a trial");
        wait_cycles(16);
        ready_mode = 2;
        queue_packet(0, key);
        queue_packet(codeword_packet(5), key | 8);
        queue_packet(codeword_packet(5), key | 9);
        queue_packet(PAUSE, 160);

        // Queue the held codeword, the three long decodes, codeword 0 and the late load
        queue_packet(codeword_packet(5), key | 10);
        for (int c = 1; c <= 3; c++) queue_packet(codeword_packet(c), key);
        queue_packet(codeword_packet(0), key);
        queue_packet(PAUSE, WINDOW_LATE_PAUSE + pause);
        queue_packet(codeword_packet(5), key);

        // Release the egress a fixed number of cycles after the last input beat of codeword 0
        first_tag = packet_tag[codeword_packet(0)] ^ key;
        waited = 0;
        while (!live_in_cycle.exists(first_tag) && waited < 20000) begin
          @(posedge clk);
          waited++;
        end
        if (!live_in_cycle.exists(first_tag)) fail($sformatf("%s: codeword %h never entered", label, first_tag));
        wait_cycles(WINDOW_RELEASE + release_step);
        ready_mode = 0;
        wait_drain(20000, label);

        tag = packet_tag[codeword_packet(5)] ^ key;
        if (!live_in_cycle.exists(tag) || !live_first_cycle.exists(tag))
          fail($sformatf("%s: no latency for codeword %h", label, tag));
        else note($sformatf("%s: latency of the last codeword %0d cycles", label,
                            live_first_cycle[tag] - live_in_cycle[tag]));
      end
  endtask

  // rst_n alone in mid-traffic
  task automatic test_reset();
    int key;
    source_gap_percent = 10;
    ready_mode = 1;
    ready_percent = 80;
    key = 0;
    queue_stream(key, 1'b0);
    for (int attempt = 0; attempt < 4; attempt++) begin
      case (attempt)
        0: wait_cycles(rand_range(200, 1500));
        1: begin
          while (!(packet_beat > 20 && m_axis_tvalid === 1'b1)) @(posedge clk);
          note("reset in the middle of an output packet");
        end
        2: begin
          while (!(source_active && source_beat > 30 && !item_is_config(source_packet))) @(posedge clk);
          note("reset in the middle of an input packet");
        end
        default: begin
          while (!(s_axis_tvalid && s_axis_tlast && s_axis_tready === 1'b1)) @(posedge clk);
          note("reset in the cycle after a last input beat");
        end
      endcase
      pulse_rst_queued(8, key + 16'h0100);
      key += 16'h0100;
    end
    wait_drain(80000, "reset");
  endtask

  // Reset with the next stream queued at once, so that TVALID is high when the reset ends
  task automatic pulse_rst_queued(input int length, input int key);
    fork
      pulse_rst(length);
      begin
        @(negedge rst_n);
        @(posedge clk);
        #0.01;
        queue_stream(key, 1'b0);
      end
    join
  endtask

  // Power sequencing
  task automatic test_power();
    int key;
    int next;
    note("power-down in mid-traffic");
    source_gap_percent = 5;
    queue_stream(0, 1'b0);
    while (source_codewords_in < codeword_count / 3) @(posedge clk);
    power_down(1'b1);
    begin
      int delivered_before;
      wait_cycles(150);
      delivered_before = delivered;
      wait_cycles(300);
      if (delivered != delivered_before) fail("a packet left while the engines were off");
    end
    note("rst_n alone while the engines are off");
    pulse_rst_queued(8, 16'h0100);
    wait_cycles(100);
    if (pmc_down_ack !== 1'b1) fail("pmc_down_ack fell after rst_n with the rail down");
    power_up();
    wait_drain(60000, "after restore");

    note("pmc_down_req swept over the cycles after a codeword's first beat");
    key = 16'h0200;
    next = 0;
    for (int offset = 0; offset < 14; offset++) begin
      int p;
      if (next == 0) queue_packet(DEFAULT_CONFIG, key);
      p = next;
      while (packet_is_config[p]) begin
        queue_packet(p, key);
        p++;
      end
      queue_packet(p, key);
      while (!(source_active && source_packet == p && source_beat > 0)) @(posedge clk);
      wait_cycles(offset);
      #0.2 pmc_down_req = 1'b1;
      wait_ack(1'b1, 20000, $sformatf("offset %0d", offset));
      wait_cycles(5);
      #0.1 pmc_down_req = 1'b0;
      wait_ack(1'b0, 200, $sformatf("restore at offset %0d", offset));
      wait_delivered(packet_tag[p] ^ key, 5000, $sformatf("power-down at offset %0d", offset));
      next = p + 1;
      while (next < packet_count && packet_is_config[next]) begin
        queue_packet(next, key);
        next++;
      end
      if (next >= packet_count) begin
        next = 0;
        key += 16'h0100;
      end
    end
    key += 16'h0100;

    note("power-down withdrawn after 1 to 40 cycles, in traffic");
    queue_stream(key + 16'h0100, 1'b0);
    for (int delay = 1; delay <= 40; delay += 3) begin
      wait_cycles(rand_range(20, 120));
      @(posedge clk);
      #0.2 pmc_down_req = 1'b1;
      wait_cycles(delay);
      #0.1 pmc_down_req = 1'b0;
      wait_ack(1'b0, 200, $sformatf("withdrawal after %0d cycles", delay));
    end
    wait_drain(60000, "withdrawals");

    // On an idle block the sequencer passes DRAIN at once, so these withdrawals land in ISOLATE and SLEEP
    note("power-down withdrawn after 1 to 30 cycles on an idle block");
    for (int delay = 1; delay <= 30; delay++) begin
      wait_cycles(30);
      @(posedge clk);
      #0.2 pmc_down_req = 1'b1;
      wait_cycles(delay);
      #0.1 pmc_down_req = 1'b0;
      // Let a restore that passes WAKE and RELEASE end before the next request
      wait_cycles(45);
      wait_ack(1'b0, 200, $sformatf("idle withdrawal after %0d cycles", delay));
    end
    key += 16'h0200;
    queue_stream(key, 1'b1);
    wait_drain(60000, "after the idle withdrawals");
  endtask

  // Memory BIST through the TAP
  task automatic test_bist();
    logic [7:0] status;
    int mid_packet;
    int polls;
    int key;
    bist_run(4'b0000, "idle block");
    check_logs("idle block");
    check_sticky("idle block");

    note("BIST start with 8 codewords in the block and a 9th mid-packet");
    ready_mode = 2;
    key = 16'h0100;
    queue_stream(key, 1'b1);
    while (!(source_codewords_in >= 8 && source_active && !item_is_config(source_packet) && source_beat >= 10)) begin
      @(posedge clk);
      if (source_items.size() < 2) begin
        key += 16'h0100;
        queue_stream(key, 1'b1);
      end
    end
    source_hold = 1'b1;
    mid_packet = source_codewords_in;
    note($sformatf("%0d codewords in the block, the next one mid-packet", outstanding));
    bist_request(1'b1);
    wait_cycles(20);
    source_hold = 1'b0;
    ready_mode = 0;
    // Poll until done; a further codeword taken before a poll that still reads busy is an error
    polls = 0;
    do begin
      int poll_start;
      poll_start = cycle;
      read_status(status);
      polls++;
      if (status[0] === 1'b1 && codeword_start_cycle.size() > mid_packet + 1
          && codeword_start_cycle[mid_packet + 1] < poll_start)
        fail("the ingress took a further codeword while the BIST was busy");
    end while (status[1] !== 1'b1 && polls < 200);
    if (status !== 8'b0000_0010) fail($sformatf("BIST in traffic: MBIST_STATUS %b", status));
    else note($sformatf("BIST in traffic: MBIST_STATUS %b after %0d polls", status, polls));
    bist_request(1'b0);
    wait_drain(60000, "after BIST in traffic");

    note("BIST with the engines off and nothing queued");
    power_down(1'b1);
    bist_run(4'b1111, "engines off");
    check_logs("engines off");

    note("BIST with the engines off and codewords queued");
    key += 16'h0100;
    queue_packet(DEFAULT_CONFIG, key);
    for (int p = 0; p < packet_count && p < 4; p++) queue_packet(p, key);
    while (!source_idle()) @(posedge clk);
    bist_request(1'b1);
    bist_wait(status, 50);
    if (status[3] !== 1'b1 || status[0] !== 1'b0) fail($sformatf("start not refused: MBIST_STATUS %b", status));
    else note($sformatf("start refused: MBIST_STATUS %b", status));
    bist_request(1'b0);
    power_up();
    wait_drain(60000, "after the refused start");
  endtask

  // BIST with a stuck cell in every macro model (+stuck_addr, +stuck_bit, +stuck_value), or with
  // +stuck_scope=u_engineE in the macros of engine E alone. Each model takes the address and bit modulo its
  // own size, and March C- first reads the cell wrong at that address.
  int stuck_addr = -1;
  int stuck_bit = 0;
  int stuck_value = 0;
  int stuck_engine = -1;

  function automatic logic [136:0] expected_log(input int index, input bit engines_tested);
    if (stuck_engine < 0) return index < 6 || engines_tested ? fault_record(index) : '0;
    return engines_tested && index >= 6 + 6 * stuck_engine && index < 12 + 6 * stuck_engine ? fault_record(index) : '0;
  endfunction

  function automatic logic [136:0] fault_record(input int index);
    logic [136:0] record;
    record = '0;
    record[0] = 1'b1;
    if (index < 4) begin
      record[8:1] = 8'(stuck_addr % 256);
      record[9 + stuck_bit % 128] = 1'b1;
    end
    else begin
      record[7:1] = 7'(stuck_addr % 128);
      record[9 + stuck_bit % 64] = 1'b1;
    end
    return record;
  endfunction

  // Read the log of each macro in the list; the engines' logs are empty when they were not tested
  task automatic check_fault_logs(input string when, input bit engines_tested, input int indices [$]);
    logic [255:0] record;
    logic [136:0] expected;
    int failed;
    failed = 0;
    foreach (indices[i]) begin
      read_record(indices[i], 137, record);
      expected = expected_log(indices[i], engines_tested);
      if (record[136:0] !== expected) begin
        fail($sformatf("%s: BIST log %0d reads %h, expected %h", when, indices[i], record[136:0], expected));
        failed++;
      end
    end
    note($sformatf("%s: %0d BIST logs read, %0d as expected", when, indices.size(), indices.size() - failed));
  endtask

  task automatic bist_fault_run(input logic [7:0] expected, input string when);
    logic [7:0] status;
    note($sformatf("%s: MBIST_CTRL start", when));
    bist_request(1'b1);
    bist_wait(status, 200);
    read_status(status);
    if (status !== expected) fail($sformatf("%s: MBIST_STATUS %b, expected %b", when, status, expected));
    else note($sformatf("%s: MBIST_STATUS %b", when, status));
    bist_request(1'b0);
  endtask

  task automatic test_bist_fault();
    int all_logs [$];
    string scope;
    if (!$value$plusargs("stuck_addr=%d", stuck_addr) || stuck_addr < 0) begin
      fail("test=bist_fault needs +stuck_addr=N with N >= 0");
      return;
    end
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    if ($value$plusargs("stuck_scope=%s", scope)) begin
      if ($sscanf(scope, "u_engine%d", stuck_engine) != 1 || stuck_engine < 0 || stuck_engine > 3) begin
        fail($sformatf("test=bist_fault takes +stuck_scope=u_engineE alone, not %s", scope));
        return;
      end
    end
    note($sformatf("%s reads bit %0d of address %0d stuck at %0d",
                   stuck_engine < 0 ? "every macro model" : $sformatf("every macro of engine %0d", stuck_engine),
                   stuck_bit, stuck_addr, stuck_value));
    bist_fault_run(8'b0000_0110, "engines on");
    for (int index = 0; index < 30; index++) all_logs.push_back(index);
    check_fault_logs("engines on", 1'b1, all_logs);
    check_sticky("after BIST");

    note("BIST with the engines off");
    power_down(1'b1);
    // A fault in the engines alone is not seen with the engines off
    bist_fault_run({4'b1111, 1'b0, stuck_engine < 0, 2'b10}, "engines off");
    all_logs = '{0, 3, 4, 5, 6, 29};
    check_fault_logs("engines off", 1'b0, all_logs);
    power_up();

    // Index 30 selects no record, and READ_DATA must still shift known bits
    begin
      logic [255:0] record;
      read_record(30, 137, record);
      if ($isunknown(record[136:0])) fail("READ_DATA unknown for READ_SEL index 30");
    end
  endtask

  // JTAG and its resets
  task automatic test_jtag();
    logic [255:0] value;
    logic [7:0] status;
    int key;

    note("trst_n low with tck stopped, rst_n pulsed, then traffic");
    tck_run = 1'b0;
    trst_n = 1'b0;
    wait_cycles(20);
    #0.1 rst_n = 1'b1;
    wait_cycles(3);
    known_on = 1'b1;
    wait_ack(1'b0, 200, "boot");
    queue_stream(0, 1'b0);
    wait_cycles(400);
    #0.1 trst_n = 1'b1;
    wait_drain(60000, "traffic with the TAP never clocked");
    tck_run = 1'b1;
    note("trst_n at its minimum length of 4 tck cycles");
    @(negedge tck);
    trst_n = 1'b0;
    repeat (4) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tap_leave_reset();
    tap_known = 1'b1;
    check_idcode("after trst_n");
    read_status(status);
    if (status[1:0] !== 2'b00) fail($sformatf("a BIST ran with the TAP unclocked: MBIST_STATUS %b", status));

    note("BYPASS");
    select_ir(IR_BYPASS);
    tap_dr(17, 256'h1_A5C3, value);
    if (value[16:1] !== 16'hA5C3 || value[0] !== 1'b0)
      fail($sformatf("BYPASS shifted out %h", value[16:0]));
    tap_reset();
    check_idcode("after Test-Logic-Reset by TMS");

    // An empty IR scan updates the captured 0001, which is IDCODE
    note("scans through Pause-IR and Pause-DR, and scans without a shift");
    tap_scan_paused(1'b1, 4, 2, 256'(IR_BYPASS), value);
    current_ir = IR_BYPASS;
    if (value[3:0] !== 4'b0001) fail($sformatf("paused IR scan captured %b, expected 0001", value[3:0]));
    tap_scan_paused(1'b0, 17, 9, 256'h1_5AA5, value);
    if (value[16:1] !== 16'h5AA5 || value[0] !== 1'b0) fail($sformatf("paused BYPASS scan shifted out %h", value[16:0]));
    tap_scan_empty(1'b1);
    current_ir = IR_IDCODE;
    tap_scan_empty(1'b0);
    tap_scan_paused(1'b0, 32, 13, '0, value);
    if (value[31:0] !== IDCODE_VALUE) fail($sformatf("paused IDCODE scan read %h", value[31:0]));
    else note("paused and empty scans read IDCODE and BYPASS as expected");

    note("trst_n alone in mid-traffic");
    key = 16'h0100;
    queue_stream(key, 1'b1);
    repeat (3) begin
      wait_cycles(rand_range(100, 600));
      pulse_trst();
      check_idcode("trst_n in traffic");
    end
    wait_drain(60000, "trst_n in traffic");

    note("trst_n and rst_n together in mid-traffic");
    key += 16'h0100;
    queue_stream(key, 1'b1);
    wait_cycles(rand_range(300, 900));
    key += 16'h0100;
    fork
      pulse_rst_queued(8, key);
      begin
        wait_cycles(2);
        pulse_trst();
      end
    join
    check_idcode("after both resets");
    // No record has been loaded since the resets, and READ_DATA must still shift known bits
    select_ir(IR_READ_DATA);
    tap_dr(137, '0, value);
    if ($isunknown(value[136:0])) fail("READ_DATA unknown before any READ_SEL");
    wait_drain(60000, "both resets");

    sweep_mbist();
    sweep_read_sel();
    bist_run(4'b0000, "after the sweeps");
  endtask

  task automatic pulse_trst();
    @(negedge tck);
    pulse_trst_now();
  endtask

  // Assert trst_n at once, hold it for 4 tck cycles and release it on a falling edge
  task automatic pulse_trst_now();
    #0.05 trst_n = 1'b0;
    repeat (4) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tap_leave_reset();
  endtask

  // Keep TMS high for the two rising tck edges after trst_n rises, while the TAP's two-stage reset
  // synchronizer still holds it in Test-Logic-Reset, then go to Run-Test/Idle at the third. Called on
  // the falling edge that releases trst_n.
  task automatic tap_leave_reset();
    bit unused;
    tms = 1'b1;
    @(posedge tck);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    current_ir = IR_IDCODE;
  endtask

  // Park the TAP in Pause-DR with BYPASS selected, a few bits into a DR scan
  task automatic tap_park_pause_dr();
    bit unused;
    select_ir(IR_BYPASS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    repeat (3) tap_step(1'b0, 1'b1, unused);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // TMS high for exactly two rising tck edges after trst_n, low for the third, then an IDCODE scan.
  // A TAP that missed the reset goes from Pause-DR through Exit2-DR and Update-DR with BYPASS
  // still selected, and the scan reads zeros.
  task automatic tap_restart_read(input string when);
    logic [255:0] value;
    tms = 1'b1;
    tdi = 1'b0;
    tck_run = 1'b1;
    repeat (2) @(posedge tck);
    @(negedge tck);
    tms = 1'b0;
    @(posedge tck);
    current_ir = IR_IDCODE;
    tap_dr(32, '0, value);
    if (value[31:0] !== IDCODE_VALUE) fail($sformatf("%s: DR scan read %h, expected IDCODE %h", when, value[31:0],
                                                     IDCODE_VALUE));
    else note($sformatf("%s: IDCODE %h", when, value[31:0]));
  endtask

  // trst_n pulses of several lengths with tck stopped low, and one of 4 tck cycles with tck running
  task automatic test_tap_reset();
    real lengths [4] = '{0.5, 3.0, 100.0, 2000.0};
    foreach (lengths[i]) begin
      string when;
      when = $sformatf("trst_n low for %0.1f ns with tck stopped", lengths[i]);
      tap_park_pause_dr();
      tck_run = 1'b0;
      wait (tck === 1'b0);
      #30.0;
      trst_n = 1'b0;
      #(lengths[i]);
      trst_n = 1'b1;
      #50.0;
      tap_restart_read(when);
    end

    // Hold TMS low through the pulse, so that only trst_n can take the TAP out of Pause-DR
    tap_park_pause_dr();
    @(negedge tck);
    tms = 1'b0;
    #0.05 trst_n = 1'b0;
    repeat (4) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tap_restart_read("trst_n low for 4 tck cycles with tck running");
  endtask

  // Measure the clk cycles from the tck edge that enters Update-DR of MBIST_CTRL to the fall of an idle
  // s_axis_tready, which is the first sign at the ports that the clk side has taken the start.
  int start_latency = -1;

  task automatic calibrate_start();
    logic [255:0] value;
    logic [7:0] status;
    int entered;
    if ($value$plusargs("start_latency=%d", start_latency)) return;
    while (s_axis_tready !== 1'b1) @(posedge clk);
    select_ir(IR_MBIST_CTRL);
    tap_dr_shift(1, 256'd1, value);
    entered = cycle;
    fork
      tap_idle();
      begin
        while (s_axis_tready === 1'b1 && cycle < entered + 200) @(posedge clk);
        start_latency = cycle - entered;
      end
    join
    if (start_latency >= 200) fail("MBIST_CTRL start never lowered s_axis_tready on an idle block");
    note($sformatf("a start reaches the ingress %0d cycles after Update-DR is entered", start_latency));
    bist_wait(status, 200);
    bist_request(1'b0);
  endtask

  // Reset at each clk cycle around a READ_SEL request
  task automatic sweep_read_sel();
    logic [255:0] value;
    int first;
    int last;
    if (start_latency < 0) calibrate_start();
    first = start_latency > 14 ? start_latency - 14 : 0;
    last = start_latency + 16;
    note($sformatf("rst_n and trst_n at each cycle %0d to %0d after Update-DR of READ_SEL", first, last));
    for (int which = 0; which < 2; which++) begin
      for (int offset = first; offset <= last; offset++) begin
        select_ir(IR_READ_SEL);
        tap_dr_shift(5, 256'd31, value);
        fork
          tap_idle();
          begin
            wait_cycles(offset);
            if (which == 0) pulse_rst(8);
            else pulse_trst_now();
          end
        join
        if (which == 0) begin
          wait_ack(1'b0, 200, "restore after rst_n");
          // rst_n leaves the TAP alone, so READ_SEL is still selected
          current_ir = IR_READ_SEL;
        end
        queue_packet(LONG_DEFAULT_CONFIG, 0);
        while (!source_idle()) @(posedge clk);
        wait_cycles(4);
        select_ir(IR_READ_SEL);
        tap_dr(5, 256'd31, value);
        select_ir(IR_READ_DATA);
        tap_dr(24, '0, value);
        if (value[23:0] !== {8'(expect_undecoded), 8'(expect_limit_zero), 8'(expect_extra_beats)})
          fail($sformatf("%s at offset %0d: READ_DATA %h, expected cfg_extra_beats %0d, undecoded_count %0d",
                         which == 0 ? "rst_n" : "trst_n", offset, value[23:0], expect_extra_beats, expect_undecoded));
      end
    end
    note("READ_SEL sweep done");
  endtask

  // Reset at each clk cycle around an MBIST_CTRL request. With rst_n the outcome follows from when the
  // start reached the clk side (start_latency, L) and the pulse at offset d, which the synchronizer
  // applies in cycles d + 2 to d + 9:
  //   L <= d + 1: the BIST started and the reset cleared it, and the request, still high, starts nothing
  //   d + 3 <= L <= d + 9: the reset forgot the request, which starts nothing
  //   L >= d + 13: the request arrived after the reset, and a BIST runs to done
  // Other offsets may go either way, but the BIST must not hang.
  task automatic sweep_mbist();
    logic [255:0] value;
    logic [7:0] status;
    int last;
    if (start_latency < 0) calibrate_start();
    last = start_latency + 4;
    note($sformatf("rst_n and trst_n at each cycle 0 to %0d after Update-DR of MBIST_CTRL", last));
    for (int which = 0; which < 2; which++) begin
      for (int offset = 0; offset <= last; offset++) begin
        select_ir(IR_MBIST_CTRL);
        tap_dr_shift(1, 256'd1, value);
        fork
          tap_idle();
          begin
            wait_cycles(offset);
            if (which == 0) pulse_rst(8);
            else pulse_trst_now();
          end
        join
        if (which == 0) begin
          int polls;
          bit expect_none;
          bit expect_run;
          current_ir = IR_MBIST_CTRL;
          expect_none = start_latency <= offset + 1 || (start_latency >= offset + 3 && start_latency <= offset + 9);
          expect_run = start_latency >= offset + 13;
          wait_cycles(40);
          polls = 0;
          do begin
            read_status(status);
            polls++;
          end while (status[0] === 1'b1 && polls < 200);
          if (status[0] !== 1'b0 || status[2] !== 1'b0)
            fail($sformatf("rst_n at offset %0d: MBIST_STATUS %b after %0d polls", offset, status, polls));
          else if (expect_none && (status[1] !== 1'b0 || polls > 1))
            fail($sformatf("rst_n at offset %0d: a BIST ran after the reset with the request still high (%0d polls, status %b)",
                           offset, polls, status));
          else if (expect_run && status[1] !== 1'b1)
            fail($sformatf("rst_n at offset %0d: the start that came after the reset was lost (status %b)", offset, status));
          bist_request(1'b0);
          wait_ack(1'b0, 200, "restore after rst_n");
        end
        else begin
          // A BIST that started before trst_n runs to its end
          int polls;
          polls = 0;
          do begin
            read_status(status);
            polls++;
          end while (status[0] === 1'b1 && polls < 200);
          if (status[0] !== 1'b0 || status[2] !== 1'b0)
            fail($sformatf("trst_n at offset %0d: MBIST_STATUS %b", offset, status));
        end
      end
    end
    note("MBIST_CTRL sweep done");
    queue_stream(16'h0700, 1'b1);
    wait_drain(60000, "traffic after the sweeps");
  endtask

  // Single-beat entries behind codewords of 63 and 64 beats. The case holds groups, each in a tag block
  // of its own: a start configuration, a head codeword, the packets behind it and a closing codeword.
  // Each group is sent at both parities of the FIFO's write and read cycles, with no gap in the head
  // or with one before each of its last beats in turn. A trial starts once at most INGRESS_IN_FLIGHT
  // codewords are left in the block, so that with its own four at most no FIFO can fill.
  localparam int INGRESS_GROUP_TAGS = 8;
  localparam int INGRESS_GAPS = 8;
  localparam int INGRESS_IN_FLIGHT = 4;

  task automatic test_ingress();
    int group_first [$];
    int groups;
    int trials;
    group_first.delete();
    for (int p = 0; p < packet_count; p++)
      if (p == 0 || packet_tag[p] / INGRESS_GROUP_TAGS != packet_tag[p - 1] / INGRESS_GROUP_TAGS)
        group_first.push_back(p);
    groups = group_first.size();
    group_first.push_back(packet_count);
    trials = 0;
    for (int g = 0; g < groups; g++) begin
      int head;
      int last;
      int one_beat_configs;
      bit plain_group;
      int worst;
      head = group_first[g] + 1;
      last = group_first[g + 1] - 1;
      if (!packet_is_config[group_first[g]] || packet_is_config[head] || packet_length[head] < 63
          || packet_is_config[last] || packet_length[last] != CODEWORD_BEATS || last <= head) begin
        fail($sformatf("ingress: group %0d of the case is not a configuration, a head, followers and a closing codeword",
                       g));
        return;
      end

      // Only the padding of a one-beat configuration packet may refuse a beat in a group of
      // full codewords and one-beat configuration packets
      one_beat_configs = 0;
      plain_group = packet_length[head] == CODEWORD_BEATS;
      for (int p = head + 1; p < last; p++) begin
        if (packet_is_config[p] && packet_length[p] == 1) one_beat_configs++;
        else plain_group = 1'b0;
      end

      worst = 0;
      for (int parity = 0; parity < 2; parity++)
        for (int gap = -1; gap < INGRESS_GAPS; gap++) begin
          int key;
          int gap_beat;
          int refused;
          int refused_inside;
          int waited;
          string label;
          key = (2 * (gap + 1) + parity) << 8;
          gap_beat = gap < 0 ? -1 : packet_length[head] - INGRESS_GAPS + gap;
          label = $sformatf("ingress group %0d (head of %0d beats), parity %0d, %s", g, packet_length[head], parity,
                            gap_beat < 0 ? "no gap" : $sformatf("gap before beat %0d", gap_beat));
          trials++;

          // Start with the group's own start configuration
          waited = 0;
          while (outstanding > INGRESS_IN_FLIGHT && waited < 5000) begin
            @(posedge clk);
            waited++;
          end
          if (outstanding > INGRESS_IN_FLIGHT)
            fail($sformatf("%s: %0d codewords still in the block after 5000 cycles", label, outstanding));
          queue_packet(group_first[g], 0);
          while (!source_idle()) @(posedge clk);
          wait_cycles(4);
          while (cycle % 2 != parity) @(posedge clk);
          #0.01;
          refused = refused_beats;
          refused_inside = refused_inside_codeword;
          short_ahead = 1'b0;
          if (gap_beat >= 0) queue_packet(GAP, gap_beat);
          for (int p = head; p <= last; p++) queue_packet(p, key);
          while (!source_idle()) @(posedge clk);
          refused = refused_beats - refused;
          refused_inside = refused_inside_codeword - refused_inside;
          if (refused > worst) worst = refused;

          if (refused_inside != 0)
            fail($sformatf("%s: %0d beats after the first of a codeword refused, with no short codeword ahead", label,
                           refused_inside));
          if (plain_group && refused != one_beat_configs)
            fail($sformatf("%s: %0d cycles of back-pressure for %0d one-beat configuration packets", label, refused,
                           one_beat_configs));
          else if (refused < one_beat_configs)
            fail($sformatf("%s: %0d cycles of back-pressure, fewer than its %0d one-beat configuration packets", label,
                           refused, one_beat_configs));
        end
      note($sformatf("group %0d: head of %0d beats and %0d packets behind it, %0d one-beat configurations, up to %0d refused cycles",
                     g, packet_length[head], last - head - 1, one_beat_configs, worst));
    end
    note($sformatf("%0d trials over %0d groups", trials, groups));
    wait_drain(20000, "ingress sweep");
    check_sticky("after the ingress sweep");
  endtask

  // Undecoded count
  function automatic bit expected_decoded(input int codeword);
    return exp_mem[exp_base[codeword] + OUTPUT_BEATS - 1][148];
  endfunction

  // Read the count while traffic runs. The record is loaded after Update-DR of READ_SEL and is in place
  // 2 tck cycles later, so it must lie between the undecoded results taken at m_axis at the first point
  // and two more than those taken at the second.
  task automatic live_read_select(output int low, output int high);
    logic [255:0] unused;
    select_ir(IR_READ_SEL);
    tap_dr_shift(5, 256'd31, unused);
    low = expect_undecoded;
    tap_idle();
    tap_idle();
    high = expect_undecoded + 2 > 255 ? 255 : expect_undecoded + 2;
  endtask

  task automatic live_read_check(input int low, input int high, output int value);
    logic [255:0] record;
    select_ir(IR_READ_DATA);
    tap_dr(24, '0, record);
    value = int'(record[23:16]);
    if (record[15:0] !== {8'(expect_limit_zero), 8'(expect_extra_beats)})
      fail($sformatf("live read: sticky status bits 15:0 %h, expected cfg_extra_beats %0d, cfg_limit_zero %0d",
                     record[15:0], expect_extra_beats, expect_limit_zero));
    if ($isunknown(record[23:16]) || value < low || value > high)
      fail($sformatf("live read: undecoded_count %0d, expected %0d to %0d from the results taken at m_axis",
                     value, low, high));
  endtask

  task automatic read_undecoded_live(output int value, output int low, output int high);
    live_read_select(low, high);
    live_read_check(low, high, value);
  endtask

  // Send undecoded codewords behind the limit-0 configuration of the case, a new key for each pair
  task automatic queue_undecoded(input int count, inout int key);
    queue_packet(undecoded_config, 0);
    for (int i = 0; i < count; i++) begin
      queue_packet(undecoded_packets[i % undecoded_packets.size()], key);
      if (i % undecoded_packets.size() == undecoded_packets.size() - 1) key += 16'h0010;
    end
    key += 16'h0010;
  endtask

  // A k = 1 result on an idle block is counted about 206 cycles after its first input beat, and the record is
  // loaded about 240 cycles after the READ_SEL scan starts (9 tck cycles to Update-DR and the load), so the
  // sweep is centred on a send about 35 cycles into the scan
  localparam int READ_SWEEP_FIRST = 24;
  localparam int READ_SWEEP = 32;
  int undecoded_config = -1;
  int undecoded_packets [$];

  task automatic test_undecoded();
    int key;
    int case_undecoded;
    int start_count;
    int reads;
    int ahead;
    int old_seen;
    int new_seen;
    int last_new;
    logic [255:0] record;
    key = 16'h0010;

    // Find the limit-0 configuration and the codewords behind it, which the vectors give as undecoded
    case_undecoded = 0;
    for (int p = 0; p < packet_count; p++) begin
      if (packet_is_config[p]) begin
        if (undecoded_config < 0 && in_mem[packet_base[p]][11:8] == 4'd0) undecoded_config = p;
        else if (undecoded_config >= 0 && undecoded_packets.size() > 0) break;
      end
      else if (undecoded_config >= 0 && packet_length[p] == CODEWORD_BEATS && !expected_decoded(packet_exp[p]))
        undecoded_packets.push_back(p);
    end
    for (int c = 0; c < codeword_count; c++) if (!expected_decoded(c)) case_undecoded++;
    if (undecoded_config < 0 || undecoded_packets.size() == 0) begin
      fail("undecoded: the case has no limit-0 configuration followed by undecoded codewords");
      return;
    end
    note($sformatf("case: %0d of %0d codewords undecoded, %0d behind the limit-0 configuration (packet %0d)",
                   case_undecoded, codeword_count, undecoded_packets.size(), undecoded_config));
    check_sticky("at the start");

    // Start from a cleared count and a new epoch of tags when an earlier test of the run left traffic
    if (live_state.size() > 0 || expect_extra_beats > 0 || expect_limit_zero > 0 || expect_undecoded > 0) begin
      pulse_rst(8);
      wait_ack(1'b0, 200, "restore after rst_n");
      check_sticky("after rst_n at the start");
    end

    note("pass 1: the case stream behind a configuration packet with an extra beat");
    start_count = expect_undecoded;
    queue_packet(LONG_DEFAULT_CONFIG, 0);
    queue_stream(0, 1'b0);
    wait_drain(20000, "undecoded pass 1");
    if (expect_undecoded - start_count != case_undecoded)
      fail($sformatf("undecoded pass 1: %0d undecoded results taken, the vectors give %0d",
                     expect_undecoded - start_count, case_undecoded));
    check_sticky("after pass 1");

    // With m_axis_tready low from an idle block, the egress FIFO takes two whole results and no more
    note("egress held: two undecoded results in the egress and none taken");
    ready_mode = 2;
    queue_undecoded(4, key);
    while (!source_idle()) @(posedge clk);
    wait_cycles(1000);
    read_record(31, 24, record);
    if (record[23:0] !== {8'(expect_undecoded + 2), 8'(expect_limit_zero), 8'(expect_extra_beats)})
      fail($sformatf("egress held: sticky status %h, expected undecoded_count %0d, two above the %0d taken",
                     record[23:0], expect_undecoded + 2, expect_undecoded));
    else note($sformatf("egress held: undecoded_count %0d with %0d taken at m_axis", expect_undecoded + 2,
                        expect_undecoded));
    ready_mode = 0;
    wait_drain(5000, "undecoded, egress held");
    check_sticky("after the held results");

    note("pass 2: undecoded codewords at full rate up to a count of 254");
    if (expect_undecoded >= 254) fail($sformatf("undecoded pass 2: count already %0d", expect_undecoded));
    else queue_undecoded(254 - expect_undecoded, key);
    wait_drain(60000, "undecoded pass 2");
    check_sticky("at 254");

    note("pass 3: one more undecoded codeword, then the case stream twice");
    queue_undecoded(1, key);
    wait_drain(5000, "undecoded pass 3");
    check_sticky("at 255");
    queue_stream(key, 1'b0);
    key += 16'h0010;
    queue_stream(key, 1'b0);
    key += 16'h0010;
    wait_drain(20000, "undecoded pass 3, case streams");
    note($sformatf("%0d undecoded results taken at m_axis since the reset", undecoded_taken));
    if (undecoded_taken < 256) fail($sformatf("undecoded pass 3: only %0d undecoded results to saturate the count",
                                              undecoded_taken));
    check_sticky("saturated");

    note("rst_n on an idle block");
    pulse_rst(8);
    wait_ack(1'b0, 200, "restore after rst_n");
    check_sticky("after rst_n");
    queue_stream(key, 1'b0);
    key += 16'h0010;
    wait_drain(20000, "undecoded, case stream after rst_n");
    check_sticky("case stream after rst_n");

    note("rst_n with undecoded results in flight");
    start_count = expect_undecoded;
    queue_undecoded(24, key);
    while (expect_undecoded - start_count < 6) @(posedge clk);
    while (!(packet_beat > 20 && m_axis_tvalid === 1'b1)) @(posedge clk);
    pulse_rst(8);
    wait_ack(1'b0, 200, "restore after rst_n in traffic");
    wait_drain(1000, "undecoded, rst_n in traffic");
    check_sticky("after rst_n in traffic");
    queue_stream(key, 1'b0);
    key += 16'h0010;
    wait_drain(20000, "undecoded, case stream after rst_n in traffic");
    check_sticky("case stream after rst_n in traffic");

    note("pass 4: 40 undecoded codewords, egress ready in half the cycles, count read while they run");
    ready_mode = 1;
    ready_percent = 50;
    queue_undecoded(40, key);
    reads = 0;
    ahead = 0;
    while (!source_idle() || outstanding > 0) begin
      int value;
      int low;
      int high;
      read_undecoded_live(value, low, high);
      reads++;
      if (value > low) ahead++;
      note($sformatf("live read %0d: undecoded_count %0d, %0d to %0d allowed", reads, value, low, high));
    end
    ready_mode = 0;
    wait_drain(20000, "undecoded pass 4");
    note($sformatf("%0d live reads, %0d of them ahead of the results taken at m_axis", reads, ahead));
    check_sticky("after pass 4");

    // The block is idle at each send, so the result follows the send by a fixed time, and the delays
    // move it past the record load one clk cycle at a time
    note($sformatf("pass 5: %0d reads, each with one undecoded codeword sent %0d to %0d cycles into the READ_SEL scan",
                   READ_SWEEP, READ_SWEEP_FIRST, READ_SWEEP_FIRST + READ_SWEEP - 1));
    queue_packet(undecoded_config, 0);
    wait_drain(1000, "undecoded pass 5, configuration");
    old_seen = 0;
    new_seen = 0;
    last_new = -1;
    for (int delay = READ_SWEEP_FIRST; delay < READ_SWEEP_FIRST + READ_SWEEP; delay++) begin
      int value;
      int low;
      int high;
      int trial_start;
      select_ir(IR_READ_SEL);
      wait_cycles(16);
      trial_start = expect_undecoded;
      @(negedge tck);
      fork
        live_read_select(low, high);
        begin
          wait_cycles(delay);
          queue_packet(undecoded_packets[delay % undecoded_packets.size()], key);
          key += 16'h0010;
        end
      join
      live_read_check(low, high, value);
      if (value == trial_start) old_seen++;
      else if (value == trial_start + 1) begin
        new_seen++;
        last_new = delay;
      end
      else fail($sformatf("read sweep at delay %0d: undecoded_count %0d, expected %0d or %0d", delay, value,
                          trial_start, trial_start + 1));
      wait_drain(3000, $sformatf("undecoded pass 5, delay %0d", delay));
    end
    note($sformatf("read sweep: %0d reads with the result counted, the last at delay %0d, %0d reads before it",
                   new_seen, last_new, old_seen));
    if (old_seen == 0 || new_seen == 0) fail("undecoded pass 5: no read met the count change within the sweep");
    check_sticky("after pass 5");
  endtask

  // Sticky status read while configuration packets change its counts. Each read takes one packet at
  // the ingress in a clk cycle from STICKY_FIRST to STICKY_LAST after the tck edge that enters Update-DR
  // of READ_SEL, across the request's synchronizer and the record load.
  localparam int STICKY_FIRST = -12;
  localparam int STICKY_LAST = 16;
  localparam int STICKY_PRELOAD = 120;

  // What cycle will read at a later time between clk edges. The simulator rounds the half period to
  // its time precision, so the edges are counted at their measured spacing.
  function automatic int cycle_at(input realtime at);
    return cycle + int'($floor((at - last_edge_time) / edge_period));
  endfunction

  // Offer one packet so that the ingress takes it at the edge where cycle reads target, from a point
  // just after a clk edge, when cycle is up to date
  task automatic send_at_cycle(input int item, input int target);
    while (cycle < target - 1) begin
      @(posedge clk);
      #0.01;
    end
    queue_packet(item, 0);
  endtask

  task automatic test_sticky();
    for (int kind = 0; kind < 2; kind++)
      repeat (STICKY_PRELOAD) queue_packet(kind == 0 ? LIMIT_ZERO_CONFIG : LONG_DEFAULT_CONFIG, 0);
    while (!source_idle()) @(posedge clk);
    wait_cycles(40);
    check_sticky("counts preloaded");

    for (int kind = 0; kind < 2; kind++) begin
      int item;
      int old_seen;
      int new_seen;
      int last_new;
      int first_old;
      string what;
      item = kind == 0 ? LIMIT_ZERO_CONFIG : LONG_DEFAULT_CONFIG;
      what = kind == 0 ? "cfg_limit_zero" : "cfg_extra_beats";
      old_seen = 0;
      new_seen = 0;
      last_new = -1000;
      first_old = 1000;
      for (int offset = STICKY_FIRST; offset <= STICKY_LAST; offset++) begin
        logic [255:0] record;
        logic [255:0] unused;
        logic [7:0] extra_before;
        logic [7:0] limit_before;
        logic [7:0] extra_read;
        logic [7:0] limit_read;
        int update_cycle;
        int expected_update;
        int taken;
        select_ir(IR_READ_SEL);
        wait_cycles(16);
        extra_before = 8'(expect_extra_beats);
        limit_before = 8'(expect_limit_zero);
        config_taken_cycle = -1;
        @(posedge clk);
        #0.01;
        @(negedge tck);
        #0.01;
        // Update-DR of a 5-bit scan is entered at the rising tck edge 190 ns after the falling edge
        // that starts it
        expected_update = cycle_at($realtime - 0.01 + 190.0);
        fork
          begin
            tap_dr_shift(5, 256'd31, unused);
            update_cycle = cycle;
            tap_idle();
          end
          send_at_cycle(item, expected_update + offset);
        join
        wait_cycles(24);
        select_ir(IR_READ_DATA);
        tap_dr(24, '0, record);
        while (!source_idle()) @(posedge clk);
        taken = config_taken_cycle - update_cycle;
        if (update_cycle != expected_update || taken != offset)
          fail($sformatf("bench: sticky read aimed at %0d cycles after Update-DR, took the packet at %0d (Update-DR at %0d, expected at %0d)",
                         offset, taken, update_cycle, expected_update));

        // Each count reads as it stood before the packet or after it
        extra_read = record[7:0];
        limit_read = record[15:8];
        if ((extra_read !== extra_before && extra_read !== 8'(expect_extra_beats))
            || (limit_read !== limit_before && limit_read !== 8'(expect_limit_zero))
            || record[23:16] !== 8'(expect_undecoded))
          fail($sformatf("sticky read, %s packet taken %0d cycles after Update-DR: %h, expected cfg_extra_beats %0d or %0d, cfg_limit_zero %0d or %0d, undecoded_count %0d",
                         what, taken, record[23:0], extra_before, expect_extra_beats, limit_before, expect_limit_zero,
                         expect_undecoded));
        else if ((kind == 0 ? limit_read : extra_read) === (kind == 0 ? limit_before : extra_before)) begin
          old_seen++;
          if (taken < first_old) first_old = taken;
        end
        else begin
          new_seen++;
          if (taken > last_new) last_new = taken;
        end
        if (verbose) note($sformatf("%s packet taken %0d cycles after Update-DR: %h", what, taken, record[23:0]));
      end
      note($sformatf("%s: %0d reads with the count after the packet, the last with the packet taken %0d cycles after Update-DR, %0d with the count before, the first at %0d",
                     what, new_seen, last_new, old_seen, first_old));
      if (old_seen == 0 || new_seen == 0) fail($sformatf("sticky read: no %s read met the count change within the sweep",
                                                         what));
    end
    check_sticky("after the sticky read sweep");
    queue_packet(DEFAULT_CONFIG, 0);
    while (!source_idle()) @(posedge clk);
  endtask

  // Power-down against a BIST start. The start reaches the clk side a cycle before it lowers an idle
  // s_axis_tready, start_latency cycles after Update-DR of MBIST_CTRL, so raising pmc_down_req LEAD
  // cycles ahead of that fall puts the start in ON for small leads, then in DRAIN, in both cycles of
  // ISOLATE, in every cycle of SLEEP and in the first cycles of OFF.
  localparam int POWER_BIST_FIRST = 0;
  localparam int POWER_BIST_LAST = 27;
  localparam int MARCH_CYCLES = 10 * 256;

  task automatic test_power_bist();
    int key;
    int tested_leads [$];
    int isolated_leads [$];
    int after_ack;
    if (start_latency < 0) calibrate_start();
    // Keep clear of the keys of test=power, so that both tests can share one simulation
    key = 16'h8000;
    after_ack = 0;
    for (int lead = POWER_BIST_FIRST; lead <= POWER_BIST_LAST; lead++) begin
      logic [255:0] value;
      logic [7:0] status;
      int update_cycle;
      int expected_update;
      int request_at;
      int polls;
      bit busy_first;
      bit ack_at_start;
      int ack_rise;
      string label;
      label = $sformatf("power-down %0d cycles ahead of the BIST start", lead);

      wait_drain(5000, "power_bist, before a trial");
      select_ir(IR_MBIST_CTRL);
      wait_cycles(16);
      @(posedge clk);
      #0.01;
      @(negedge tck);
      #0.01;
      // Update-DR of a 1-bit scan is entered at the rising tck edge 110 ns after the falling edge that
      // starts it
      expected_update = cycle_at($realtime - 0.01 + 110.0);
      request_at = expected_update + start_latency - lead;
      ack_rise = -1;
      fork
        begin
          tap_dr_shift(1, 256'd1, value);
          update_cycle = cycle;
          tap_idle();
        end
        begin
          while (cycle < request_at) begin
            @(posedge clk);
            #0.2;
          end
          pmc_down_req = 1'b1;
        end
      join
      if (update_cycle != expected_update)
        fail($sformatf("bench: %s: Update-DR at %0d, expected at %0d", label, update_cycle, expected_update));

      // A start that reaches the clk side before the acknowledge holds it for the whole March C- on
      // the 256-word ingress macros
      ack_at_start = pmc_down_ack === 1'b1 && ack_rise_cycle <= update_cycle + start_latency - 1;
      polls = 0;
      busy_first = 1'b0;
      do begin
        read_status(status);
        if (polls == 0) busy_first = status[0] === 1'b1;
        polls++;
        if (!ack_at_start && pmc_down_ack === 1'b1 && ack_rise < 0) ack_rise = ack_rise_cycle;
      end while (status[1] !== 1'b1 && status[3] !== 1'b1 && polls < 200);
      if (!ack_at_start && pmc_down_ack === 1'b1 && ack_rise < 0) ack_rise = ack_rise_cycle;

      if (status[3:0] !== 4'b0010 || (status[7:4] !== 4'b0000 && status[7:4] !== 4'b1111))
        fail($sformatf("%s: MBIST_STATUS %b, expected done alone with every engine tested or none", label, status));
      if (!busy_first) fail($sformatf("%s: the first poll did not read busy, so no BIST ran", label));
      if (pmc_down_ack !== 1'b1)
        fail($sformatf("%s: pmc_down_ack still 0 after the BIST ended", label));
      else if (!ack_at_start && ack_rise < update_cycle + MARCH_CYCLES)
        fail($sformatf("%s: pmc_down_ack rose %0d cycles after Update-DR, while the BIST ran", label,
                       ack_rise - update_cycle));
      if (ack_at_start && status[7:4] !== 4'b1111)
        fail($sformatf("%s: engines tested with pmc_down_ack already high (MBIST_STATUS %b)", label, status));
      if (lead < 0 && status[7:4] !== 4'b0000)
        fail($sformatf("%s: engines not tested by a start ahead of the request (MBIST_STATUS %b)", label, status));
      if (status[7:4] === 4'b0000) tested_leads.push_back(lead);
      else isolated_leads.push_back(lead);
      if (ack_at_start) after_ack++;
      note($sformatf("%s: MBIST_STATUS %b, %s", label, status, ack_at_start ? "acknowledged before the start"
                     : $sformatf("acknowledged %0d cycles after Update-DR", ack_rise - update_cycle)));

      // Restore and check that traffic decodes after the BIST
      bist_request(1'b0);
      power_up();
      for (int p = 0; p < 2; p++) queue_packet((2 * lead + p) % packet_count, key);
      key += 16'h0100;
      wait_drain(5000, $sformatf("%s, traffic after the restore", label));
    end

    // Engines tested only ahead of the isolation, so every tested lead comes before every isolated one
    foreach (tested_leads[i])
      foreach (isolated_leads[j])
        if (tested_leads[i] > isolated_leads[j])
          fail($sformatf("power_bist: engines tested at a lead of %0d but not at %0d", tested_leads[i], isolated_leads[j]));
    note($sformatf("engines tested at %0d leads, isolated at %0d, %0d starts after the acknowledge",
                   tested_leads.size(), isolated_leads.size(), after_ack));
    if (tested_leads.size() == 0 || isolated_leads.size() == 0 || after_ack == 0)
      fail("power_bist: the sweep did not reach ON or DRAIN, ISOLATE or SLEEP, and OFF");
  endtask

  // Log reads against the clamps, the BIST launch and a BIST run. The engines' logs reach the record
  // through the clamps. On an idle block the synchronized request enters DRAIN three cycles after the
  // pin and ISOLATE in the next, so the clamps close ISOLATE_LAG cycles after it. A request seen in the
  // last cycle of DRAIN and seen withdrawn at the end of ISOLATE leads through RELEASE to ON, so the
  // engines, never reset, keep their logs.
  localparam int LOG_ENGINE = 6;
  localparam int LOG_EGRESS = 4;
  localparam int LOG_INGRESS = 0;
  localparam int LOG_BITS = 137;
  localparam int NARROW_LOG_BITS = 73;
  localparam int ISOLATE_LAG = 4;
  localparam int ISOLATE_CYCLES = 2;
  localparam int ISOLATE_LENGTH = ISOLATE_CYCLES + RELEASE_CYCLES;
  localparam int READ_CYCLES = 12;
  localparam int ISOLATE_FIRST = -4 - ISOLATE_LENGTH;
  localparam int ISOLATE_LAST = 16;
  localparam int LAUNCH_FIRST = -5;
  localparam int LAUNCH_LAST = 13;
  localparam int LAUNCH_CODEWORDS = 4;
  localparam int RUN_READ_UPDATE = 1650;
  localparam int READ_SEL_CYCLES = 240;
  localparam int SCAN_LEAD_STEPS = 12;

  int clean_packet = -1;
  int clean_key = 0;
  int drain_cycles = -1;

  // Build a codeword whose every hard and flag bit equals the stuck value, so that the stuck cell
  // cannot change it. Its syndrome is 0, so it leaves unchanged with k = 0 and decoded.
  task automatic build_clean_codeword();
    int line;
    int exp_line;
    logic [255:0] beat;
    line = in_lines_used;
    exp_line = exp_lines_used;
    if (line + CODEWORD_BEATS > IN_LINES || exp_line + OUTPUT_BEATS > EXP_LINES || packet_count >= MAX_PACKETS
        || exp_count >= MAX_PACKETS) begin
      fail("log_read: no room beside the case for its codeword");
      return;
    end
    beat = {256{stuck_value[0]}};
    for (int b = 0; b < CODEWORD_BEATS; b++)
      in_mem[line + b] = {b == CODEWORD_BEATS - 1 ? 4'h1 : 4'h0, 3'b000, b == 0 ? 17'h0_6C00 : 17'h0, beat};
    packet_base[packet_count] = line;
    packet_length[packet_count] = CODEWORD_BEATS;
    packet_is_config[packet_count] = 1'b0;
    packet_tag[packet_count] = 16'h6C00;
    packet_exp[packet_count] = exp_count;
    for (int b = 0; b < OUTPUT_BEATS; b++)
      exp_mem[exp_line + b] = {b == OUTPUT_BEATS - 1 ? 4'h1 : 4'h0, 4'h0, b == OUTPUT_BEATS - 1 ? 8'h10 : 8'h00,
                               16'h6C00, beat[127:0]};
    exp_base[exp_count] = exp_line;
    exp_tag[exp_count] = 16'h6C00;
    clean_packet = packet_count;
  endtask

  task automatic send_clean(input int count);
    repeat (count) begin
      if (clean_key > 16'h00FF) fail("log_read: out of tags for its codeword");
      queue_packet(clean_packet, clean_key);
      clean_key++;
    end
  endtask

  // Wait in Run-Test/Idle with READ_SEL selected until just after a falling tck edge, and give the clk
  // cycle of the Update-DR edge of a 5-bit scan that starts lead_steps tck cycles later
  task automatic align_read_sel(input int lead_steps, output int expected_update);
    select_ir(IR_READ_SEL);
    wait_cycles(16);
    @(posedge clk);
    #0.01;
    @(negedge tck);
    #0.01;
    expected_update = cycle_at($realtime - 0.01 + 190.0 + 20.0 * lead_steps);
  endtask

  task automatic scan_read_sel(input int lead_steps, input int index, output int update_cycle);
    logic [255:0] unused;
    repeat (lead_steps) tap_idle();
    tap_dr_shift(5, 256'(index), unused);
    update_cycle = cycle;
    tap_idle();
  endtask

  // Shift the low bits of the record alone, the rest reading 0. A 128 x 64 macro's log fills bits 72:0,
  // so the sweeps shift those 73 bits to save time, and the reads in a run shift all 137.
  task automatic read_data(input int bits, output logic [136:0] record);
    logic [255:0] value;
    wait_cycles(24);
    select_ir(IR_READ_DATA);
    tap_dr(bits, '0, value);
    record = value[136:0];
  endtask

  // Release m_axis_tready after the edge at which cycle reads release_at
  task automatic release_egress_at(input int release_at);
    while (cycle < release_at) begin
      @(posedge clk);
      #0.01;
    end
    ready_mode = 0;
  endtask

  // A clamp edge is the first cycle of ISOLATE or of ON. A read that the clk side sees in cycle s is in
  // progress in cycles s to s + READ_CYCLES - 1 and holds DRAIN and RELEASE there, so no edge falls in
  // s + 1 to s + READ_CYCLES, and an edge due there comes in the cycle after.
  function automatic bit held_by_read(input int edge_at, input int seen);
    return edge_at > seen && edge_at <= seen + READ_CYCLES;
  endfunction

  function automatic int after_read(input int edge_at, input int seen);
    return held_by_read(edge_at, seen) ? seen + READ_CYCLES + 1 : edge_at;
  endfunction

  // Sweep 1: a withdrawn power-down with the isolation edge aimed at each cycle from ISOLATE_FIRST to
  // ISOLATE_LAST of the Update-DR edge, so that both clamp edges cross the read. The clamps close
  // ISOLATE_LAG cycles after the pin and open ISOLATE_LENGTH cycles later unless a read holds DRAIN or
  // RELEASE. The request must still be seen in the last cycle of DRAIN and be seen withdrawn at the end
  // of ISOLATE, so the pin falls ISOLATE_LAG - 2 cycles ahead of the isolation that the bench expects,
  // which a read can put off by up to READ_CYCLES.
  task automatic sweep_log_isolate();
    logic [136:0] expected;
    int read_seen;
    int zero_first;
    int zero_last;
    int zero_count;
    int whole_count;
    int isolate_waits;
    int release_waits;
    expected = fault_record(LOG_ENGINE);
    read_seen = start_latency - 1;
    zero_first = 1000;
    zero_last = -1000;
    zero_count = 0;
    whole_count = 0;
    isolate_waits = 0;
    release_waits = 0;
    note($sformatf("engine log %0d read with the isolation aimed at each cycle %0d to %0d of Update-DR, the read in progress in cycles %0d to %0d",
                   LOG_ENGINE, ISOLATE_FIRST, ISOLATE_LAST, read_seen, read_seen + READ_CYCLES - 1));
    for (int isolate_at = ISOLATE_FIRST; isolate_at <= ISOLATE_LAST; isolate_at++) begin
      logic [136:0] record;
      int expected_update;
      int update_cycle;
      int raise_at;
      int lower_at;
      int raised;
      int lowered;
      int ack_rise;
      int ack_fall;
      int isolated;
      int released;
      int isolate_wanted;
      int release_nominal;
      int release_wanted;
      bit clamped;
      string label;
      label = $sformatf("isolation aimed at %0d cycles after Update-DR of READ_SEL %0d", isolate_at, LOG_ENGINE);
      align_read_sel(0, expected_update);
      isolate_wanted = after_read(isolate_at, read_seen);
      raise_at = expected_update + isolate_at - ISOLATE_LAG;
      lower_at = expected_update + isolate_wanted - ISOLATE_LAG + 2;
      ack_rise = -1;
      ack_fall = -1;
      fork
        scan_read_sel(0, LOG_ENGINE, update_cycle);
        begin
          while (cycle < raise_at) begin
            @(posedge clk);
            #0.2;
          end
          pmc_down_req = 1'b1;
          raised = cycle;
          while (cycle < lower_at) begin
            @(posedge clk);
            #0.2;
          end
          pmc_down_req = 1'b0;
          lowered = cycle;
        end
        begin
          while (ack_fall < 0 && cycle < raise_at + 64) begin
            @(posedge clk);
            if (pmc_down_ack === 1'b1 && ack_rise < 0) ack_rise = cycle;
            else if (pmc_down_ack !== 1'b1 && ack_rise >= 0) ack_fall = cycle;
          end
        end
      join
      read_data(NARROW_LOG_BITS, record);

      if (update_cycle != expected_update || raised != raise_at || lowered != lower_at)
        fail($sformatf("bench: %s: Update-DR at %0d (expected %0d), request from %0d to %0d (expected %0d to %0d)",
                       label, update_cycle, expected_update, raised, lowered, raise_at, lower_at));
      if (ack_rise < 0 || ack_fall < 0) begin
        fail($sformatf("%s: pmc_down_ack %s within 64 cycles of the request, so no withdrawn power-down passed RELEASE",
                       label, ack_rise < 0 ? "never rose" : "never fell"));
        continue;
      end

      // A longer acknowledge means SLEEP and WAKE passed, so the edges cannot be told from it
      if (ack_fall - ack_rise < RELEASE_CYCLES || ack_fall - ack_rise > RELEASE_CYCLES + READ_CYCLES) begin
        fail($sformatf("%s: pmc_down_ack high for %0d cycles, expected %0d to %0d of RELEASE", label,
                       ack_fall - ack_rise, RELEASE_CYCLES, RELEASE_CYCLES + READ_CYCLES));
        continue;
      end

      // ISOLATE lasts 2 cycles before the acknowledge, and the clamps open as it falls
      isolated = ack_rise - expected_update - ISOLATE_CYCLES;
      released = ack_fall - expected_update;
      release_nominal = isolated + ISOLATE_LENGTH;
      release_wanted = after_read(release_nominal, read_seen);
      if (held_by_read(isolated, read_seen) || isolated != isolate_wanted)
        fail($sformatf("%s: ISOLATE began %0d cycles after Update-DR, expected %0d (the read holds DRAIN in cycles %0d to %0d)",
                       label, isolated, isolate_wanted, read_seen, read_seen + READ_CYCLES - 1));
      if (held_by_read(released, read_seen) || released != release_wanted)
        fail($sformatf("%s: RELEASE ended %0d cycles after Update-DR, expected %0d (the read holds RELEASE in cycles %0d to %0d)",
                       label, released, release_wanted, read_seen, read_seen + READ_CYCLES - 1));
      if (isolated > isolate_at) isolate_waits++;
      if (released > release_nominal) release_waits++;

      // The clamps stand still over the read, so their state in its first cycle decides the log
      clamped = isolated <= read_seen && released > read_seen;
      if (record === expected && !clamped) whole_count++;
      else if (record === '0 && clamped) begin
        zero_count++;
        if (isolate_at < zero_first) zero_first = isolate_at;
        if (isolate_at > zero_last) zero_last = isolate_at;
      end
      else if (record === expected || record === '0)
        fail($sformatf("%s: READ_DATA %h with the clamps %s in cycle %0d, the read's first (closed in cycles %0d to %0d)",
                       label, record, clamped ? "closed" : "open", read_seen, isolated, released - 1));
      else fail($sformatf("%s: READ_DATA %h, expected the whole log %h or 0", label, record, expected));
      if (verbose)
        note($sformatf("%s: ISOLATE at %0d, ON at %0d, pmc_down_ack for %0d cycles, READ_DATA %h", label,
                       isolated, released, ack_fall - ack_rise, record));
    end

    note($sformatf("engine log read whole %0d times and 0 %0d times, 0 with the isolation aimed at %0d to %0d; %0d isolations and %0d releases waited for the read",
                   whole_count, zero_count, zero_first, zero_last, isolate_waits, release_waits));
    if (whole_count == 0 || zero_count == 0)
      fail("log_read: the isolation sweep did not give both the whole log and 0");
    else if (zero_last - zero_first + 1 != zero_count)
      fail("log_read: the reads that gave 0 are not one run of isolation cycles");
    if (isolate_waits == 0 || release_waits == 0)
      fail("log_read: the isolation sweep did not hold both an isolation and a release with a read");
  endtask

  // Measure the cycles from the release of a held egress with LAUNCH_CODEWORDS results in the block to
  // its last output beat
  task automatic measure_drain(input string when);
    int released;
    ready_mode = 2;
    send_clean(LAUNCH_CODEWORDS);
    while (!source_idle()) @(posedge clk);
    wait_cycles(400);
    @(posedge clk);
    #0.01;
    released = cycle;
    ready_mode = 0;
    wait_drain(4000, when);
    drain_cycles = out_last_cycle[$] - released;
    note($sformatf("%s: %0d codewords decoded, the last beat %0d cycles after the egress was released", when,
                   LAUNCH_CODEWORDS, drain_cycles));
  endtask

  // Sweep 2: a BIST start behind held results, with the last output beat, which lets the session
  // launch, at each cycle from LAUNCH_FIRST to LAUNCH_LAST after the cycle in which the clk side sees
  // the read (a cycle before a start lowers s_axis_tready). The launch follows the last beat, so from
  // that cycle on it comes after the read has started and must leave the log whole.
  task automatic sweep_log_launch();
    logic [136:0] expected;
    int seen;
    int first;
    int last;
    int zero_count;
    int whole_count;
    int zero_last;
    bit order_broken;
    expected = fault_record(LOG_EGRESS);
    seen = start_latency - 1;
    first = seen + LAUNCH_FIRST;
    last = seen + LAUNCH_LAST;
    zero_count = 0;
    whole_count = 0;
    zero_last = -1000;
    order_broken = 1'b0;
    note($sformatf("log %0d read with a BIST start waiting on the last output beat, at each cycle %0d to %0d of Update-DR",
                   LOG_EGRESS, first, last));
    for (int offset = first; offset <= last; offset++) begin
      logic [136:0] record;
      logic [7:0] status;
      int expected_update;
      int update_cycle;
      int delivered_before;
      int last_beat;
      string label;
      label = $sformatf("last output beat %0d cycles after Update-DR of READ_SEL %0d", offset, LOG_EGRESS);
      wait_drain(5000, "log_read, before a launch trial");
      ready_mode = 2;
      send_clean(LAUNCH_CODEWORDS);
      while (!source_idle()) @(posedge clk);
      delivered_before = delivered;
      bist_request(1'b1);
      align_read_sel(SCAN_LEAD_STEPS, expected_update);
      fork
        scan_read_sel(SCAN_LEAD_STEPS, LOG_EGRESS, update_cycle);
        release_egress_at(expected_update + offset - drain_cycles);
      join
      read_data(NARROW_LOG_BITS, record);
      last_beat = out_last_cycle[$];
      bist_wait(status, 200);
      bist_request(1'b0);

      if (update_cycle != expected_update || delivered != delivered_before + LAUNCH_CODEWORDS
          || last_beat - update_cycle != offset)
        fail($sformatf("bench: %s: Update-DR at %0d (expected %0d), %0d codewords delivered, the last beat at %0d after Update-DR",
                       label, update_cycle, expected_update, delivered - delivered_before, last_beat - update_cycle));
      if (status !== 8'b0000_0110)
        fail($sformatf("%s: MBIST_STATUS %b, expected done and fail with every engine tested", label, status));
      // A read that starts once the session runs gives 0, and so must every read before it in the sweep
      if (record === expected) whole_count++;
      else if (record === '0 && offset < seen) begin
        zero_count++;
        zero_last = offset;
        if (whole_count > 0) order_broken = 1'b1;
      end
      else if (record === '0)
        fail($sformatf("%s: READ_DATA 0, so the launch cleared the log during a read that began before it", label));
      else fail($sformatf("%s: READ_DATA %h, expected the last session's log %h, or 0 once the session runs", label,
                          record, expected));
      if (verbose) note($sformatf("%s: READ_DATA %h, MBIST_STATUS %b", label, record, status));
    end
    ready_mode = 0;

    note($sformatf("log %0d read whole %0d times and 0 %0d times, the last 0 with the last beat at %0d",
                   LOG_EGRESS, whole_count, zero_count, zero_last));
    if (zero_count == 0 || whole_count == 0)
      fail("log_read: the launch sweep did not give both the last session's log and 0");
    else if (order_broken)
      fail("log_read: a read that gave 0 came after one that gave the log, as the launch moved later");
  endtask

  // Sweep 3: a read that starts while BIST runs gives 0, and the same index after done gives its log.
  // READ_SEL enters Update-DR about RUN_READ_UPDATE cycles after the start on an idle block, well
  // inside the 2,560 cycles of March C- on the ingress macros and after the stuck cell has failed.
  task automatic check_log_in_run(input int index);
    logic [136:0] record;
    logic [255:0] unused;
    logic [7:0] status;
    int indices [$];
    int started;
    string label;
    label = $sformatf("log %0d read while BIST runs", index);
    bist_request(1'b1);
    started = cycle;
    select_ir(IR_READ_SEL);
    // A 5-bit scan enters Update-DR 190 to 210 ns after it is called
    while (cycle < started + RUN_READ_UPDATE - READ_SEL_CYCLES) @(posedge clk);
    tap_dr(5, 256'(index), unused);
    wait_cycles(24);
    read_status(status);
    if (status[1:0] !== 2'b01)
      fail($sformatf("bench: %s: MBIST_STATUS %b after the record load, not busy, so the read missed the run", label,
                     status));
    select_ir(IR_READ_DATA);
    tap_dr(LOG_BITS, '0, unused);
    record = unused[136:0];
    if (record !== '0) fail($sformatf("%s: READ_DATA %h, expected 0", label, record));
    else note($sformatf("%s: READ_DATA 0 with MBIST_STATUS %b at the record load", label, status));
    bist_wait(status, 200);
    if (status !== 8'b0000_0110)
      fail($sformatf("%s: MBIST_STATUS %b, expected done and fail with every engine tested", label, status));
    bist_request(1'b0);
    indices.push_back(index);
    check_fault_logs($sformatf("log %0d after done", index), 1'b1, indices);
  endtask

  task automatic test_log_read();
    string scope;
    if (stuck_addr < 0 && (!$value$plusargs("stuck_addr=%d", stuck_addr) || stuck_addr < 0)) begin
      fail("test=log_read needs +stuck_addr=N with N >= 0");
      return;
    end
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    if ($value$plusargs("stuck_scope=%s", scope)) begin
      fail("test=log_read needs the stuck cell in every macro, without +stuck_scope");
      return;
    end
    build_clean_codeword();
    if (clean_packet < 0) return;

    // Fill every log with the stuck cell, and take the start latency from the same session
    note("BIST with the engines on fills the logs");
    if (start_latency < 0) void'($value$plusargs("start_latency=%d", start_latency));
    if (start_latency < 0) calibrate_start();
    else bist_fault_run(8'b0000_0110, "engines on");
    begin
      logic [7:0] status;
      read_status(status);
      if (status !== 8'b0000_0110) fail($sformatf("log_read: MBIST_STATUS %b, expected done and fail", status));
    end

    sweep_log_isolate();

    // Restore after a full power-down, then traffic
    power_down(1'b1);
    power_up();
    measure_drain("after the isolation sweep and a restore");

    sweep_log_launch();

    check_log_in_run(LOG_INGRESS);
    check_log_in_run(LOG_ENGINE);
  endtask

  // Several tests can run in one simulation, named in +test with commas between them
  string test_text;
  string test_list [$];
  bit fixed_case;

  task automatic split_tests(input string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        test_list.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endtask

  function automatic string own_case(input string name);
    case (name)
      "workload", "latency", "config", "framing", "backpressure", "limit", "mixed", "reconfig", "firm", "cancel",
      "window": return name;
      "queued", "drain", "bist_busy": return "mixed";
      "undecoded": return "config";
      "ingress": return "ingress";
      default: return "basic";
    endcase
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "config": test_config();
      "framing": test_framing();
      "backpressure": test_backpressure();
      "limit": test_limit();
      "mixed": test_mixed();
      "queued": test_queued();
      "reconfig": test_reconfig();
      "drain": test_drain();
      "bist_busy": test_bist_busy();
      "firm": test_firm();
      "cancel": test_cancel();
      "window": test_window();
      "reset": test_reset();
      "power": test_power();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "undecoded": test_undecoded();
      "ingress": test_ingress();
      "tap_reset": test_tap_reset();
      "sticky": test_sticky();
      "power_bist": test_power_bist();
      "log_read": test_log_read();
      "jtag": if (part == "read_sel") sweep_read_sel();  else test_jtag();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 600000;
    wait (cycle > 0);
    wait (cycle >= watchdog_cycles);
    if (!finished) begin
      finished = 1'b1;
      $display("[%0d] watchdog: run not finished after %0d cycles", cycle, watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_text)) test_text = "workload";
    split_tests(test_text);
    test_name = test_list[0];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("part=%s", part)) part = "";
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (rng_state == 0) rng_state = 1;
    fixed_case = $value$plusargs("case=%s", case_name);
    if (!fixed_case) case_name = own_case(test_name);
    current_limit = int'(DEFAULT_ITER_LIMIT);
    $display("outrigger_tb: test %s, case %s, seed %0d, clk %0.3f ns", test_text, case_name, seed, period_ns);
    load_vectors();
    if (errors > 0) finish_run();
    foreach (test_list[i])
      if (i > 0 && (test_list[i] == "reset" || test_list[i] == "jtag" || test_list[i] == "bist_fault")) begin
        fail($sformatf("test %s boots or faults the block in its own way and must come first", test_list[i]));
        finish_run();
      end

    if (test_name == "reset") boot(1'b1);
    else if (test_name != "jtag" || part != "") boot(1'b0);

    foreach (test_list[i]) begin
      if (i > 0) begin
        test_name = test_list[i];
        note("next test of the run");
        if (!fixed_case && own_case(test_name) != case_name) begin
          case_name = own_case(test_name);
          load_vectors();
        end
      end
      if (test_name != "jtag" && test_name != "bist" && test_name != "bist_fault" && test_name != "config"
          && test_name != "framing" && test_name != "reset" && test_name != "bist_busy" && test_name != "undecoded"
          && test_name != "tap_reset" && test_name != "sticky" && test_name != "power_bist" && test_name != "ingress"
          && test_name != "log_read")
        tck_run = 1'b0;
      else tck_run = 1'b1;
      run_test();
    end
    finish_run();
  end

endmodule
