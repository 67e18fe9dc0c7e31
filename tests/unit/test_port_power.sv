// Top-level test of the tile port across a short loss of trailer power with bursts still owed.
module test_port_power;

  timeunit 1ns;
  timeprecision 1ps;

  `include "port_harness.svh"

  // PIN CHECK
  // While beats from before the loss are owed, no new address may leave the pins.
  int early_addresses = 0;

  always @(negedge clk_fabric) begin
    if (axi_arvalid && axi_arready && epoch != 8'd1 && u_slave.queue_epoch.size() != 0
        && u_slave.queue_epoch[0] == 8'd1) begin
      if (early_addresses == 0) begin
        $display("ERROR address %h issued at %t with %0d beats of epoch 1 still owed", axi_araddr, $realtime, owed);
      end
      early_addresses++;
    end
  end

  task automatic power_loss(input int cycles);
    pwr_trl_good = 1'b0;
    wait_fabric(cycles);
    pwr_trl_good = 1'b1;
  endtask

  initial begin
    int start_fills;
    int start_bursts;

    // POWER UP
    power_up();

    // LOSS WITH EIGHT BURSTS OWED
    // The slave holds every beat, then delivers them all while power returns.
    $display("power loss with 8 bursts owed, quick return");
    for (int i = 0; i < 8; i++) begin
      request(26'h10_0000 + 26'(i), 8'(i));
    end
    while (bursts < 8) @(negedge clk_fabric);
    wait_fabric(4);
    epoch = 8'd2;
    expect_addr.delete();
    expect_slot.delete();
    power_loss(40);
    deliver = 1'b1;
    wait_ack(1'b1, 300, "power up after the loss");

    // NEW TILES
    // The port must take new requests and return their own beats, never the owed ones.
    wait_port_ready(2000, "after the loss");
    start_fills = fills;
    for (int i = 0; i < 4; i++) begin
      request(26'h20_0000 + 26'(i), 8'(8'h20 + i));
    end
    settle(start_fills + 32, 4000, "new tiles after the loss");
    $display("  stale beats taken %0d, early addresses %0d, fills %0d", stale_beats, early_addresses, fills - start_fills);

    // SLOW SLAVE AFTER A SHORT LOSS
    // Two bursts owed, their first beat long after power-good returns. The acknowledge must
    // wait for the last of them.
    $display("power loss of 20 cycles with 2 bursts owed to a slow slave");
    deliver = 1'b0;
    start_bursts = bursts;
    for (int i = 0; i < 2; i++) begin
      request(26'h28_0000 + 26'(i), 8'(8'h28 + i));
    end
    while (bursts < start_bursts + 2) @(negedge clk_fabric);
    wait_fabric(4);
    epoch = 8'd3;
    expect_addr.delete();
    expect_slot.delete();
    @(negedge clk_core);
    pwr_trl_good = 1'b0;
    repeat (20) @(negedge clk_core);
    pwr_trl_good = 1'b1;
    repeat (1000) @(posedge clk_core);
    if (pwr_trl_ack) begin
      $display("ERROR pwr_trl_ack high with %0d beats owed, 1000 cycles after power-good returned", owed);
      errors++;
    end
    deliver = 1'b1;
    ack_after_beats("power up after the slow slave's beats");

    // POWER DOWN STRAIGHT AFTER A QUICK RETURN
    // A power-down asked for while beats from before the loss are owed finishes with none owed.
    $display("power loss with 8 bursts owed, quick return, then power down");
    wait_port_ready(2000, "after the slow slave");
    deliver = 1'b0;
    for (int i = 0; i < 8; i++) begin
      request(26'h30_0000 + 26'(i), 8'(8'h30 + i));
    end
    while (bursts < 8 + 4 + 2 + 8) @(negedge clk_fabric);
    wait_fabric(4);
    epoch = 8'd4;
    expect_addr.delete();
    expect_slot.delete();
    power_loss(40);
    repeat (300) @(posedge clk_core);
    if (pwr_trl_ack) begin
      $display("ERROR pwr_trl_ack high before the power down with %0d beats owed", owed);
      errors++;
    end
    @(negedge clk_core);
    pwr_trl_req = 1'b0;
    repeat (100) @(posedge clk_core);
    deliver = 1'b1;
    wait_ack(1'b0, 2000, "power down after the owed beats");
    repeat (200) @(posedge clk_fabric);
    if (owed != 0) begin
      $display("ERROR %0d beats still owed after the power down", owed);
      errors++;
    end

    // POWER UP AGAIN
    pwr_trl_req = 1'b1;
    wait_ack(1'b1, 300, "power up after the power down");
    wait_port_ready(2000, "after the power down");
    start_fills = fills;
    request(26'h40_0000, 8'h40);
    settle(start_fills + 8, 4000, "tile after the power down");

    if (stale_beats != 0) begin
      $display("ERROR %0d beats owed from before a power loss reached the trailer as data", stale_beats);
      errors++;
    end
    if (early_addresses != 0) begin
      $display("ERROR %0d addresses issued while beats from before the loss were owed", early_addresses);
      errors++;
    end
    errors += slave_errors + early_acks + unrequested;
    if (errors == 0) begin
      $display("PASS test_port_power");
    end else begin
      $display("FAIL test_port_power: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL test_port_power: timeout");
    $finish;
  end

endmodule
