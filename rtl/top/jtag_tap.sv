// JTAG test access port

module jtag_tap (
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,
  output logic         mbist_req,
  output logic [4:0]   read_sel,
  output logic         read_req,
  input  logic [7:0]   mbist_status,
  input  logic [136:0] read_record,
  input  logic         record_valid
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_READ_SEL     = 4'b1010;
  localparam logic [3:0]  IR_READ_DATA    = 4'b1011;
  localparam logic [31:0] IDCODE_VALUE    = 32'h20DEC001;

  tap_state_t   state;
  tap_state_t   state_next;
  logic         tap_rst_n;
  logic [3:0]   ir;
  logic [3:0]   ir_shift;
  logic [136:0] dr_shift;
  logic [136:0] dr_capture;
  logic [136:0] dr_insert;
  logic [1:0]   status_sync;
  logic         record_ready;
  logic         tdo_next;
  logic         tdo_q;

  // Synchronize the test reset to tck
  // The pin asserts the reset without tck, so a TAP whose tck is stopped
  // while trst_n is low still comes up in Test-Logic-Reset.
  reset_sync_async u_trst_sync (
    .clk(tck),
    .async_rst_n(trst_n),
    .sync_rst_n(tap_rst_n)
  );

  // Synchronize busy, done and the record handshake
  sync_2ff #(.WIDTH(2)) u_status_sync (
    .clk(tck),
    .async_in(mbist_status[1:0]),
    .sync_out(status_sync)
  );

  sync_2ff u_record_sync (
    .clk(tck),
    .async_in(record_valid),
    .sync_out(record_ready)
  );

  // Follow the 1149.1 state diagram
  always_comb begin
    state_next = TEST_LOGIC_RESET;
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Shift and update the instruction
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (!tap_rst_n || state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state_next == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // Select the capture value of the data register
  // Status bits 7:2 and the record cross as held data, so they are taken only while
  // the synchronized done bit or record handshake says that the clk side holds them.
  always_comb begin
    dr_capture = '0;
    case (ir)
      IR_IDCODE: begin
        dr_capture[31:0] = IDCODE_VALUE;
      end
      IR_MBIST_CTRL: begin
        dr_capture[0] = mbist_req;
      end
      IR_MBIST_STATUS: begin
        dr_capture[1:0] = status_sync;
        if (status_sync[1]) begin
          dr_capture[7:2] = mbist_status[7:2];
        end
      end
      IR_READ_SEL: begin
        dr_capture[4:0] = read_sel;
      end
      IR_READ_DATA: begin
        if (record_ready) begin
          dr_capture = read_record;
        end
      end
      default: begin
      end
    endcase
  end

  // Enter tdi at the top bit of the selected register
  always_comb begin
    dr_insert = '0;
    case (ir)
      IR_IDCODE:       dr_insert[31] = 1'b1;
      IR_MBIST_STATUS: dr_insert[7] = 1'b1;
      IR_READ_SEL:     dr_insert[4] = 1'b1;
      IR_READ_DATA:    dr_insert[136] = 1'b1;
      default:         dr_insert[0] = 1'b1;
    endcase
  end

  // Capture and shift the data register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= ({1'b0, dr_shift[136:1]} & ~dr_insert) | ({137{tdi}} & dr_insert);
    end
  end

  // Update the requests
  // Updates take effect on the edge that enters Update-DR, so that a request leaves the
  // TAP in the cycle in which the host has issued it. A reset through TMS clears the
  // start request but leaves the read toggle alone, because clearing a toggle would
  // itself be a read request.
  always_ff @(posedge tck) begin
    if (!tap_rst_n || state == TEST_LOGIC_RESET) begin
      mbist_req <= 1'b0;
    end else if (state_next == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      mbist_req <= dr_shift[0];
    end
  end

  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      read_sel <= 5'd0;
      read_req <= 1'b0;
    end else if (state_next == UPDATE_DR && ir == IR_READ_SEL) begin
      read_sel <= dr_shift[4:0];
      read_req <= ~read_req;
    end
  end

  // Drive tdo on the falling edge
  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = dr_shift[0];
    end else begin
      tdo_next = 1'b0;
    end
  end

  always_ff @(negedge tck) begin
    if (!tap_rst_n) begin
      tdo_q <= 1'b0;
    end else begin
      tdo_q <= tdo_next;
    end
  end

  // Hold tdo low from the moment the reset is asserted, before any tck edge
  assign tdo = tdo_q & tap_rst_n;

  // Check the instruction register
  // Each antecedent repeats the reset so that a check stays vacuous while the
  // synchronized test reset is still unknown in a four-state simulation.
  ir_capture_value: assert property (@(posedge tck) disable iff (!tap_rst_n)
    tap_rst_n && state == CAPTURE_IR |=> ir_shift == 4'b0001);
  reset_selects_idcode: assert property (@(posedge tck) disable iff (!tap_rst_n)
    tap_rst_n && state == TEST_LOGIC_RESET |=> ir == IR_IDCODE);

endmodule
