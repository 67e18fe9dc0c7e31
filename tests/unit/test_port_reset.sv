// Top-level test of the tile port across a core reset with an address or beats in flight.
module test_port_reset;

  timeunit 1ns;
  timeprecision 1ps;

  `include "port_harness.svh"

  // PIN CHECK
  // While power is good the AXI clamps stay open, the fabric side stays out of reset,
  // and an address once shown is held until it is taken.
  int clamp_closed = 0;
  int fabric_resets = 0;
  int withdrawn = 0;
  logic        arvalid_seen = 1'b0;
  logic [31:0] araddr_seen;

  // From the first power up on, power stays good and fabric_rst_n high.
  logic watch = 1'b0;

  always @(negedge clk_fabric) begin
    if (watch && dut.clamp_axi) clamp_closed++;
    if (watch && !dut.u_trl.fabric_rst_n) fabric_resets++;
    if (arvalid_seen && (!axi_arvalid || axi_araddr != araddr_seen)) begin
      $display("ERROR address %h withdrawn before axi_arready at %t", araddr_seen, $realtime);
      withdrawn++;
    end
    arvalid_seen = axi_arvalid && !axi_arready;
    araddr_seen  = axi_araddr;
  end

  task automatic core_reset(input int cycles);
    @(posedge clk_core);
    #1;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #1;
    core_rst_n = 1'b1;
  endtask

  task automatic drained(input int limit, input string what);
    int cycles = 0;
    while (owed != 0 && cycles < limit) begin
      @(posedge clk_fabric);
      cycles++;
    end
    if (owed != 0) begin
      $display("ERROR %s: %0d beats still owed after %0d cycles", what, owed, limit);
      errors++;
    end
    #1;
  endtask

  initial begin
    int start_fills;
    int start_bursts;

    // POWER UP
    power_up();
    watch = 1'b1;

    // RESET DURING AN ADDRESS HANDSHAKE
    // axi_arready is low when core_rst_n falls, and rises during the reset.
    $display("core reset with an address waiting for axi_arready");
    accept  = 1'b0;
    deliver = 1'b1;
    request(26'h10_0000, 8'h01);
    while (!axi_arvalid) @(negedge clk_fabric);
    wait_fabric(10);
    fork
      core_reset(40);
      begin
        wait_fabric(20);
        accept = 1'b1;
      end
    join
    epoch = 8'd2;
    expect_addr.delete();
    expect_slot.delete();
    if (bursts != 1) begin
      $display("ERROR %0d address handshakes at the pins, expected 1", bursts);
      errors++;
    end
    drained(500, "beats of the address taken during the reset");
    wait_ack(1'b1, 300, "power up after the first reset");
    wait_port_ready(2000, "after the first reset");
    start_fills = fills;
    for (int i = 0; i < 2; i++) begin
      request(26'h20_0000 + 26'(i), 8'(8'h20 + i));
    end
    settle(start_fills + 16, 4000, "tiles after the first reset");

    // RESET WITH BEATS HELD BY THE PORT
    // The read FIFO is not emptied, so the port lowers axi_rready with beats owed.
    $display("core reset with axi_rready low and beats owed");
    fill_ready = 1'b0;
    for (int i = 0; i < 4; i++) begin
      request(26'h30_0000 + 26'(i), 8'(8'h30 + i));
    end
    begin
      int cycles = 0;
      while (!(axi_rvalid && !axi_rready && owed > 0) && cycles < 2000) begin
        @(posedge clk_fabric);
        cycles++;
      end
      if (axi_rready) begin
        $display("ERROR the port never held axi_rready low");
        errors++;
      end
      $display("  axi_rready low with %0d beats owed", owed);
    end
    wait_fabric(10);
    core_reset(40);
    epoch = 8'd3;
    expect_addr.delete();
    expect_slot.delete();
    fill_ready = 1'b1;
    drained(1000, "beats held by the port");
    wait_ack(1'b1, 300, "power up after the second reset");
    wait_port_ready(2000, "after the second reset");
    start_fills = fills;
    for (int i = 0; i < 2; i++) begin
      request(26'h40_0000 + 26'(i), 8'(8'h40 + i));
    end
    settle(start_fills + 16, 4000, "tiles after the second reset");

    // RESET WITH BEATS OWED BY A SLOW SLAVE
    // The request stays high, and the acknowledge waits for the last owed beat.
    $display("core reset with 2 bursts owed to a slow slave");
    deliver = 1'b0;
    for (int i = 0; i < 2; i++) begin
      request(26'h50_0000 + 26'(i), 8'(8'h50 + i));
    end
    while (owed < 16) @(negedge clk_fabric);
    wait_fabric(10);
    core_reset(16);
    epoch = 8'd4;
    expect_addr.delete();
    expect_slot.delete();
    repeat (1000) @(posedge clk_core);
    if (pwr_trl_ack) begin
      $display("ERROR pwr_trl_ack high with %0d beats owed, 1000 cycles after the core reset", owed);
      errors++;
    end
    deliver = 1'b1;
    ack_after_beats("power up after the slow slave's beats");
    wait_port_ready(2000, "after the third reset");
    start_fills = fills;
    request(26'h60_0000, 8'h60);
    settle(start_fills + 8, 4000, "tile after the third reset");

    // RESET AROUND A POP
    // The core reset falls at 24 points from 0 to 6 clk_core cycles after a request is
    // written, around the cycle in which the fabric side pops it.
    $display("core reset at 24 points around a pop");
    start_bursts = bursts;
    for (int i = 0; i < 24; i++) begin
      request(26'h70_0000 + 26'(i), 8'(8'h70 + i));
      repeat (i / 4) @(posedge clk_core);
      #(0.4 + 1.6 * (i % 4));
      core_rst_n = 1'b0;
      repeat (16) @(posedge clk_core);
      #1;
      core_rst_n = 1'b1;
      epoch = epoch + 8'd1;
      expect_addr.delete();
      expect_slot.delete();
      drained(500, "beats of a request popped around a core reset");
      wait_ack(1'b1, 300, "power up after a reset around a pop");
      wait_port_ready(2000, "after a reset around a pop");
    end
    $display("  %0d of 24 requests reached the pins", bursts - start_bursts);
    if (bursts == start_bursts || bursts - start_bursts == 24) begin
      $display("ERROR the resets never fell between a request and its pop");
      errors++;
    end
    start_fills = fills;
    request(26'h7f_0000, 8'h7f);
    settle(start_fills + 8, 4000, "tile after the resets around a pop");

    if (stale_beats != 0) begin
      $display("ERROR %0d beats from before a core reset reached the trailer as data", stale_beats);
      errors++;
    end
    if (clamp_closed != 0) begin
      $display("ERROR the AXI clamps closed for %0d cycles with power good", clamp_closed);
      errors++;
    end
    if (fabric_resets != 0) begin
      $display("ERROR the fabric side was reset for %0d cycles after a core reset", fabric_resets);
      errors++;
    end
    errors += withdrawn + slave_errors + early_acks + unrequested;
    if (errors == 0) begin
      $display("PASS test_port_reset");
    end else begin
      $display("FAIL test_port_reset: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL test_port_reset: timeout");
    $finish;
  end

endmodule
