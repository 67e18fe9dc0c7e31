module test_aon_delay;

  localparam int FRAME_WIDTH = 320;

  `include "aon_delay_harness.svh"

  task automatic packet(input int beats);
    beat_t beat;
    for (int i = 0; i < beats; i++) begin
      beat.valid       = 1'b1;
      beat.config_beat = 1'b1;
      beat.sof         = 1'b0;
      beat.last        = (i == beats - 1);
      beat.data        = {8'h7f, 24'($urandom)};
      stimulus.push_back(beat);
    end
  endtask

  // SCENARIOS
  task automatic scenario_config_between_rows();
    for (int frame = 0; frame < 2; frame++) begin
      for (int r = 0; r < 16; r++) begin
        row(FRAME_WIDTH, r == 0, 1'b1);
        packet(r);
      end
    end
    flush();
  endtask

  task automatic scenario_long_odd_rows();
    for (int r = 0; r < 12; r++) begin
      row(511, r == 0, 1'b1);
    end
    flush();
  endtask

  task automatic scenario_words_in_flight();
    // Odd rows of 67 beats are the shortest that the queue keeps at full rate, and they fill
    // the banks the most
    for (int r = 0; r < 80; r++) begin
      row(67, r == 0, 1'b1);
    end
    flush();
    for (int r = 0; r < 40; r++) begin
      row((r % 2) ? 63 : 65, r == 0, 1'b1);
    end
    flush();
  endtask

  task automatic scenario_short_rows();
    for (int r = 0; r < 100; r++) begin
      row(1, r == 0, 1'b1);
    end
    idle(3000);
    for (int r = 0; r < 100; r++) begin
      row(3, r == 0, 1'b1);
    end
    idle(3000);
    for (int r = 0; r < 40; r++) begin
      row(1, r == 0, 1'b1);
      idle(1);
      row(3, 1'b0, 1'b1);
      idle(60);
    end
    flush();
  endtask

  task automatic scenario_gap_in_row();
    row(150, 1'b1, 1'b0);
    idle(2100);
    row(150, 1'b0, 1'b1);
    row(FRAME_WIDTH, 1'b0, 1'b1);
    row(512, 1'b0, 1'b0);
    idle(3000);
    row(FRAME_WIDTH, 1'b1, 1'b1);
    flush();
  endtask

  task automatic scenario_queue_overflow();
    for (int r = 0; r < 200; r++) begin
      row(1, r == 0, 1'b1);
    end
    row(FRAME_WIDTH, 1'b0, 1'b1);
    row(FRAME_WIDTH, 1'b1, 1'b1);
    row(FRAME_WIDTH, 1'b0, 1'b1);
    flush();
  endtask

  task automatic scenario_queue_edge(input int offset);
    // 32 one-beat runs, then a start of frame just as the first of them leaves the output
    for (int r = 0; r < QUEUE_DEPTH; r++) begin
      row(1, r == 0, 1'b1);
    end
    idle(LATENCY - QUEUE_DEPTH + offset);
    row(4, 1'b1, 1'b1);
    flush();
  endtask

  task automatic scenario_long_row();
    row(1100, 1'b1, 1'b1);
    row(1030, 1'b0, 1'b1);
    flush();
  endtask

  task automatic scenario_random(input int runs);
    for (int r = 0; r < runs; r++) begin
      int choice;
      choice = $urandom_range(0, 9);
      if (choice < 6) begin
        row($urandom_range(1, 40), $urandom_range(0, 15) == 0, $urandom_range(0, 1));
      end else if (choice < 8) begin
        idle($urandom_range(1, 20));
      end else if (choice < 9) begin
        packet($urandom_range(1, 4));
      end else begin
        row($urandom_range(100, 700), $urandom_range(0, 3) == 0, $urandom_range(0, 3) != 0);
      end
    end
    flush();
  endtask

  initial begin
    void'($urandom(7));
    idle(4);
    scenario_random(150);
    scenario_config_between_rows();
    scenario_long_odd_rows();
    scenario_words_in_flight();
    scenario_short_rows();
    scenario_gap_in_row();
    scenario_queue_overflow();
    scenario_queue_edge(0);
    scenario_queue_edge(1);
    scenario_long_row();
    scenario_random(400);
    build_model();
    $display("test_aon_delay: %0d cycles, %0d beats expected, %0d runs dropped",
             stimulus.size(), expected_beats, dropped_runs);
  end

  initial begin
    drive_and_check();
    $display("test_aon_delay: %0d output beats checked", checked);
    if (errors != 0 || checked != expected_beats) begin
      $display("%0d passed, %0d failed", 0, 1);
      $fatal(1, "test_aon_delay: %0d errors", errors);
    end
    $display("%0d passed, %0d failed", 1, 0);
    $finish;
  end

endmodule
