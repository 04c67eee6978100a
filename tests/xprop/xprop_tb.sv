// Four-state reset testbenches

`timescale 1ns/1ps

module xprop_top_tb;

  localparam real CLK_NS = 0.833;
  localparam real TCK_NS = 20.0;
  localparam real TCK_PHASE_NS = 7.31;
  localparam int  RESET_CYCLES = 8;
  localparam int  TRST_CYCLES = 4;
  localparam int  OFF_CYCLES = 200;
  localparam int  ON_CYCLES = 200;

  logic         clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         pmc_rail_ok = 1'b0;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic [23:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         pmc_down_ack;
  logic         pmc_idle;
  logic         tdo;
  int           cycle = 0;
  bit           check_clk = 1'b0;
  bit           check_tck = 1'b0;
  int           unknown = 0;
  bit           reported [string];

  outrigger dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (256'd0),
    .s_axis_tuser  (17'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .pmc_down_req  (1'b0),
    .pmc_rail_ok   (pmc_rail_ok),
    .pmc_down_ack  (pmc_down_ack),
    .pmc_idle      (pmc_idle),
    .tck           (tck),
    .tms           (1'b0),
    .tdi           (1'b0),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(TCK_PHASE_NS);
    forever #(TCK_NS / 2.0) tck = ~tck;
  end

  // Report a signal the first time that it is unknown
  task automatic expect_known(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("xprop: FAIL %s is %b in clk cycle %0d (%0.3f ns)", name, value, cycle, $realtime);
      end
    end
  endtask

  always @(posedge clk) cycle++;

  // Sample the clk-side controls before each rising edge
  always @(negedge clk) begin
    if (check_clk) begin
      expect_known("s_axis_tready", s_axis_tready);
      expect_known("m_axis_tvalid", m_axis_tvalid);
      expect_known("m_axis_tlast", m_axis_tlast);
      expect_known("pmc_down_ack", pmc_down_ack);
      expect_known("pmc_idle", pmc_idle);
      expect_known("u_engine0.ld_req", dut.u_engine0.ld_req);
      expect_known("u_engine0.ld_spec", dut.u_engine0.ld_spec);
      expect_known("u_engine0.ul_req", dut.u_engine0.ul_req);
      expect_known("u_engine0.ul_valid", dut.u_engine0.ul_valid);
      expect_known("u_engine0.ul_last", dut.u_engine0.ul_last);
      expect_known("u_engine0.st_idle", dut.u_engine0.st_idle);
      expect_known("u_engine0.bist_done", dut.u_engine0.bist_done);
      expect_known("u_engine0.bist_fail", dut.u_engine0.bist_fail);
      expect_known("u_engine1.ld_req", dut.u_engine1.ld_req);
      expect_known("u_engine1.ld_spec", dut.u_engine1.ld_spec);
      expect_known("u_engine1.ul_req", dut.u_engine1.ul_req);
      expect_known("u_engine1.ul_valid", dut.u_engine1.ul_valid);
      expect_known("u_engine1.ul_last", dut.u_engine1.ul_last);
      expect_known("u_engine1.st_idle", dut.u_engine1.st_idle);
      expect_known("u_engine1.bist_done", dut.u_engine1.bist_done);
      expect_known("u_engine1.bist_fail", dut.u_engine1.bist_fail);
      expect_known("u_engine2.ld_req", dut.u_engine2.ld_req);
      expect_known("u_engine2.ld_spec", dut.u_engine2.ld_spec);
      expect_known("u_engine2.ul_req", dut.u_engine2.ul_req);
      expect_known("u_engine2.ul_valid", dut.u_engine2.ul_valid);
      expect_known("u_engine2.ul_last", dut.u_engine2.ul_last);
      expect_known("u_engine2.st_idle", dut.u_engine2.st_idle);
      expect_known("u_engine2.bist_done", dut.u_engine2.bist_done);
      expect_known("u_engine2.bist_fail", dut.u_engine2.bist_fail);
      expect_known("u_engine3.ld_req", dut.u_engine3.ld_req);
      expect_known("u_engine3.ld_spec", dut.u_engine3.ld_spec);
      expect_known("u_engine3.ul_req", dut.u_engine3.ul_req);
      expect_known("u_engine3.ul_valid", dut.u_engine3.ul_valid);
      expect_known("u_engine3.ul_last", dut.u_engine3.ul_last);
      expect_known("u_engine3.st_idle", dut.u_engine3.st_idle);
      expect_known("u_engine3.bist_done", dut.u_engine3.bist_done);
      expect_known("u_engine3.bist_fail", dut.u_engine3.bist_fail);
    end
  end

  // Sample tdo before each falling edge of tck, where it changes
  always @(posedge tck) begin
    if (check_tck) begin
      expect_known("tdo", tdo);
    end
  end

  initial begin
    $display("xprop: outrigger from an unknown state, rst_n low %0d cycles, trst_n low %0d tck cycles, other inputs 0",
             RESET_CYCLES, TRST_CYCLES);

    // Release rst_n, then trst_n, and check from each release on
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    check_clk = 1'b1;
    $display("xprop: rst_n released in clk cycle %0d", cycle);
    repeat (TRST_CYCLES) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge tck);
    check_tck = 1'b1;
    $display("xprop: trst_n released in clk cycle %0d", cycle);

    // Hold the rail off, with the engines isolated and in reset
    repeat (OFF_CYCLES) @(posedge clk);
    $display("xprop: %0d unknown samples with the engines off", unknown);

    // Let the power sequencer restore the engines and watch them leave reset
    pmc_rail_ok = 1'b1;
    $display("xprop: pmc_rail_ok raised in clk cycle %0d", cycle);
    repeat (ON_CYCLES) @(posedge clk);
    if (pmc_down_ack !== 1'b0) begin
      unknown++;
      $display("xprop: FAIL pmc_down_ack is %b %0d cycles after pmc_rail_ok rose, the engines were not restored",
               pmc_down_ack, ON_CYCLES);
    end
    $display("xprop: at the end s_axis_tready %b, m_axis_tvalid %b, pmc_down_ack %b, pmc_idle %b, tdo %b, u_engine0.ld_req %b",
             s_axis_tready, m_axis_tvalid, pmc_down_ack, pmc_idle, tdo, dut.u_engine0.ld_req);
    $display("xprop: %0d unknown samples in all", unknown);
    $display("XPROP DONE %0d", unknown);
    $finish;
  end

endmodule

module xprop_engine_tb;

  localparam real CLK_NS = 0.833;
  localparam int  RESET_CYCLES = 16;
  localparam int  RUN_CYCLES = 300;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ld_req;
  logic         ld_spec;
  logic         ul_req;
  logic         ul_valid;
  logic         ul_last;
  logic [127:0] ul_data;
  logic [15:0]  ul_tag;
  logic [7:0]   ul_status;
  logic         st_idle;
  logic         bist_done;
  logic         bist_fail;
  logic [71:0]  bist_log;
  int           cycle = 0;
  bit           check = 1'b0;
  int           unknown = 0;
  bit           reported [string];

  ldpc_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ld_req         (ld_req),
    .ld_spec        (ld_spec),
    .ld_valid       (1'b0),
    .ld_last        (1'b0),
    .ld_hard        (128'd0),
    .ld_flag        (128'd0),
    .ld_tag         (16'd0),
    .ld_frame_err   (1'b0),
    .cfg_weight     (6'd0),
    .cfg_threshold  (75'd0),
    .cfg_iter_limit (4'd0),
    .ul_req         (ul_req),
    .ul_grant       (1'b0),
    .ul_valid       (ul_valid),
    .ul_last        (ul_last),
    .ul_data        (ul_data),
    .ul_tag         (ul_tag),
    .ul_status      (ul_status),
    .st_idle        (st_idle),
    .bist_en        (1'b0),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_sel       (3'd0),
    .bist_log       (bist_log),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  always #(CLK_NS / 2.0) clk = ~clk;

  // Report a signal the first time that it is unknown
  task automatic expect_known(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("xprop: FAIL %s is %b in clk cycle %0d (%0.3f ns)", name, value, cycle, $realtime);
      end
    end
  endtask

  always @(posedge clk) cycle++;

  // Sample the controls before each rising edge
  always @(negedge clk) begin
    if (check) begin
      expect_known("ld_req", ld_req);
      expect_known("ld_spec", ld_spec);
      expect_known("ul_req", ul_req);
      expect_known("ul_valid", ul_valid);
      expect_known("ul_last", ul_last);
      expect_known("st_idle", st_idle);
      expect_known("bist_done", bist_done);
      expect_known("bist_fail", bist_fail);
    end
  end

  initial begin
    $display("xprop: ldpc_engine from an unknown state, rst_n low %0d cycles, other inputs 0", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    check = 1'b1;
    $display("xprop: rst_n released in clk cycle %0d", cycle);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("xprop: at the end ld_req %b, ul_req %b, ul_valid %b, st_idle %b, bist_done %b", ld_req, ul_req, ul_valid,
             st_idle, bist_done);
    $display("xprop: %0d unknown samples in %0d cycles after reset", unknown, RUN_CYCLES);
    $display("XPROP DONE %0d", unknown);
    $finish;
  end

endmodule
