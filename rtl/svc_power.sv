// Power sequencer of the trailer domain: isolation, trailer reset, root clock enable and handshake.
module svc_power (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pwr_trl_req,
  input  logic       pwr_trl_good,
  input  logic       port_idle,
  input  logic       owed_idle,     // clk_fabric, no beat owed and no address waiting at the AXI pins
  input  logic       axi_closed,    // clk_fabric, the AXI clamps are closed

  output logic       pwr_trl_ack,
  output logic       iso_hold,
  output logic       trl_rst_n,
  output logic       trl_clk_en,
  output logic       stop_fetch,
  output logic       trl_ready,
  output logic       power_lost,
  output logic       axi_down,
  output logic [2:0] state
);

  localparam logic [2:0] OFF      = 3'd0;
  localparam logic [2:0] UP_RESET = 3'd1;
  localparam logic [2:0] ON       = 3'd2;
  localparam logic [2:0] DRAIN    = 3'd3;

  localparam int RESET_CYCLES = 20;

  // The acknowledge falls only when the AXI clamps, which close on clk_fabric behind
  // axi_down, are seen closed, and no earlier than CLOSE_MIN_CYCLES after axi_down rose.
  // The chip may take the supply away once the acknowledge is low. The wait covers
  // axi_down's way into clk_fabric and the closed level's way back, so a closed level
  // from before the clamps last opened is not taken.
  localparam int CLOSE_MIN_CYCLES = 8;

  // port_idle is ignored for the first DRAIN_MIN_CYCLES of a drain. It lags the last
  // request by its own synchronizer, so a read issued in the last ON cycle could otherwise
  // be missed. The tile port must lower port_idle within six cycles of that request.
  localparam int DRAIN_MIN_CYCLES = 9;

  // INPUT SYNCHRONIZERS
  logic request;
  logic good;
  logic port_idle_sync;
  logic owed_idle_sync;
  logic idle;

  svc_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pwr_trl_req),
    .q     (request)
  );

  svc_sync u_good_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pwr_trl_good),
    .q     (good)
  );

  svc_sync #(
    .RESET_VALUE (1'b1)
  ) u_idle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_idle),
    .q     (port_idle_sync)
  );

  svc_sync #(
    .RESET_VALUE (1'b1)
  ) u_owed_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (owed_idle),
    .q     (owed_idle_sync)
  );

  assign idle = port_idle_sync & owed_idle_sync;

  logic closed_sync;

  svc_sync #(
    .RESET_VALUE (1'b1)
  ) u_closed_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (axi_closed),
    .q     (closed_sync)
  );

  // STATE MACHINE
  logic [2:0] state_q;
  logic [2:0] state_next;
  logic [4:0] count_q;
  logic       count_done;
  logic       lost;
  logic       axi_down_q;
  logic [3:0] close_count_q;
  logic       closed;

  assign count_done = (state_q == UP_RESET) ? (count_q == 5'(RESET_CYCLES - 1))
                                            : (count_q >= 5'(DRAIN_MIN_CYCLES - 1));
  assign lost       = (state_q != OFF) && !good;

  // The trailer reset is held past its 20 cycles while beats from before a loss or a core
  // reset are still owed, so the acknowledge, and with it the AXI clamps, wait for them.
  always_comb begin
    state_next = state_q;
    if (lost) begin
      state_next = OFF;
    end else begin
      case (state_q)
        OFF:      state_next = (request && good) ? UP_RESET : OFF;
        UP_RESET: state_next = !request ? OFF : ((count_done && owed_idle_sync) ? ON : UP_RESET);
        ON:       state_next = request ? ON : DRAIN;
        DRAIN:    state_next = closed ? OFF : DRAIN;
        default:  state_next = OFF;
      endcase
    end
  end

  assign closed = axi_down_q && closed_sync && (close_count_q == 4'(CLOSE_MIN_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_count_q <= 4'd0;
    end else if (!axi_down_q || state_q != DRAIN) begin
      close_count_q <= 4'd0;
    end else if (close_count_q != 4'(CLOSE_MIN_CYCLES - 1)) begin
      close_count_q <= close_count_q + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= OFF;
      count_q <= 5'd0;
    end else begin
      state_q <= state_next;
      if (state_next != state_q) begin
        count_q <= 5'd0;
      end else if (!count_done) begin
        count_q <= count_q + 5'd1;
      end
    end
  end

  // OUTPUT REGISTERS
  logic iso_hold_q;
  logic trl_rst_n_q;
  logic trl_clk_en_q;
  logic ack_q;
  logic stop_fetch_q;
  logic ready_q;
  logic power_lost_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iso_hold_q   <= 1'b1;
      trl_rst_n_q  <= 1'b0;
      trl_clk_en_q <= 1'b0;
      ack_q        <= 1'b0;
      stop_fetch_q <= 1'b1;
      ready_q      <= 1'b0;
      power_lost_q <= 1'b0;
      axi_down_q   <= 1'b0;
    end else begin
      iso_hold_q   <= (state_next != ON) && (state_next != DRAIN);
      trl_rst_n_q  <= (state_next == ON) || (state_next == DRAIN);
      trl_clk_en_q <= (state_next != OFF);
      ack_q        <= (state_next == ON) || (state_next == DRAIN);
      stop_fetch_q <= (state_next != ON);
      ready_q      <= (state_next == ON) || (state_next == DRAIN);
      // One pulse for each loss, so that every loss sets the sticky status bit again.
      power_lost_q <= lost && request;
      // axi_down resets low, so a core reset alone never closes the AXI clamps.
      if (lost || (state_q == DRAIN && count_done && idle)) begin
        axi_down_q <= 1'b1;
      end else if (state_next == ON) begin
        axi_down_q <= 1'b0;
      end
    end
  end

  assign iso_hold    = iso_hold_q;
  assign trl_rst_n   = trl_rst_n_q;
  assign trl_clk_en  = trl_clk_en_q;
  assign pwr_trl_ack = ack_q;
  assign stop_fetch  = stop_fetch_q;
  assign trl_ready   = ready_q;
  assign power_lost  = power_lost_q;
  assign axi_down    = axi_down_q;
  assign state       = state_q;

endmodule
