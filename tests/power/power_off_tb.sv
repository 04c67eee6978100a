// Four-state power-off testbench

`timescale 1ns/1ps

module power_off_tb;

  import ldpc_pkg::*;

  localparam real CLK_NS = 0.833;
  localparam real TCK_NS = 20.0;
  localparam real TCK_PHASE_NS = 7.31;
  localparam int  RESET_CYCLES = 8;
  localparam int  TRST_CYCLES = 4;
  localparam int  IN_LINES = 8192;
  localparam int  EXP_LINES = 4096;
  localparam int  MAX_PACKETS = 128;
  localparam int  OUTPUT_BEATS = 60;
  localparam int  DEFAULT_CONFIG = -1;
  localparam int  MAX_ERRORS = 20;
  localparam int  RUN_LIMIT_CYCLES = 40000;
  localparam int  SECOND_KEY = 'h0100;

  // Run options
  string case_name;
  int    down_after;
  int    off_cycles;

  // Top ports
  logic         clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [16:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  wire  [127:0] m_axis_tdata;
  wire  [23:0]  m_axis_tuser;
  wire          m_axis_tlast;
  logic         pmc_down_req = 1'b0;
  logic         pmc_rail_ok = 1'b1;
  wire          pmc_down_ack;
  wire          pmc_idle;
  wire          tdo;
  wire  [68:0]  scan_out;

  outrigger dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .pmc_down_req  (pmc_down_req),
    .pmc_rail_ok   (pmc_rail_ok),
    .pmc_down_ack  (pmc_down_ack),
    .pmc_idle      (pmc_idle),
    .tck           (tck),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(TCK_PHASE_NS);
    forever #(TCK_NS / 2.0) tck = ~tck;
  end

  int cycle = 0;
  always @(posedge clk) cycle++;

  // Errors and phases
  int  errors = 0;
  bit  finished = 1'b0;
  bit  check_clk = 1'b0;
  bit  check_tck = 1'b0;
  bit  rail_down = 1'b0;
  int  first_error_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error_cycle = cycle;
    $display("power: FAIL %s in clk cycle %0d", message, cycle);
    if (errors >= MAX_ERRORS && !finished) begin
      finished = 1'b1;
      $display("power: %0d errors, run stopped", errors);
      report_samples();
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("power: [%0d] %s", cycle, message);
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

  // Read one case and split both streams into packets, as the main testbench does
  task automatic load_vectors();
    string in_file;
    string exp_file;
    int line;
    int start;
    logic [3:0] control;

    in_file = {"tests/cases/", case_name, ".in.hex"};
    exp_file = {"tests/cases/", case_name, ".exp.hex"};
    for (int i = 0; i < IN_LINES; i++) in_mem[i] = {4'hE, 276'd0};
    for (int i = 0; i < EXP_LINES; i++) exp_mem[i] = {4'hE, 156'd0};
    $readmemh(in_file, in_mem);
    $readmemh(exp_file, exp_mem);

    line = 0;
    start = 0;
    forever begin
      control = in_mem[line][279:276];
      if (control == 4'hF) break;
      if (control != 4'h0 && control != 4'h1) begin
        fail($sformatf("%s line %0d: control %h, or no end line", in_file, line + 1, control));
        return;
      end
      if (control == 4'h1) begin
        if (packet_count == MAX_PACKETS) begin
          fail($sformatf("%s holds more than %0d packets", in_file, MAX_PACKETS));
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

    line = 0;
    forever begin
      control = exp_mem[line][159:156];
      if (control == 4'hF) break;
      if (exp_count == MAX_PACKETS || line + OUTPUT_BEATS > EXP_LINES) begin
        fail($sformatf("%s is too long, or has no end line", exp_file));
        return;
      end
      exp_base[exp_count] = line;
      exp_tag[exp_count] = int'(exp_mem[line][143:128]);
      for (int b = 0; b < OUTPUT_BEATS; b++) begin
        if (exp_mem[line + b][159:156] !== ((b == OUTPUT_BEATS - 1) ? 4'h1 : 4'h0))
          fail($sformatf("%s line %0d: packet is not %0d beats", exp_file, line + b + 1, OUTPUT_BEATS));
      end
      exp_count++;
      line += OUTPUT_BEATS;
    end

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

  // Codewords by tag as sent: expected packet and state (1 arriving, 2 in the block, 3 delivered)
  int live_exp [int];
  int live_state [int];
  int sent = 0;
  int delivered = 0;
  int outstanding = 0;
  int outstanding_age = 0;

  // Ingress source: holds each beat until it is taken
  int source_items [$];
  int source_keys [$];
  bit source_active = 1'b0;
  int source_packet = 0;
  int source_key = 0;
  int source_beat = 0;
  int source_length = 0;
  int first_beats = 0;
  int accepted_beats = 0;
  int stalled_cycles = 0;

  // Phases of the run, each closed with its length and traffic for the run record
  int phase_start = 0;
  int phase_beats = 0;
  int phase_delivered = 0;

  function automatic void end_phase(string name);
    note($sformatf("phase %s %0d cycles, %0d beats taken, %0d codewords delivered", name, cycle - phase_start,
                   accepted_beats - phase_beats, delivered - phase_delivered));
    phase_start = cycle;
    phase_beats = accepted_beats;
    phase_delivered = delivered;
  endfunction

  task automatic queue_stream(int key, bit default_first);
    if (default_first) begin
      source_items.push_back(DEFAULT_CONFIG);
      source_keys.push_back(key);
    end
    for (int p = 0; p < packet_count; p++) begin
      source_items.push_back(p);
      source_keys.push_back(key);
    end
  endtask

  task automatic present_beat();
    logic [279:0] line;
    if (source_packet == DEFAULT_CONFIG) begin
      s_axis_tdata <= default_config_beat();
      s_axis_tuser <= 17'h1_C0F0;
      s_axis_tlast <= 1'b1;
    end
    else begin
      line = in_mem[packet_base[source_packet] + source_beat];
      s_axis_tdata <= line[255:0];
      if (source_beat == 0 && !packet_is_config[source_packet])
        s_axis_tuser <= line[272:256] ^ 17'(source_key);
      else
        s_axis_tuser <= line[272:256];
      s_axis_tlast <= line[276];
    end
    s_axis_tvalid <= 1'b1;
  endtask

  task automatic record_accept();
    int tag;
    accepted_beats++;
    if (source_packet == DEFAULT_CONFIG || packet_is_config[source_packet]) return;
    tag = packet_tag[source_packet] ^ source_key;
    if (source_beat == 0) begin
      if (live_state.exists(tag)) fail($sformatf("bench: tag %h sent twice", tag));
      live_exp[tag] = packet_exp[source_packet];
      live_state[tag] = 1;
      first_beats++;
      sent++;
    end
    if (source_beat == source_length - 1) begin
      live_state[tag] = 2;
      outstanding++;
      note($sformatf("codeword %h taken", tag));
    end
  endtask

  always @(posedge clk) begin : source
    bit accepted;
    accepted = s_axis_tvalid && s_axis_tready === 1'b1;
    if (s_axis_tvalid && s_axis_tready !== 1'b1) stalled_cycles++;
    if (accepted) begin
      record_accept();
      source_beat++;
      if (source_beat == source_length) source_active = 1'b0;
    end
    if (!s_axis_tvalid || accepted) begin
      if (!source_active && source_items.size() > 0) begin
        source_packet = source_items.pop_front();
        source_key = source_keys.pop_front();
        source_length = source_packet == DEFAULT_CONFIG ? 1 : packet_length[source_packet];
        source_beat = 0;
        source_active = 1'b1;
      end
      if (source_active) present_beat();
      else s_axis_tvalid <= 1'b0;
    end
  end

  // Egress monitor: every packet against its expected packet, by tag
  int  packet_beat = 0;
  int  packet_tag_out = 0;
  int  packet_exp_out = -1;
  bit  packet_skip = 1'b0;

  task automatic take_output_beat();
    int tag;
    logic [159:0] expect_line;
    logic [23:0] expect_user;
    tag = int'(m_axis_tuser[15:0]);
    if (packet_beat == 0) begin
      packet_tag_out = tag;
      packet_skip = 1'b0;
      if (!live_state.exists(tag)) begin
        fail($sformatf("output packet with tag %h, which was never sent", tag));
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
        fail($sformatf("packet %h beat %0d: data %h, expected %h", packet_tag_out, packet_beat, m_axis_tdata,
                       expect_line[127:0]));
      if (m_axis_tuser !== expect_user)
        fail($sformatf("packet %h beat %0d: tuser %h, expected %h", packet_tag_out, packet_beat, m_axis_tuser,
                       expect_user));
    end
    if (m_axis_tlast !== (packet_beat == OUTPUT_BEATS - 1))
      fail($sformatf("packet %h: tlast %b on beat %0d", packet_tag_out, m_axis_tlast, packet_beat));
    if (packet_beat == OUTPUT_BEATS - 1) begin
      if (!packet_skip) begin
        if (live_state[packet_tag_out] == 2) outstanding--;
        else fail($sformatf("packet %h left before its last input beat was taken", packet_tag_out));
        live_state[packet_tag_out] = 3;
        delivered++;
        note($sformatf("packet %h delivered, status %h (%0d of %0d sent)", packet_tag_out, m_axis_tuser[23:16],
                       delivered, sent));
      end
      packet_beat = 0;
    end
    else packet_beat++;
  endtask

  always @(posedge clk) begin : monitor
    if (check_clk && m_axis_tvalid === 1'b1 && m_axis_tready) take_output_beat();
  end

  // Report progress every 500 cycles
  always @(posedge clk) begin
    if (cycle % 500 == 0)
      $display("power: [%0d] %0d codewords sent, %0d delivered", cycle, sent, delivered);
  end

  // Known-value checks of every top output
  int unknown = 0;
  bit reported [string];
  int output_samples [string];
  int output_unknown [string];

  task automatic expect_known(string name, logic [127:0] value);
    output_samples[name]++;
    if (!output_unknown.exists(name)) output_unknown[name] = 0;
    if ($isunknown(value)) begin
      unknown++;
      output_unknown[name]++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        fail($sformatf("%s is %0h", name, value));
      end
    end
  endtask

  // Report the samples of each top output and how many were unknown
  function automatic void report_samples();
    foreach (output_samples[name])
      note($sformatf("output %s %0d unknown of %0d samples", name, output_unknown[name], output_samples[name]));
  endfunction

  // Sample the clk-side outputs before each rising edge, and tdo half a cycle after it changes
  always @(negedge clk) begin
    if (check_clk) begin
      expect_known("s_axis_tready", s_axis_tready);
      expect_known("m_axis_tvalid", m_axis_tvalid);
      expect_known("m_axis_tdata", m_axis_tdata);
      expect_known("m_axis_tuser", m_axis_tuser);
      expect_known("m_axis_tlast", m_axis_tlast);
      expect_known("pmc_down_ack", pmc_down_ack);
      expect_known("pmc_idle", pmc_idle);
    end
    // An idle flag must not stand while whole codewords wait in the block
    outstanding_age = outstanding > 0 ? outstanding_age + 1 : 0;
    if (check_clk && pmc_idle === 1'b1 && outstanding_age > 8)
      fail($sformatf("pmc_idle is 1 with %0d codewords in the block", outstanding));
    if (rail_down) begin
      if (scan_out[68:21] !== '0)
        fail($sformatf("partition scan outputs %h while the engines are isolated", scan_out[68:21]));
      if (pmc_down_ack !== 1'b1) fail($sformatf("pmc_down_ack is %b while the rail is down", pmc_down_ack));
    end
  end

  always @(posedge tck) begin
    if (check_tck) expect_known("tdo", tdo);
  end

  // Partition state probes
  // Each probe bound into a partition's macro, RTL module or kit cell makes its state unknown on every
  // scramble event while the rail is down, and counts itself once at the start.
  event scramble;
  int   cell_states = 0;
  int   macro_states = 0;
  int   rtl_scopes = 0;

  function automatic bit in_partition(string path);
    string prefix;
    prefix = "power_off_tb.dut.u_engine";
    if (path.len() < prefix.len() + 2) return 1'b0;
    if (path.substr(0, prefix.len() - 1) != prefix) return 1'b0;
    return path[prefix.len()] >= "0" && path[prefix.len()] <= "3" && path[prefix.len() + 1] == ".";
  endfunction

  always @(negedge clk) begin
    if (rail_down) -> scramble;
  end

  // Inputs forced inside the partition netlists, written by the driver for each run
  power_off_inputs inputs ();

  // Force every output pin of every partition to unknown
  `define POWER_OFF_FORCE(engine) \
    force dut.engine.ld_req = 1'bx; \
    force dut.engine.ld_spec = 1'bx; \
    force dut.engine.ul_req = 1'bx; \
    force dut.engine.ul_valid = 1'bx; \
    force dut.engine.ul_last = 1'bx; \
    force dut.engine.ul_data = 'x; \
    force dut.engine.ul_tag = 'x; \
    force dut.engine.ul_status = 'x; \
    force dut.engine.st_idle = 1'bx; \
    force dut.engine.bist_done = 1'bx; \
    force dut.engine.bist_fail = 1'bx; \
    force dut.engine.bist_log = 'x; \
    force dut.engine.scan_out = 'x;

  `define POWER_OFF_RELEASE(engine) \
    release dut.engine.ld_req; \
    release dut.engine.ld_spec; \
    release dut.engine.ul_req; \
    release dut.engine.ul_valid; \
    release dut.engine.ul_last; \
    release dut.engine.ul_data; \
    release dut.engine.ul_tag; \
    release dut.engine.ul_status; \
    release dut.engine.st_idle; \
    release dut.engine.bist_done; \
    release dut.engine.bist_fail; \
    release dut.engine.bist_log; \
    release dut.engine.scan_out;

  task automatic force_partitions();
    `POWER_OFF_FORCE(u_engine0)
    `POWER_OFF_FORCE(u_engine1)
    `POWER_OFF_FORCE(u_engine2)
    `POWER_OFF_FORCE(u_engine3)
  endtask

  task automatic release_partitions();
    `POWER_OFF_RELEASE(u_engine0)
    `POWER_OFF_RELEASE(u_engine1)
    `POWER_OFF_RELEASE(u_engine2)
    `POWER_OFF_RELEASE(u_engine3)
  endtask

  task automatic wait_ack(logic level, int limit, string what);
    int waited;
    waited = 0;
    while (pmc_down_ack !== level && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pmc_down_ack !== level) fail($sformatf("pmc_down_ack not %b after %0d cycles (%s)", level, limit, what));
    else note($sformatf("pmc_down_ack %b after %0d cycles (%s)", level, waited, what));
  endtask

  function automatic int in_block();
    int count;
    count = 0;
    foreach (live_state[tag]) if (live_state[tag] != 3) count++;
    return count;
  endfunction

  // End a failing run 500 cycles after its first error, since unknown values slow the simulation
  always @(posedge clk) begin
    if (errors > 0 && !finished && cycle == first_error_cycle + 500) begin
      finished = 1'b1;
      $display("power: run stopped 500 cycles after the first error, %0d errors", errors);
      report_samples();
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Stop a run that hangs
  initial begin
    repeat (RUN_LIMIT_CYCLES) @(posedge clk);
    fail($sformatf("the run did not end within %0d cycles", RUN_LIMIT_CYCLES));
    report_samples();
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int accepted_before;
    int stalled_before;
    int waited;
    int known;

    if (!$value$plusargs("case=%s", case_name)) case_name = "basic";
    if (!$value$plusargs("down_after=%d", down_after)) down_after = 5;
    if (!$value$plusargs("off_cycles=%d", off_cycles)) off_cycles = 400;
    load_vectors();
    if (errors > 0) begin
      $display("BENCH FAIL");
      $finish;
    end
    if (down_after < 1 || down_after >= codeword_count) begin
      fail($sformatf("+down_after=%0d must lie in 1 to %0d for case %s", down_after, codeword_count - 1, case_name));
      $display("BENCH FAIL");
      $finish;
    end
    @(negedge clk);
    note($sformatf("%0d kit cells, %0d macro arrays and %0d RTL scopes of the partitions have state probes",
                   cell_states, macro_states, rtl_scopes));

    // Boot: both resets, then the restore that power_seq runs out of reset
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    check_clk = 1'b1;
    note("rst_n released");
    phase_start = cycle;
    repeat (TRST_CYCLES) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge tck);
    check_tck = 1'b1;
    note("trst_n released");
    wait_ack(1'b0, 200, "boot");
    end_phase("boot");

    // Send the case and ask for power-down while its codewords are queued and in flight
    queue_stream(0, 1'b0);
    while (first_beats <= down_after) @(posedge clk);
    @(posedge clk);
    #0.2 pmc_down_req = 1'b1;
    note($sformatf("pmc_down_req raised with %0d of %0d codewords begun, %0d delivered, %0d in the block",
                   first_beats, codeword_count, delivered, in_block()));
    end_phase("traffic");
    if (in_block() < 2) fail("fewer than two codewords in the block when pmc_down_req rose");
    wait_ack(1'b1, 20000, "power-down");
    end_phase("power_down");
    note($sformatf("engines isolated with %0d codewords delivered and %0d in the block", delivered, in_block()));
    if (in_block() == 0) fail("no codeword left queued through the power-down");

    // Drop the rail: every partition output and every partition state unknown, traffic still arriving
    repeat (2) @(posedge clk);
    #0.3 pmc_rail_ok = 1'b0;
    end_phase("isolated");
    force_partitions();
    inputs.force_all();
    rail_down = 1'b1;
    queue_stream(SECOND_KEY, 1'b1);
    accepted_before = accepted_beats;
    stalled_before = stalled_cycles;
    note($sformatf("rail dropped, partition outputs forced unknown, second pass queued with tag key %h", SECOND_KEY));
    repeat (off_cycles) @(posedge clk);
    note($sformatf("rail off for %0d cycles: %0d beats taken and %0d cycles stalled at the ingress", off_cycles,
                   accepted_beats - accepted_before, stalled_cycles - stalled_before));
    if (accepted_beats == accepted_before && stalled_cycles == stalled_before)
      fail("no traffic reached the ingress while the rail was off");

    if (inputs.FLOPS > 0) begin
      @(negedge clk);
      known = inputs.known_flops();
      note($sformatf("%0d of %0d partition flops known at the end of the off window", known, inputs.FLOPS));
      if (known > 0) fail($sformatf("%0d partition flops still known when the rail rises", known));
    end

    // Restore: rail up, forces released, request withdrawn after 10 cycles
    @(posedge clk);
    #0.3 pmc_rail_ok = 1'b1;
    end_phase("rail_off");
    rail_down = 1'b0;
    inputs.release_all();
    release_partitions();
    note("rail raised, partition outputs released");
    repeat (10) @(posedge clk);
    #0.1 pmc_down_req = 1'b0;
    note("pmc_down_req lowered");
    wait_ack(1'b0, 200, "restore");
    end_phase("restore");

    // Let every codeword of both passes leave
    waited = 0;
    while ((source_active || source_items.size() > 0 || in_block() > 0) && waited < RUN_LIMIT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    end_phase("drain");
    repeat (40) @(posedge clk);
    end_phase("tail");
    foreach (live_state[tag]) begin
      if (live_state[tag] != 3) fail($sformatf("codeword %h was sent but never left", tag));
    end
    if (sent != 2 * codeword_count)
      fail($sformatf("%0d codewords sent, the two passes hold %0d", sent, 2 * codeword_count));
    if (pmc_idle !== 1'b1) fail($sformatf("pmc_idle is %b with the block drained", pmc_idle));
    if (pmc_down_ack !== 1'b0) fail($sformatf("pmc_down_ack is %b after the restore", pmc_down_ack));

    note($sformatf("%0d codewords sent, %0d delivered, %0d lost; %0d unknown samples of top outputs", sent, delivered,
                   sent - delivered, unknown));
    report_samples();
    finished = 1'b1;
    $display("power: %0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

// Kit cell state
// A change of the notifier sets the state of a kit flop, latch or clock gate to X.
module power_off_cell_state (ref reg notifier);

  bit active;

  initial begin
    active = power_off_tb.in_partition($sformatf("%m"));
    if (active) power_off_tb.cell_states++;
  end

  always @(power_off_tb.scramble) begin
    if (active) notifier = (notifier === 1'b1) ? 1'b0 : 1'b1;
  end

endmodule

// Register file state
module power_off_regfile_state;

  bit active;

  initial begin
    active = power_off_tb.in_partition($sformatf("%m"));
    if (active) power_off_tb.macro_states++;
  end

  always @(power_off_tb.scramble) begin
    if (active) begin
      for (int word = 0; word < 128; word++) fakeregfile_128x64.memory[word] = 'x;
      fakeregfile_128x64.rdata_out = 'x;
    end
  end

endmodule

bind fakeregfile_128x64 power_off_regfile_state power_off_state ();
