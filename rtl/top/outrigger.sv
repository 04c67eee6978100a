// Outrigger-LDPC top

module outrigger #(
  parameter int TOP_CHAINS = 20
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [16:0]  s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [23:0]  m_axis_tuser,
  output logic         m_axis_tlast,

  input  logic         pmc_down_req,
  input  logic         pmc_rail_ok,
  output logic         pmc_down_ack,
  output logic         pmc_idle,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [TOP_CHAINS+48:0] scan_in,
  output logic [TOP_CHAINS+48:0] scan_out
);

  // Reset
  logic rst_sync_n;
  logic rst;
  logic port_rst_sync_n;
  logic port_rst;

  reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (rst_sync_n)
  );

  assign rst = ~rst_sync_n;

  // Gate the stream valid and ready from a synchronizer of their own, because the main one drives
  // every register of the top and its buffer tree would sit in the output paths
  reset_sync u_port_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (port_rst_sync_n)
  );

  assign port_rst = ~port_rst_sync_n;

  // Control and test units
  logic         iso_en;
  logic [3:0]   engine_iso;
  logic [3:0]   isolate;
  logic         scan_iso;
  logic         scan_isolate;
  logic [3:0]   eng_rst_n;
  logic         dispatch_hold;
  logic [3:0]   engine_busy;
  logic         block_idle;
  logic         fifo_empty;
  logic         egress_empty;
  logic         mbist_req;
  logic [4:0]   read_sel;
  logic         read_req;
  logic [7:0]   mbist_status;
  logic [136:0] read_record;
  logic         record_valid;
  logic         ingress_stop;
  logic         bist_active;
  logic         bist_run;
  logic         fifo_clear;
  logic         eng_bist_en;
  logic         eng_bist_start;
  logic [2:0]   eng_bist_sel;
  logic         record_read;
  logic [3:0]   eng_bist_mask;
  logic [3:0]   eng_bist_done;
  logic [3:0]   eng_bist_fail;
  logic [4*72-1:0] eng_bist_log;
  logic         in_bist_enable;
  logic         in_bist_write;
  logic [7:0]   in_bist_addr;
  logic [127:0] in_bist_wdata;
  logic [511:0] in_bist_rdata;
  logic         eg_bist_read;
  logic [6:0]   eg_bist_raddr;
  logic         eg_bist_write;
  logic [6:0]   eg_bist_waddr;
  logic [63:0]  eg_bist_wdata;
  logic [127:0] eg_bist_rdata;
  logic [7:0]   cfg_extra_beats;
  logic [7:0]   cfg_limit_zero;
  logic [7:0]   undecoded_count;

  // Clamp control of each partition from its own copy of iso_en, held off in scan so
  // that shifted data cannot clamp the partition chains
  assign isolate = engine_iso & ~{4{scan_mode}};
  assign scan_isolate = scan_iso & ~scan_mode;

  logic [3:0] engine_idle;
  logic [3:0] st_idle_clamped;

  // Return the idle flags through a register beside each partition, with an isolated
  // engine counted as idle
  always_ff @(posedge clk) begin
    if (rst)
      engine_idle <= 4'hf;
    else
      engine_idle <= st_idle_clamped | engine_iso;
  end

  // Count an isolated engine as idle
  assign block_idle = fifo_empty & (engine_busy == 4'd0) & egress_empty & (engine_idle == 4'hf);

  power_seq u_power_seq (
    .clk           (clk),
    .rst           (rst),
    .pmc_down_req  (pmc_down_req),
    .pmc_rail_ok   (pmc_rail_ok),
    .scan_mode     (scan_mode),
    .engine_busy   (engine_busy),
    .bist_active   (bist_active),
    .record_read   (record_read),
    .block_idle    (block_idle),
    .iso_en        (iso_en),
    .engine_iso    (engine_iso),
    .scan_iso      (scan_iso),
    .eng_rst_n     (eng_rst_n),
    .dispatch_hold (dispatch_hold),
    .pmc_down_ack  (pmc_down_ack),
    .pmc_idle      (pmc_idle)
  );

  jtag_tap u_jtag_tap (
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .trst_n       (trst_n),
    .tdo          (tdo),
    .mbist_req    (mbist_req),
    .read_sel     (read_sel),
    .read_req     (read_req),
    .mbist_status (mbist_status),
    .read_record  (read_record),
    .record_valid (record_valid)
  );

  top_mbist u_top_mbist (
    .clk            (clk),
    .rst            (rst),
    .trst_n         (trst_n),
    .mbist_req      (mbist_req),
    .read_sel       (read_sel),
    .read_req       (read_req),
    .iso_en         (iso_en),
    .fifo_empty     (fifo_empty),
    .engines_empty  (engine_busy == 4'd0),
    .egress_empty   (egress_empty),
    .ingress_stop   (ingress_stop),
    .bist_active    (bist_active),
    .bist_run       (bist_run),
    .fifo_clear     (fifo_clear),
    .eng_bist_en    (eng_bist_en),
    .eng_bist_start (eng_bist_start),
    .eng_bist_sel   (eng_bist_sel),
    .record_read    (record_read),
    .eng_bist_mask  (eng_bist_mask),
    .eng_bist_done  (eng_bist_done),
    .eng_bist_fail  (eng_bist_fail),
    .eng_bist_log   (eng_bist_log),
    .in_enable      (in_bist_enable),
    .in_write       (in_bist_write),
    .in_addr        (in_bist_addr),
    .in_wdata       (in_bist_wdata),
    .in_rdata       (in_bist_rdata),
    .eg_read        (eg_bist_read),
    .eg_raddr       (eg_bist_raddr),
    .eg_write       (eg_bist_write),
    .eg_waddr       (eg_bist_waddr),
    .eg_wdata       (eg_bist_wdata),
    .eg_rdata       (eg_bist_rdata),
    .sticky_status  ({undecoded_count, cfg_limit_zero, cfg_extra_beats}),
    .mbist_status   (mbist_status),
    .read_record    (read_record),
    .record_valid   (record_valid)
  );

  // Ingress FIFO
  logic         read_phase;
  logic         entry_valid;
  logic         entry_read;
  logic [511:0] entry_data;
  logic         head_valid;
  logic         head_config;
  logic [15:0]  head_tag;
  logic         head_done;
  logic         head_frame_err;
  logic         head_pop;
  logic         cfg_write;
  logic [511:0] entry_head;

  axis_ingress u_ingress (
    .clk             (clk),
    .rst             (rst),
    .port_rst        (port_rst),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .ingress_stop    (ingress_stop),
    .fifo_clear      (fifo_clear),
    .fifo_empty      (fifo_empty),
    .cfg_extra_beats (cfg_extra_beats),
    .read_phase      (read_phase),
    .entry_valid     (entry_valid),
    .entry_read      (entry_read),
    .entry_data      (entry_data),
    .head_valid      (head_valid),
    .head_config     (head_config),
    .head_tag        (head_tag),
    .head_done       (head_done),
    .head_frame_err  (head_frame_err),
    .head_pop        (head_pop),
    .bist_run        (bist_run),
    .bist_enable     (in_bist_enable),
    .bist_write      (in_bist_write),
    .bist_addr       (in_bist_addr),
    .bist_wdata      (in_bist_wdata),
    .bist_rdata      (in_bist_rdata)
  );

  // Dispatch and configuration
  logic [3:0]       ld_req_clamped;
  logic [3:0]       ld_spec_clamped;
  logic [3:0]       unload_done;
  logic [3:0]       ld_valid;
  logic [3:0]       ld_last;
  logic [4*128-1:0] ld_hard;
  logic [4*128-1:0] ld_flag;
  logic [4*16-1:0]  ld_tag;
  logic [3:0]       ld_frame_err;
  logic [4*6-1:0]   cfg_weight;
  logic [4*75-1:0]  cfg_threshold;
  logic [4*4-1:0]   cfg_iter_limit;

  dispatch u_dispatch (
    .clk            (clk),
    .rst            (rst),
    .iso_en         (iso_en),
    .dispatch_hold  (dispatch_hold),
    .fifo_clear     (fifo_clear),
    .ld_req         (ld_req_clamped),
    .ld_spec        (ld_spec_clamped),
    .unload_done    (unload_done),
    .engine_busy    (engine_busy),
    .read_phase     (read_phase),
    .entry_valid    (entry_valid),
    .entry_read     (entry_read),
    .entry_data     (entry_data),
    .head_valid     (head_valid),
    .head_config    (head_config),
    .head_tag       (head_tag),
    .head_done      (head_done),
    .head_frame_err (head_frame_err),
    .head_pop       (head_pop),
    .cfg_write      (cfg_write),
    .entry_head     (entry_head),
    .ld_valid       (ld_valid),
    .ld_last        (ld_last),
    .ld_hard        (ld_hard),
    .ld_flag        (ld_flag),
    .ld_tag         (ld_tag),
    .ld_frame_err   (ld_frame_err)
  );

  config_regs u_config_regs (
    .clk            (clk),
    .rst            (rst),
    .cfg_write      (cfg_write),
    .cfg_data       ({entry_head[90:16], entry_head[11:8], entry_head[6:4], entry_head[2:0]}),
    .cfg_weight     (cfg_weight),
    .cfg_threshold  (cfg_threshold),
    .cfg_iter_limit (cfg_iter_limit),
    .cfg_limit_zero (cfg_limit_zero)
  );

  // Egress
  logic [3:0]       ul_req_clamped;
  logic [3:0]       ul_valid_clamped;
  logic [3:0]       ul_last_clamped;
  logic [4*128-1:0] ul_data_clamped;
  logic [4*16-1:0]  ul_tag_clamped;
  logic [4*8-1:0]   ul_status_clamped;
  logic [3:0]       ul_grant;

  egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .fifo_clear    (fifo_clear),
    .egress_empty  (egress_empty),
    .ul_req        (ul_req_clamped),
    .ul_valid      (ul_valid_clamped),
    .ul_last       (ul_last_clamped),
    .ul_data       (ul_data_clamped),
    .ul_tag        (ul_tag_clamped),
    .ul_status     (ul_status_clamped),
    .ul_grant      (ul_grant),
    .unload_done   (unload_done),
    .undecoded_count (undecoded_count),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .bist_run      (bist_run),
    .bist_read     (eg_bist_read),
    .bist_raddr    (eg_bist_raddr),
    .bist_write    (eg_bist_write),
    .bist_waddr    (eg_bist_waddr),
    .bist_wdata    (eg_bist_wdata),
    .bist_rdata    (eg_bist_rdata)
  );

  // Top chains and the TAP chain are stitched after placement
  assign scan_out[TOP_CHAINS:0] = '0;

  // Engine 0
  logic        e0_ld_req;
  logic        e0_ld_spec;
  logic        e0_ul_req;
  logic        e0_ul_valid;
  logic        e0_ul_last;
  logic [127:0] e0_ul_data;
  logic [15:0] e0_ul_tag;
  logic [7:0]  e0_ul_status;
  logic        e0_st_idle;
  logic        e0_bist_done;
  logic        e0_bist_fail;
  logic [71:0] e0_bist_log;
  logic [11:0] e0_scan_out;
  logic        e0_st_idle_clamped;
  logic        e0_bist_done_clamped;
  logic        e0_bist_fail_clamped;
  logic [71:0] e0_bist_log_clamped;
  logic        e0_bist_en;
  logic        e0_bist_start;
  logic [2:0]  e0_bist_sel;

  assign st_idle_clamped[0] = e0_st_idle_clamped;

  ldpc_engine u_engine0 (
    .clk            (clk),
    .rst_n          (eng_rst_n[0]),
    .ld_req         (e0_ld_req),
    .ld_spec        (e0_ld_spec),
    .ld_valid       (ld_valid[0]),
    .ld_last        (ld_last[0]),
    .ld_hard        (ld_hard[128*0 +: 128]),
    .ld_flag        (ld_flag[128*0 +: 128]),
    .ld_tag         (ld_tag[16*0 +: 16]),
    .ld_frame_err   (ld_frame_err[0]),
    .cfg_weight     (cfg_weight[6*0 +: 6]),
    .cfg_threshold  (cfg_threshold[75*0 +: 75]),
    .cfg_iter_limit (cfg_iter_limit[4*0 +: 4]),
    .ul_req         (e0_ul_req),
    .ul_grant       (ul_grant[0]),
    .ul_valid       (e0_ul_valid),
    .ul_last        (e0_ul_last),
    .ul_data        (e0_ul_data),
    .ul_tag         (e0_ul_tag),
    .ul_status      (e0_ul_status),
    .st_idle        (e0_st_idle),
    .bist_en        (e0_bist_en),
    .bist_start     (e0_bist_start),
    .bist_done      (e0_bist_done),
    .bist_fail      (e0_bist_fail),
    .bist_sel       (e0_bist_sel),
    .bist_log       (e0_bist_log),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[TOP_CHAINS + 1 +: 12]),
    .scan_out       (e0_scan_out)
  );

  iso_clamp #(.WIDTH(232)) u_clamp0 (
    .data_in  ({e0_ld_spec, e0_ld_req, e0_ul_req, e0_ul_valid, e0_ul_last, e0_ul_data, e0_ul_tag, e0_ul_status,
                e0_st_idle, e0_bist_done, e0_bist_fail, e0_bist_log}),
    .isolate  (isolate[0]),
    .data_out ({ld_spec_clamped[0], ld_req_clamped[0], ul_req_clamped[0], ul_valid_clamped[0], ul_last_clamped[0],
                ul_data_clamped[128*0 +: 128], ul_tag_clamped[16*0 +: 16], ul_status_clamped[8*0 +: 8],
                e0_st_idle_clamped, e0_bist_done_clamped, e0_bist_fail_clamped, e0_bist_log_clamped})
  );

  iso_clamp #(.WIDTH(12)) u_scan_clamp0 (
    .data_in  (e0_scan_out),
    .isolate  (scan_isolate),
    .data_out (scan_out[TOP_CHAINS + 1 +: 12])
  );

  engine_edge u_edge0 (
    .clk           (clk),
    .rst           (rst),
    .bist_en_in    (eng_bist_en & eng_bist_mask[0]),
    .bist_start_in (eng_bist_start & eng_bist_mask[0]),
    .bist_sel_in   (eng_bist_sel),
    .bist_en       (e0_bist_en),
    .bist_start    (e0_bist_start),
    .bist_sel      (e0_bist_sel),
    .bist_done_in  (e0_bist_done_clamped),
    .bist_fail_in  (e0_bist_fail_clamped),
    .bist_log_in   (e0_bist_log_clamped),
    .bist_done     (eng_bist_done[0]),
    .bist_fail     (eng_bist_fail[0]),
    .bist_log      (eng_bist_log[72*0 +: 72])
  );

  // Engine 1
  logic        e1_ld_req;
  logic        e1_ld_spec;
  logic        e1_ul_req;
  logic        e1_ul_valid;
  logic        e1_ul_last;
  logic [127:0] e1_ul_data;
  logic [15:0] e1_ul_tag;
  logic [7:0]  e1_ul_status;
  logic        e1_st_idle;
  logic        e1_bist_done;
  logic        e1_bist_fail;
  logic [71:0] e1_bist_log;
  logic [11:0] e1_scan_out;
  logic        e1_st_idle_clamped;
  logic        e1_bist_done_clamped;
  logic        e1_bist_fail_clamped;
  logic [71:0] e1_bist_log_clamped;
  logic        e1_bist_en;
  logic        e1_bist_start;
  logic [2:0]  e1_bist_sel;

  assign st_idle_clamped[1] = e1_st_idle_clamped;

  ldpc_engine u_engine1 (
    .clk            (clk),
    .rst_n          (eng_rst_n[1]),
    .ld_req         (e1_ld_req),
    .ld_spec        (e1_ld_spec),
    .ld_valid       (ld_valid[1]),
    .ld_last        (ld_last[1]),
    .ld_hard        (ld_hard[128*1 +: 128]),
    .ld_flag        (ld_flag[128*1 +: 128]),
    .ld_tag         (ld_tag[16*1 +: 16]),
    .ld_frame_err   (ld_frame_err[1]),
    .cfg_weight     (cfg_weight[6*1 +: 6]),
    .cfg_threshold  (cfg_threshold[75*1 +: 75]),
    .cfg_iter_limit (cfg_iter_limit[4*1 +: 4]),
    .ul_req         (e1_ul_req),
    .ul_grant       (ul_grant[1]),
    .ul_valid       (e1_ul_valid),
    .ul_last        (e1_ul_last),
    .ul_data        (e1_ul_data),
    .ul_tag         (e1_ul_tag),
    .ul_status      (e1_ul_status),
    .st_idle        (e1_st_idle),
    .bist_en        (e1_bist_en),
    .bist_start     (e1_bist_start),
    .bist_done      (e1_bist_done),
    .bist_fail      (e1_bist_fail),
    .bist_sel       (e1_bist_sel),
    .bist_log       (e1_bist_log),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[TOP_CHAINS + 1 + 12 +: 12]),
    .scan_out       (e1_scan_out)
  );

  iso_clamp #(.WIDTH(232)) u_clamp1 (
    .data_in  ({e1_ld_spec, e1_ld_req, e1_ul_req, e1_ul_valid, e1_ul_last, e1_ul_data, e1_ul_tag, e1_ul_status,
                e1_st_idle, e1_bist_done, e1_bist_fail, e1_bist_log}),
    .isolate  (isolate[1]),
    .data_out ({ld_spec_clamped[1], ld_req_clamped[1], ul_req_clamped[1], ul_valid_clamped[1], ul_last_clamped[1],
                ul_data_clamped[128*1 +: 128], ul_tag_clamped[16*1 +: 16], ul_status_clamped[8*1 +: 8],
                e1_st_idle_clamped, e1_bist_done_clamped, e1_bist_fail_clamped, e1_bist_log_clamped})
  );

  iso_clamp #(.WIDTH(12)) u_scan_clamp1 (
    .data_in  (e1_scan_out),
    .isolate  (scan_isolate),
    .data_out (scan_out[TOP_CHAINS + 1 + 12 +: 12])
  );

  engine_edge u_edge1 (
    .clk           (clk),
    .rst           (rst),
    .bist_en_in    (eng_bist_en & eng_bist_mask[1]),
    .bist_start_in (eng_bist_start & eng_bist_mask[1]),
    .bist_sel_in   (eng_bist_sel),
    .bist_en       (e1_bist_en),
    .bist_start    (e1_bist_start),
    .bist_sel      (e1_bist_sel),
    .bist_done_in  (e1_bist_done_clamped),
    .bist_fail_in  (e1_bist_fail_clamped),
    .bist_log_in   (e1_bist_log_clamped),
    .bist_done     (eng_bist_done[1]),
    .bist_fail     (eng_bist_fail[1]),
    .bist_log      (eng_bist_log[72*1 +: 72])
  );

  // Engine 2
  logic        e2_ld_req;
  logic        e2_ld_spec;
  logic        e2_ul_req;
  logic        e2_ul_valid;
  logic        e2_ul_last;
  logic [127:0] e2_ul_data;
  logic [15:0] e2_ul_tag;
  logic [7:0]  e2_ul_status;
  logic        e2_st_idle;
  logic        e2_bist_done;
  logic        e2_bist_fail;
  logic [71:0] e2_bist_log;
  logic [11:0] e2_scan_out;
  logic        e2_st_idle_clamped;
  logic        e2_bist_done_clamped;
  logic        e2_bist_fail_clamped;
  logic [71:0] e2_bist_log_clamped;
  logic        e2_bist_en;
  logic        e2_bist_start;
  logic [2:0]  e2_bist_sel;

  assign st_idle_clamped[2] = e2_st_idle_clamped;

  ldpc_engine u_engine2 (
    .clk            (clk),
    .rst_n          (eng_rst_n[2]),
    .ld_req         (e2_ld_req),
    .ld_spec        (e2_ld_spec),
    .ld_valid       (ld_valid[2]),
    .ld_last        (ld_last[2]),
    .ld_hard        (ld_hard[128*2 +: 128]),
    .ld_flag        (ld_flag[128*2 +: 128]),
    .ld_tag         (ld_tag[16*2 +: 16]),
    .ld_frame_err   (ld_frame_err[2]),
    .cfg_weight     (cfg_weight[6*2 +: 6]),
    .cfg_threshold  (cfg_threshold[75*2 +: 75]),
    .cfg_iter_limit (cfg_iter_limit[4*2 +: 4]),
    .ul_req         (e2_ul_req),
    .ul_grant       (ul_grant[2]),
    .ul_valid       (e2_ul_valid),
    .ul_last        (e2_ul_last),
    .ul_data        (e2_ul_data),
    .ul_tag         (e2_ul_tag),
    .ul_status      (e2_ul_status),
    .st_idle        (e2_st_idle),
    .bist_en        (e2_bist_en),
    .bist_start     (e2_bist_start),
    .bist_done      (e2_bist_done),
    .bist_fail      (e2_bist_fail),
    .bist_sel       (e2_bist_sel),
    .bist_log       (e2_bist_log),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[TOP_CHAINS + 1 + 24 +: 12]),
    .scan_out       (e2_scan_out)
  );

  iso_clamp #(.WIDTH(232)) u_clamp2 (
    .data_in  ({e2_ld_spec, e2_ld_req, e2_ul_req, e2_ul_valid, e2_ul_last, e2_ul_data, e2_ul_tag, e2_ul_status,
                e2_st_idle, e2_bist_done, e2_bist_fail, e2_bist_log}),
    .isolate  (isolate[2]),
    .data_out ({ld_spec_clamped[2], ld_req_clamped[2], ul_req_clamped[2], ul_valid_clamped[2], ul_last_clamped[2],
                ul_data_clamped[128*2 +: 128], ul_tag_clamped[16*2 +: 16], ul_status_clamped[8*2 +: 8],
                e2_st_idle_clamped, e2_bist_done_clamped, e2_bist_fail_clamped, e2_bist_log_clamped})
  );

  iso_clamp #(.WIDTH(12)) u_scan_clamp2 (
    .data_in  (e2_scan_out),
    .isolate  (scan_isolate),
    .data_out (scan_out[TOP_CHAINS + 1 + 24 +: 12])
  );

  engine_edge u_edge2 (
    .clk           (clk),
    .rst           (rst),
    .bist_en_in    (eng_bist_en & eng_bist_mask[2]),
    .bist_start_in (eng_bist_start & eng_bist_mask[2]),
    .bist_sel_in   (eng_bist_sel),
    .bist_en       (e2_bist_en),
    .bist_start    (e2_bist_start),
    .bist_sel      (e2_bist_sel),
    .bist_done_in  (e2_bist_done_clamped),
    .bist_fail_in  (e2_bist_fail_clamped),
    .bist_log_in   (e2_bist_log_clamped),
    .bist_done     (eng_bist_done[2]),
    .bist_fail     (eng_bist_fail[2]),
    .bist_log      (eng_bist_log[72*2 +: 72])
  );

  // Engine 3
  logic        e3_ld_req;
  logic        e3_ld_spec;
  logic        e3_ul_req;
  logic        e3_ul_valid;
  logic        e3_ul_last;
  logic [127:0] e3_ul_data;
  logic [15:0] e3_ul_tag;
  logic [7:0]  e3_ul_status;
  logic        e3_st_idle;
  logic        e3_bist_done;
  logic        e3_bist_fail;
  logic [71:0] e3_bist_log;
  logic [11:0] e3_scan_out;
  logic        e3_st_idle_clamped;
  logic        e3_bist_done_clamped;
  logic        e3_bist_fail_clamped;
  logic [71:0] e3_bist_log_clamped;
  logic        e3_bist_en;
  logic        e3_bist_start;
  logic [2:0]  e3_bist_sel;

  assign st_idle_clamped[3] = e3_st_idle_clamped;

  ldpc_engine u_engine3 (
    .clk            (clk),
    .rst_n          (eng_rst_n[3]),
    .ld_req         (e3_ld_req),
    .ld_spec        (e3_ld_spec),
    .ld_valid       (ld_valid[3]),
    .ld_last        (ld_last[3]),
    .ld_hard        (ld_hard[128*3 +: 128]),
    .ld_flag        (ld_flag[128*3 +: 128]),
    .ld_tag         (ld_tag[16*3 +: 16]),
    .ld_frame_err   (ld_frame_err[3]),
    .cfg_weight     (cfg_weight[6*3 +: 6]),
    .cfg_threshold  (cfg_threshold[75*3 +: 75]),
    .cfg_iter_limit (cfg_iter_limit[4*3 +: 4]),
    .ul_req         (e3_ul_req),
    .ul_grant       (ul_grant[3]),
    .ul_valid       (e3_ul_valid),
    .ul_last        (e3_ul_last),
    .ul_data        (e3_ul_data),
    .ul_tag         (e3_ul_tag),
    .ul_status      (e3_ul_status),
    .st_idle        (e3_st_idle),
    .bist_en        (e3_bist_en),
    .bist_start     (e3_bist_start),
    .bist_done      (e3_bist_done),
    .bist_fail      (e3_bist_fail),
    .bist_sel       (e3_bist_sel),
    .bist_log       (e3_bist_log),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[TOP_CHAINS + 1 + 36 +: 12]),
    .scan_out       (e3_scan_out)
  );

  iso_clamp #(.WIDTH(232)) u_clamp3 (
    .data_in  ({e3_ld_spec, e3_ld_req, e3_ul_req, e3_ul_valid, e3_ul_last, e3_ul_data, e3_ul_tag, e3_ul_status,
                e3_st_idle, e3_bist_done, e3_bist_fail, e3_bist_log}),
    .isolate  (isolate[3]),
    .data_out ({ld_spec_clamped[3], ld_req_clamped[3], ul_req_clamped[3], ul_valid_clamped[3], ul_last_clamped[3],
                ul_data_clamped[128*3 +: 128], ul_tag_clamped[16*3 +: 16], ul_status_clamped[8*3 +: 8],
                e3_st_idle_clamped, e3_bist_done_clamped, e3_bist_fail_clamped, e3_bist_log_clamped})
  );

  iso_clamp #(.WIDTH(12)) u_scan_clamp3 (
    .data_in  (e3_scan_out),
    .isolate  (scan_isolate),
    .data_out (scan_out[TOP_CHAINS + 1 + 36 +: 12])
  );

  engine_edge u_edge3 (
    .clk           (clk),
    .rst           (rst),
    .bist_en_in    (eng_bist_en & eng_bist_mask[3]),
    .bist_start_in (eng_bist_start & eng_bist_mask[3]),
    .bist_sel_in   (eng_bist_sel),
    .bist_en       (e3_bist_en),
    .bist_start    (e3_bist_start),
    .bist_sel      (e3_bist_sel),
    .bist_done_in  (e3_bist_done_clamped),
    .bist_fail_in  (e3_bist_fail_clamped),
    .bist_log_in   (e3_bist_log_clamped),
    .bist_done     (eng_bist_done[3]),
    .bist_fail     (eng_bist_fail[3]),
    .bist_log      (eng_bist_log[72*3 +: 72])
  );

endmodule
