// Unit test of the tile port: traffic, error beats and each reset alone against 8 outstanding bursts.
module test_remap_port;

  timeunit 1ns;
  timeprecision 1ps;

  `include "remap_port_harness.svh"

  // TEST INPUTS OF THE PORT
  initial begin
    req_valid  = 1'b0;
    req_addr   = '0;
    req_slot   = '0;
    fill_ready = 1'b0;
  end

  function automatic logic [63:0] beat_data(input logic [31:0] addr, input int beat);
    return {addr ^ 32'h9E37_79B9, 29'h0, 3'(beat)};
  endfunction

  // AXI SLAVE MODEL
  // It is reset with fabric_rst_n like the fabric's slaves, and answers SLVERR on one chosen beat.
  int          latency_min = 1;
  int          latency_max = 64;
  int          arready_percent = 70;
  int          error_burst = -1;
  int          error_beat = 0;
  int          bursts_accepted = 0;
  int          beats_taken = 0;
  logic [31:0] burst_addr [$];
  longint      burst_due [$];
  bit          burst_error [$];
  int          burst_error_beat [$];
  int          slave_beat = 0;
  longint      fabric_cycle = 0;
  bit          error_of_addr [logic [31:0]];
  int          error_beat_of_addr [logic [31:0]];

  always @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      burst_addr.delete();
      burst_due.delete();
      burst_error.delete();
      burst_error_beat.delete();
      slave_beat = 0;
      axi_rvalid <= 1'b0;
      axi_rlast  <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      fabric_cycle++;
      if (axi_arvalid && axi_arready) begin
        if (axi_arlen != 8'd7 || axi_araddr[5:0] != 6'd0) begin
          $display("ERROR bad address beat %h len %0d", axi_araddr, axi_arlen);
          errors++;
        end
        burst_addr.push_back(axi_araddr);
        burst_due.push_back(fabric_cycle + $urandom_range(latency_min, latency_max));
        burst_error.push_back(bursts_accepted == error_burst);
        burst_error_beat.push_back(error_beat);
        error_of_addr[axi_araddr] = (bursts_accepted == error_burst);
        error_beat_of_addr[axi_araddr] = error_beat;
        bursts_accepted++;
        if (burst_addr.size() > 8) begin
          $display("ERROR %0d bursts outstanding", burst_addr.size());
          errors++;
        end
      end
      if (axi_rvalid && axi_rready) begin
        beats_taken++;
        slave_beat++;
        if (slave_beat == 8) begin
          slave_beat = 0;
          void'(burst_addr.pop_front());
          void'(burst_due.pop_front());
          void'(burst_error.pop_front());
          void'(burst_error_beat.pop_front());
        end
      end
      if (burst_addr.size() != 0 && fabric_cycle >= burst_due[0]) begin
        axi_rvalid <= 1'b1;
        axi_rdata  <= beat_data(burst_addr[0], slave_beat);
        axi_rresp  <= (burst_error[0] && burst_error_beat[0] == slave_beat) ? 2'b10 : 2'b00;
        axi_rlast  <= (slave_beat == 7);
      end else begin
        axi_rvalid <= 1'b0;
        axi_rlast  <= 1'b0;
        axi_rdata  <= 'x;
      end
      axi_arready <= ($urandom_range(0, 99) < arready_percent);
    end
  end

  // FILL CHECKER
  // Every request accepted while the port runs must come back whole and in order; a flush forgets them.
  logic [31:0] expect_addr [$];
  logic [7:0]  expect_slot [$];
  int          fills_checked = 0;
  int          tiles_done = 0;
  int          error_pulses = 0;
  int          error_fills = 0;
  int          fill_ready_percent = 80;

  always @(posedge clk) begin
    if (!rst_n || !port_ready) begin
      expect_addr.delete();
      expect_slot.delete();
    end else begin
      if (req_valid && req_ready) begin
        expect_addr.push_back({req_addr, 6'd0});
        expect_slot.push_back(req_slot);
      end
      if (fill_valid && fill_ready) begin
        if (expect_addr.size() == 0) begin
          $display("ERROR fill with no request outstanding at %t", $realtime);
          errors++;
        end else begin
          logic expect_error;
          expect_error = error_of_addr[expect_addr[0]] && error_beat_of_addr[expect_addr[0]] == int'(fill_word);
          if (fill_slot != expect_slot[0] || fill_data != beat_data(expect_addr[0], int'(fill_word))
              || fill_last != (fill_word == 3'd7) || fill_error != expect_error) begin
            $display("ERROR fill slot %0d word %0d data %h error %b, expected slot %0d data %h error %b at %t",
                     fill_slot, fill_word, fill_data, fill_error, expect_slot[0],
                     beat_data(expect_addr[0], int'(fill_word)), expect_error, $realtime);
            errors++;
          end
          if (fill_error) begin
            error_fills++;
          end
          fills_checked++;
          if (fill_last) begin
            void'(expect_addr.pop_front());
            void'(expect_slot.pop_front());
            tiles_done++;
          end
        end
      end
      if (axi_error) begin
        error_pulses++;
      end
    end
    fill_ready <= ($urandom_range(0, 99) < fill_ready_percent);
  end

  // WORD ORDER CHECK
  int word_expected = 0;

  always @(posedge clk) begin
    if (!rst_n || !port_ready) begin
      word_expected = 0;
    end else if (fill_valid && fill_ready) begin
      if (int'(fill_word) != word_expected) begin
        $display("ERROR word %0d, expected %0d", fill_word, word_expected);
        errors++;
      end
      word_expected = (word_expected + 1) % 8;
    end
  end

  // REQUEST DRIVER
  int next_tile = 1;
  int positions [9] = '{0, 1, 7, 8, 13, 31, 40, 56, 63};

  task automatic issue(input int count);
    for (int i = 0; i < count; i++) begin
      req_valid <= 1'b1;
      req_addr  <= 26'(next_tile * 3 + 26'h10_0000);
      req_slot  <= 8'(next_tile);
      next_tile++;
      @(posedge clk);
      while (!req_ready) begin
        @(posedge clk);
      end
    end
    req_valid <= 1'b0;
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (!(port_idle && expect_addr.size() == 0 && !fill_valid) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 20000) begin
      $display("ERROR port never went idle, %0d tiles outstanding", expect_addr.size());
      errors++;
    end
  endtask

  task automatic wait_ready();
    int guard;
    guard = 0;
    while (!port_ready && guard < 1000) begin
      @(posedge clk);
      guard++;
    end
    if (!port_ready) begin
      $display("ERROR port did not restart after the flush");
      errors++;
    end
  endtask

  // Starts a group of bursts, waits for a number of beats and pulses one reset.
  task automatic reset_at_beat(input bit fabric_side, input int position);
    int start_beats;
    int owed_bursts;
    fill_ready_percent = 100;
    latency_min = 48;
    latency_max = 64;
    start_beats = beats_taken;
    fork
      issue(12);
    join_none
    while (beats_taken - start_beats < position) begin
      @(posedge clk_fabric);
    end
    owed_bursts = burst_addr.size();
    disable fork;
    req_valid <= 1'b0;
    if (fabric_side) begin
      @(negedge clk_fabric);
      fabric_rst_n = 1'b0;
      repeat (16) @(posedge clk_fabric);
      @(negedge clk_fabric);
      fabric_rst_n = 1'b1;
      @(negedge clk);
    end else begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (16) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end
    // REQUEST IN THE FIRST CYCLE AFTER RELEASE
    issue(1);
    wait_idle();
    if (fabric_side == 0 && burst_addr.size() != 0) begin
      $display("ERROR slave still owes %0d bursts", burst_addr.size());
      errors++;
    end
    latency_min = 1;
    $display("reset %s at beat %0d with %0d bursts owed, %0d tiles done",
             fabric_side ? "fabric" : "core", position, owed_bursts, tiles_done);
  endtask

  initial begin
    int tiles_before;

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait_ready();

    // TRAFFIC
    issue(200);
    wait_idle();
    if (tiles_done != 200) begin
      $display("ERROR %0d of 200 tiles came back", tiles_done);
      errors++;
    end

    // ERROR BEATS
    tiles_before = tiles_done;
    error_burst = bursts_accepted + 3;
    error_beat = 5;
    issue(6);
    wait_idle();
    if (error_fills != 1 || error_pulses != 1) begin
      $display("ERROR %0d error fills and %0d axi_error pulses, expected 1 and 1", error_fills, error_pulses);
      errors++;
    end
    error_burst = -1;

    // EACH RESET ALONE
    for (int side = 0; side < 2; side++) begin
      foreach (positions[i]) begin
        reset_at_beat(side[0], positions[i]);
      end
    end

    // TRAFFIC AFTER THE FLUSHES
    tiles_before = tiles_done;
    fill_ready_percent = 60;
    issue(100);
    wait_idle();
    if (tiles_done - tiles_before != 100) begin
      $display("ERROR %0d of 100 tiles came back after the flushes", tiles_done - tiles_before);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS test_remap_port: %0d beats checked", fills_checked);
    end else begin
      $display("FAIL test_remap_port: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL test_remap_port: timeout");
    $finish;
  end

endmodule
