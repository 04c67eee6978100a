// Decoder engine partition

module ldpc_engine #(
  parameter int LANES = 128
) (
  input  logic             clk,
  input  logic             rst_n,

  output logic             ld_req,
  output logic             ld_spec,
  input  logic             ld_valid,
  input  logic             ld_last,
  input  logic [LANES-1:0] ld_hard,
  input  logic [LANES-1:0] ld_flag,
  input  logic [15:0]      ld_tag,
  input  logic             ld_frame_err,
  input  logic [5:0]       cfg_weight,
  input  logic [74:0]      cfg_threshold,
  input  logic [3:0]       cfg_iter_limit,

  output logic             ul_req,
  input  logic             ul_grant,
  output logic             ul_valid,
  output logic             ul_last,
  output logic [LANES-1:0] ul_data,
  output logic [15:0]      ul_tag,
  output logic [7:0]       ul_status,
  output logic             st_idle,

  input  logic             bist_en,
  input  logic             bist_start,
  output logic             bist_done,
  output logic             bist_fail,
  input  logic [2:0]       bist_sel,
  output logic [71:0]      bist_log,

  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic [11:0]      scan_in,
  output logic [11:0]      scan_out
);

  // Tie the chains off until they are stitched after placement
  logic unused_scan;

  assign scan_out    = '0;
  assign unused_scan = ^{scan_mode, scan_in};

  // Input registers
  logic             rst_q;
  logic             reset;
  logic             ld_valid_q;
  logic             ld_last_q;
  logic [LANES-1:0] ld_hard_q;
  logic [LANES-1:0] ld_flag_q;
  logic [15:0]      ld_tag_q;
  logic             ld_frame_err_q;
  logic [5:0]       cfg_weight_q;
  logic [74:0]      cfg_threshold_q;
  logic [3:0]       cfg_iter_limit_q;
  logic             ul_grant_q;
  logic             bist_en_q;
  logic             bist_start_q;
  logic [2:0]       bist_sel_q;

  always_ff @(posedge clk)
    rst_q <= rst_n;

  assign reset = ~rst_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ld_valid_q   <= 1'b0;
      ul_grant_q   <= 1'b0;
      bist_en_q    <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      ld_valid_q   <= ld_valid;
      ul_grant_q   <= ul_grant;
      bist_en_q    <= bist_en;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    ld_last_q        <= ld_last;
    ld_hard_q        <= ld_hard;
    ld_flag_q        <= ld_flag;
    ld_tag_q         <= ld_tag;
    ld_frame_err_q   <= ld_frame_err;
    cfg_weight_q     <= cfg_weight;
    cfg_threshold_q  <= cfg_threshold;
    cfg_iter_limit_q <= cfg_iter_limit;
    bist_sel_q       <= bist_sel;
  end

  // Control
  logic [5:0]  c0_column;
  logic        yf_read_enable;
  logic [6:0]  yf_read_addr;
  logic        x_read_enable;
  logic [6:0]  x_read_addr;
  logic        yf_write_enable;
  logic [6:0]  yf_write_addr;
  logic        c1_valid;
  logic        c1_load;
  logic        c1_use_y;
  logic [11:0] c1_levels;
  logic        c2_valid;
  logic        c2_pass_hard;
  logic        c2_flip_enable;
  logic        c3_active;
  logic        c3_replace;
  logic [6:0]  c3_addr;
  logic        ul_fetch;
  logic        syndrome_zero;

  eng_ctrl u_ctrl (
    .clk              (clk),
    .reset            (reset),
    .bist_active      (bist_en_q),
    .scan_en          (scan_en),
    .ld_valid_pin     (ld_valid),
    .ld_valid_q       (ld_valid_q),
    .ld_last_q        (ld_last_q),
    .ld_frame_err_q   (ld_frame_err_q),
    .ld_tag_q         (ld_tag_q),
    .cfg_weight_q     (cfg_weight_q),
    .cfg_threshold_q  (cfg_threshold_q),
    .cfg_iter_limit_q (cfg_iter_limit_q),
    .ul_grant_q       (ul_grant_q),
    .syndrome_zero    (syndrome_zero),
    .c0_column        (c0_column),
    .yf_read_enable   (yf_read_enable),
    .yf_read_addr     (yf_read_addr),
    .x_read_enable    (x_read_enable),
    .x_read_addr      (x_read_addr),
    .yf_write_enable  (yf_write_enable),
    .yf_write_addr    (yf_write_addr),
    .c1_valid         (c1_valid),
    .c1_load          (c1_load),
    .c1_use_y         (c1_use_y),
    .c1_levels        (c1_levels),
    .c2_valid         (c2_valid),
    .c2_pass_hard     (c2_pass_hard),
    .c2_flip_enable   (c2_flip_enable),
    .c3_active        (c3_active),
    .c3_replace       (c3_replace),
    .c3_addr          (c3_addr),
    .ul_fetch         (ul_fetch),
    .ld_req           (ld_req),
    .ld_spec          (ld_spec),
    .ul_req           (ul_req),
    .ul_valid         (ul_valid),
    .ul_last          (ul_last),
    .ul_tag           (ul_tag),
    .ul_status        (ul_status),
    .st_idle          (st_idle)
  );

  // Clock gates of the pipeline banks
  logic clk_load1;
  logic clk_score;
  logic clk_rotate;
  logic clk_syndrome;
  logic clk_unload;

  clock_gate u_cg_load1 (
    .clk         (clk),
    .enable      (ld_valid_q),
    .test_enable (scan_en),
    .gated_clk   (clk_load1)
  );

  clock_gate u_cg_score (
    .clk         (clk),
    .enable      (c1_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_score)
  );

  clock_gate u_cg_rotate (
    .clk         (clk),
    .enable      (c2_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_rotate)
  );

  clock_gate u_cg_syndrome (
    .clk         (clk),
    .enable      (c3_active),
    .test_enable (scan_en),
    .gated_clk   (clk_syndrome)
  );

  clock_gate u_cg_unload (
    .clk         (clk),
    .enable      (ul_fetch | ul_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_unload)
  );

  // Column store and BIST
  logic [LANES-1:0] x_read_data;
  logic [LANES-1:0] y_read_data;
  logic [LANES-1:0] f_read_data;
  logic [LANES-1:0] next_c3;
  logic [LANES-1:0] hard_c1;
  logic             bist_read_enable;
  logic [6:0]       bist_read_addr;
  logic             bist_write_enable;
  logic [6:0]       bist_write_addr;
  logic [63:0]      bist_write_data;
  logic [5:0][63:0] bist_read_data;

  col_store u_store (
    .clk               (clk),
    .bist_mode         (bist_en_q),
    .x_read_enable     (x_read_enable),
    .x_read_addr       (x_read_addr),
    .x_read_data       (x_read_data),
    .x_write_enable    (c3_active),
    .x_write_addr      (c3_addr),
    .x_write_data      (next_c3),
    .yf_read_enable    (yf_read_enable),
    .yf_read_addr      (yf_read_addr),
    .y_read_data       (y_read_data),
    .f_read_data       (f_read_data),
    .yf_write_enable   (yf_write_enable),
    .yf_write_addr     (yf_write_addr),
    .y_write_data      (ld_hard_q),
    .f_write_data      (ld_flag_q),
    .bist_read_enable  (bist_read_enable),
    .bist_read_addr    (bist_read_addr),
    .bist_write_enable (bist_write_enable),
    .bist_write_addr   (bist_write_addr),
    .bist_write_data   (bist_write_data),
    .bist_read_data    (bist_read_data)
  );

  eng_mbist u_mbist (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .bist_en      (bist_en_q),
    .bist_start   (bist_start_q),
    .bist_sel     (bist_sel_q),
    .read_data    (bist_read_data),
    .read_enable  (bist_read_enable),
    .read_addr    (bist_read_addr),
    .write_enable (bist_write_enable),
    .write_addr   (bist_write_addr),
    .write_data   (bist_write_data),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_log     (bist_log)
  );

  // C1: shifts and the load beat
  localparam int GROUPS = 4;

  logic [GROUPS-1:0][3:0][6:0] shift_c1;
  logic [GROUPS-1:0][3:0][6:0] shift_c2;
  logic [3:0][GROUPS-1:0][6:0] row_shift_c1;
  logic [3:0][GROUPS-1:0][6:0] row_shift_c2;

  shift_rom #(
    .COPIES (GROUPS)
  ) u_shift_rom (
    .clk    (clk),
    .column (c0_column),
    .shifts (shift_c1)
  );

  always_ff @(posedge clk_load1) begin
    hard_c1 <= ld_hard_q;
  end

  always_ff @(posedge clk_score)
    shift_c2 <= shift_c1;

  // C1: rotate each syndrome slice to the column
  logic [3:0][127:0] syndrome_slices;
  logic [3:0][127:0] checks_c1;
  logic [3:0][127:0] rotated_c2;
  logic [3:0][127:0] rotated_c3;
  logic [LANES-1:0]  rotate_c2;
  logic [LANES-1:0]  next_c2;

  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign row_shift_c1[r][g] = shift_c1[g][r];
      assign row_shift_c2[r][g] = shift_c2[g][r];
    end

    rotator #(
      .WIDTH   (128),
      .GROUPS  (GROUPS),
      .REVERSE (1'b0)
    ) u_forward (
      .data_in  (syndrome_slices[r]),
      .shift    (row_shift_c1[r]),
      .data_out (checks_c1[r])
    );

    rotator #(
      .WIDTH   (128),
      .GROUPS  (GROUPS),
      .REVERSE (1'b1)
    ) u_reverse (
      .data_in  (rotate_c2),
      .shift    (row_shift_c2[r]),
      .data_out (rotated_c2[r])
    );
  end

  // C1 and C2: score every lane
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    scorer u_scorer (
      .clk_score   (clk_score),
      .checks      ({checks_c1[3][i], checks_c1[2][i], checks_c1[1][i], checks_c1[0][i]}),
      .x_bit       (x_read_data[i]),
      .y_bit       (y_read_data[i]),
      .f_bit       (f_read_data[i]),
      .hard_bit    (hard_c1[i]),
      .use_y       (c1_use_y),
      .take_hard   (c1_load),
      .levels      (c1_levels),
      .flip_enable (c2_flip_enable),
      .pass_hard   (c2_pass_hard),
      .rotate_bit  (rotate_c2[i]),
      .next_bit    (next_c2[i])
    );
  end

  // C3: rotated flips and the new bits
  always_ff @(posedge clk_rotate) begin
    rotated_c3 <= rotated_c2;
    next_c3    <= next_c2;
  end

  syndrome u_syndrome (
    .clk        (clk),
    .clk_update (clk_syndrome),
    .update     (rotated_c3),
    .replace    (c3_replace),
    .slices     (syndrome_slices),
    .zero       (syndrome_zero)
  );

  // Unload data register
  always_ff @(posedge clk_unload)
    ul_data <= ul_fetch ? x_read_data : '0;

endmodule
