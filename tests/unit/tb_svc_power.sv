// Unit test of the trailer power sequencer: power up, power down with and without owed beats, loss of power-good.
module tb_svc_power;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pwr_trl_req = 1'b0;
  logic pwr_trl_good = 1'b0;
  logic port_idle = 1'b1;
  logic owed_idle = 1'b1;

  always #5 clk = ~clk;

  // AXI CLAMPS
  // A stand-in for the always-on AXI guard on clk_fabric: the clamps close three
  // cycles after axi_down rises and open three cycles after the acknowledge.
  logic       axi_closed = 1'b1;
  logic [2:0] down_pipe = 3'b000;
  logic [2:0] on_pipe = 3'b000;
  bit         guard_stuck = 1'b0;

  always @(posedge clk) begin
    down_pipe <= {down_pipe[1:0], axi_down};
    on_pipe <= {on_pipe[1:0], pwr_trl_ack};
    if (down_pipe[2] && !guard_stuck) begin
      axi_closed <= 1'b1;
    end else if (on_pipe[2] && !down_pipe[2]) begin
      axi_closed <= 1'b0;
    end
  end

  // DUT
  logic       pwr_trl_ack;
  logic       iso_hold;
  logic       trl_rst_n;
  logic       trl_clk_en;
  logic       stop_fetch;
  logic       trl_ready;
  logic       power_lost;
  logic       axi_down;
  logic [2:0] state;

  svc_power u_power (
    .clk          (clk),
    .rst_n        (rst_n),
    .pwr_trl_req  (pwr_trl_req),
    .pwr_trl_good (pwr_trl_good),
    .port_idle    (port_idle),
    .owed_idle    (owed_idle),
    .axi_closed   (axi_closed),
    .pwr_trl_ack  (pwr_trl_ack),
    .iso_hold     (iso_hold),
    .trl_rst_n    (trl_rst_n),
    .trl_clk_en   (trl_clk_en),
    .stop_fetch   (stop_fetch),
    .trl_ready    (trl_ready),
    .power_lost   (power_lost),
    .axi_down     (axi_down),
    .state        (state)
  );

  localparam logic [2:0] OFF      = 3'd0;
  localparam logic [2:0] UP_RESET = 3'd1;
  localparam logic [2:0] ON       = 3'd2;
  localparam logic [2:0] DRAIN    = 3'd3;

  int errors = 0;

  // OUTPUTS FOR EACH STATE
  // Outputs are registered from the next state, so they change on the same edge as the state.
  always @(negedge clk) begin
    logic [6:0] got;
    logic [6:0] want;
    got = {iso_hold, trl_rst_n, trl_clk_en, pwr_trl_ack, stop_fetch, trl_ready, 1'b0};
    case (state)
      OFF:      want = 7'b1_0_0_0_1_0_0;
      UP_RESET: want = 7'b1_0_1_0_1_0_0;
      ON:       want = 7'b0_1_1_1_0_1_0;
      DRAIN:    want = 7'b0_1_1_1_1_1_0;
      default:  want = 7'bx;
    endcase
    if (rst_n && got !== want) begin
      $display("ERROR state %0d: iso rst clk_en ack stop ready = %b, wanted %b", state, got[6:1], want[6:1]);
      errors++;
    end
  end

  // POWER_LOST PULSES
  // Counted as the status register takes them, on each rising edge.
  int   lost_pulses = 0;
  logic lost_seen = 1'b0;

  always @(negedge clk) begin
    if (power_lost && !lost_seen) begin
      lost_pulses++;
    end
    lost_seen = power_lost;
  end

  task automatic check(input int got, input int want, input string name);
    if (got != want) begin
      $display("ERROR %s: got %0d, wanted %0d", name, got, want);
      errors++;
    end else begin
      $display("%s: %0d", name, got);
    end
  endtask

  task automatic wait_state(input logic [2:0] target, input int limit, output int cycles);
    cycles = 0;
    while (state != target && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  task automatic power_up();
    int cycles;
    int reset_cycles;
    @(negedge clk);
    pwr_trl_good = 1'b1;
    pwr_trl_req = 1'b1;
    wait_state(UP_RESET, 10, cycles);
    check(int'(state), int'(UP_RESET), "state after request and good");
    reset_cycles = 0;
    while (state == UP_RESET && reset_cycles < 100) begin
      if (trl_rst_n || !trl_clk_en) begin
        $display("ERROR trailer reset released or clock stopped during UP_RESET");
        errors++;
      end
      @(negedge clk);
      reset_cycles++;
    end
    check(reset_cycles, 20, "cycles of trailer reset with the clock running");
    check(int'(state), int'(ON), "state after the trailer reset");
  endtask

  initial begin
    int cycles;

    repeat (3) @(negedge clk);
    check(int'({iso_hold, trl_rst_n, trl_clk_en, pwr_trl_ack, stop_fetch, trl_ready, power_lost}),
          int'(7'b1_0_0_0_1_0_0), "outputs in reset");
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Power-good alone does not power up
    pwr_trl_good = 1'b1;
    repeat (10) @(negedge clk);
    check(int'(state), int'(OFF), "state with good but no request");

    // Power up
    power_up();

    // Power down with nothing owed
    pwr_trl_req = 1'b0;
    wait_state(DRAIN, 10, cycles);
    check(int'(state), int'(DRAIN), "state after request falls");
    wait_state(OFF, 100, cycles);
    check(int'(state), int'(OFF), "state after an idle drain");
    check(cycles, 17, "drain cycles with the port idle (9 of drain, 8 of closing)");
    check(int'(power_lost), 0, "power_lost after a requested power-down");

    // Power down with beats owed on the port
    power_up();
    port_idle = 1'b0;
    repeat (5) @(negedge clk);
    pwr_trl_req = 1'b0;
    wait_state(DRAIN, 10, cycles);
    repeat (50) @(negedge clk);
    check(int'(state), int'(DRAIN), "state while beats are owed");
    port_idle = 1'b1;
    wait_state(OFF, 20, cycles);
    check(int'(state), int'(OFF), "state after the last beat");
    check(cycles, 11, "cycles from port idle to OFF");
    pwr_trl_good = 1'b0;
    repeat (5) @(negedge clk);
    check(int'(power_lost), 0, "power_lost when good falls after power-down");

    check(int'(axi_down), 1, "axi_down after a requested power-down");

    // Power down with beats owed at the AXI pins, the port itself idle
    pwr_trl_good = 1'b1;
    power_up();
    check(int'(axi_down), 0, "axi_down in ON");
    owed_idle = 1'b0;
    repeat (5) @(negedge clk);
    pwr_trl_req = 1'b0;
    wait_state(DRAIN, 10, cycles);
    repeat (50) @(negedge clk);
    check(int'(state), int'(DRAIN), "state while beats are owed at the pins");
    check(int'(axi_down), 0, "axi_down while draining");
    owed_idle = 1'b1;
    wait_state(OFF, 20, cycles);
    check(int'(state), int'(OFF), "state after the last beat at the pins");
    check(cycles, 11, "cycles from pins idle to OFF");
    check(int'(axi_down), 1, "axi_down after the drain");

    // The acknowledge stays high until the AXI clamps are seen closed
    power_up();
    guard_stuck = 1'b1;
    pwr_trl_req = 1'b0;
    wait_state(DRAIN, 10, cycles);
    repeat (60) @(negedge clk);
    check(int'(state), int'(DRAIN), "state while the AXI clamps stay open");
    check(int'(pwr_trl_ack), 1, "acknowledge while the AXI clamps stay open");
    guard_stuck = 1'b0;
    wait_state(OFF, 20, cycles);
    check(int'(state), int'(OFF), "state once the AXI clamps close");
    check(cycles, 4, "cycles from the clamps closing to OFF");

    // A core reset clears axi_down and does not set it
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check(int'(axi_down), 0, "axi_down in core reset");
    rst_n = 1'b1;
    power_up();
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    wait_state(ON, 100, cycles);
    check(int'(state), int'(ON), "state after a core reset with request and good");
    check(int'(axi_down), 0, "axi_down after a core reset in ON");

    // Unexpected loss of power-good in ON
    pwr_trl_good = 1'b0;
    wait_state(OFF, 10, cycles);
    check(int'(state), int'(OFF), "state after loss in ON");
    check(cycles, 3, "cycles from loss to OFF");
    check(int'(power_lost), 1, "power_lost after loss in ON");
    check(int'(axi_down), 1, "axi_down after loss in ON");

    // Every loss with the request high raises power_lost again, without a core reset
    @(negedge clk);
    check(lost_pulses, 1, "power_lost pulses after the first loss");
    pwr_trl_good = 1'b1;
    power_up();
    check(int'(power_lost), 0, "power_lost after the next power up");
    pwr_trl_good = 1'b0;
    wait_state(OFF, 10, cycles);
    check(int'(power_lost), 1, "power_lost after a second loss in ON");
    @(negedge clk);
    check(lost_pulses, 2, "power_lost pulses after the second loss");
    pwr_trl_good = 1'b1;
    power_up();
    pwr_trl_req = 1'b0;
    wait_state(OFF, 100, cycles);
    check(lost_pulses, 2, "power_lost pulses after a requested power-down");
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    check(int'(power_lost), 0, "power_lost after core reset");

    // Unexpected loss during the trailer reset
    repeat (3) @(negedge clk);
    pwr_trl_good = 1'b1;
    pwr_trl_req = 1'b1;
    wait_state(UP_RESET, 10, cycles);
    repeat (5) @(negedge clk);
    pwr_trl_good = 1'b0;
    wait_state(OFF, 10, cycles);
    check(int'(state), int'(OFF), "state after loss in UP_RESET");
    check(int'(power_lost), 1, "power_lost after loss in UP_RESET");

    // Loss of power-good while draining after a requested power-down
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    power_up();
    port_idle = 1'b0;
    pwr_trl_req = 1'b0;
    wait_state(DRAIN, 10, cycles);
    repeat (5) @(negedge clk);
    pwr_trl_good = 1'b0;
    wait_state(OFF, 10, cycles);
    check(int'(state), int'(OFF), "state after loss in DRAIN");
    check(int'(power_lost), 0, "power_lost after loss in DRAIN with no request");
    port_idle = 1'b1;

    // Beats owed from before the loss hold the trailer reset and the acknowledge
    owed_idle = 1'b0;
    pwr_trl_good = 1'b1;
    pwr_trl_req = 1'b1;
    wait_state(UP_RESET, 10, cycles);
    repeat (100) @(negedge clk);
    check(int'(state), int'(UP_RESET), "state while beats are owed after a loss");
    owed_idle = 1'b1;
    wait_state(ON, 30, cycles);
    check(int'(state), int'(ON), "state after the last owed beat");
    check(cycles, 3, "cycles from the last owed beat to ON");

    // The same after a core reset with the request high
    owed_idle = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (100) @(negedge clk);
    check(int'(state), int'(UP_RESET), "state while beats are owed after a core reset");
    owed_idle = 1'b1;
    wait_state(ON, 30, cycles);
    check(int'(state), int'(ON), "state after the last owed beat of a core reset");
    check(cycles, 3, "cycles from the last owed beat of a core reset to ON");

    if (errors == 0) begin
      $display("PASS tb_svc_power");
    end else begin
      $fatal(1, "FAIL tb_svc_power: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL tb_svc_power: timeout");
  end

endmodule
