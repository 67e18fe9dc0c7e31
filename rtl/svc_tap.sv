// IEEE 1149.1 test access port with IDCODE, BYPASS, MBIST and STATUS data registers.
module svc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        clk,
  input  logic        rst_n,
  output logic        mbist_start,
  input  logic [35:0] mbist_result,
  input  logic [63:0] status
);

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_START  = 4'b0100;
  localparam logic [3:0]  IR_MBIST_RESULT = 4'b0101;
  localparam logic [3:0]  IR_STATUS       = 4'b0110;
  localparam logic [31:0] IDCODE          = 32'h1D5C_0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  // SIGNALS SHARED ACROSS SECTIONS
  logic [64:0] data_q;                // DR shift register
  logic        snap_ack_q;            // clk_core
  logic [35:0] result_hold_q;         // clk_core
  logic [63:0] status_hold_q;         // clk_core
  logic        start_seen_q;          // clk_core

  // TCK RESET
  // The TAP is not scanned, so its reset synchronizer never needs the scan bypass
  logic tap_rst_n;

  svc_reset_sync u_tap_reset_sync (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .test_mode (1'b0),
    .rst_out_n (tap_rst_n)
  );

  // STATE MACHINE
  tap_state_t state_q;
  tap_state_t state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift_q <= 4'b0001;
      ir_q       <= IR_IDCODE;
    end else begin
      if (state_q == CAPTURE_IR) begin
        ir_shift_q <= 4'b0001;
      end else if (state_q == SHIFT_IR) begin
        ir_shift_q <= {tdi, ir_shift_q[3:1]};
      end
      if (state_q == TEST_LOGIC_RESET) begin
        ir_q <= IR_IDCODE;
      end else if (state_q == UPDATE_IR) begin
        ir_q <= ir_shift_q;
      end
    end
  end

  logic select_idcode;
  logic select_start;
  logic select_result;
  logic select_status;

  assign select_idcode = (ir_q == IR_IDCODE);
  assign select_start  = (ir_q == IR_MBIST_START);
  assign select_result = (ir_q == IR_MBIST_RESULT);
  assign select_status = (ir_q == IR_STATUS);

  // SNAPSHOT RESET
  // The core reset clears the acknowledge, so it also clears the tck side of the handshake
  // through a synchronizer of its own. Ready then waits for a request made after the reset.
  logic core_rst_tck_n;
  logic snap_rst_n;

  svc_reset_sync u_snap_reset_sync (
    .clk       (tck),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_tck_n)
  );

  assign snap_rst_n = tap_rst_n & core_rst_tck_n;

  // SNAPSHOT REQUEST
  // Selecting either snapshot instruction toggles the request, and ready is set once the
  // acknowledge from clk_core has caught up with it.
  logic snap_request_q;
  logic snap_asked_q;
  logic snap_ack_tck;
  logic snap_ready;
  logic snap_select;

  assign snap_select = (ir_shift_q == IR_MBIST_RESULT) || (ir_shift_q == IR_STATUS);

  always_ff @(posedge tck or negedge snap_rst_n) begin
    if (!snap_rst_n) begin
      snap_request_q <= 1'b0;
      snap_asked_q   <= 1'b0;
    end else if ((state_q == UPDATE_IR) && snap_select) begin
      snap_request_q <= ~snap_request_q;
      snap_asked_q   <= 1'b1;
    end
  end

  svc_sync u_snap_ack_sync (
    .clk   (tck),
    .rst_n (snap_rst_n),
    .d     (snap_ack_q),
    .q     (snap_ack_tck)
  );

  assign snap_ready = snap_asked_q & (snap_ack_tck == snap_request_q);

  // MBIST START REQUEST
  // A level request with a returned acknowledge is used instead of a bare toggle, so that a
  // reset of either clock domain alone can never raise a start of its own.
  logic start_request_q;
  logic start_ack_tck;

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      start_request_q <= 1'b0;
    end else if (start_ack_tck) begin
      start_request_q <= 1'b0;
    end else if ((state_q == UPDATE_DR) && select_start && data_q[0]) begin
      start_request_q <= 1'b1;
    end
  end

  svc_sync u_start_ack_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     (start_seen_q),
    .q     (start_ack_tck)
  );

  // DATA REGISTER
  // One shift register serves every instruction, and TDI enters at the last bit of the selected length.
  logic [64:0] data_shifted;


  always_comb begin
    data_shifted = {1'b0, data_q[64:1]};
    if (select_status) begin
      data_shifted[64] = tdi;
    end else if (select_result) begin
      data_shifted[36] = tdi;
    end else if (select_idcode) begin
      data_shifted[31] = tdi;
    end else begin
      data_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      data_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      if (select_status) begin
        data_q <= {status_hold_q, snap_ready};
      end else if (select_result) begin
        data_q <= {28'd0, result_hold_q, snap_ready};
      end else if (select_idcode) begin
        data_q <= {33'd0, IDCODE};
      end else begin
        data_q <= '0;
      end
    end else if (state_q == SHIFT_DR) begin
      data_q <= data_shifted;
    end
  end

  // TDO
  logic tdo_q;

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else begin
      tdo_q <= data_q[0];
    end
  end

  assign tdo = tdo_q;

  // CLK_CORE SIDE
  logic snap_request_core;
  logic start_request_core;
  logic start_pulse_q;

  svc_sync u_snap_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_request_q),
    .q     (snap_request_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack_q    <= 1'b0;
      result_hold_q <= '0;
      status_hold_q <= '0;
    end else if (snap_request_core != snap_ack_q) begin
      snap_ack_q    <= snap_request_core;
      result_hold_q <= mbist_result;
      status_hold_q <= status;
    end
  end

  // The start side resets as if a request had been seen. TCK may stop in Run-Test/Idle with
  // the request still high, and a level present when the core reset ends must not start MBIST
  // again. The acknowledge then clears it once TCK runs.
  svc_sync #(
    .RESET_VALUE (1'b1)
  ) u_start_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request_q),
    .q     (start_request_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen_q  <= 1'b1;
      start_pulse_q <= 1'b0;
    end else begin
      start_seen_q  <= start_request_core;
      start_pulse_q <= start_request_core & ~start_seen_q;
    end
  end

  assign mbist_start = start_pulse_q;

endmodule
