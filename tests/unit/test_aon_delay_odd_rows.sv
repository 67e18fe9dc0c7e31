// Delay line with back-to-back rows of odd length, which leave half a word empty at each row end.
module test_aon_delay_odd_rows;

  localparam int FRAME_WIDTH = 1023;

  `include "aon_delay_harness.svh"

  // SCENARIOS
  // Rows follow each other at full rate, so every row ends a run on an odd beat. Each length
  // runs for more than twice the 1,024 words of the banks, with a start of frame every 16 rows.
  int lengths [$];

  task automatic scenario_back_to_back(input int beats, input int words);
    int rows;
    rows = (words + (beats + 1) / 2 - 1) / ((beats + 1) / 2);
    for (int r = 0; r < rows; r++) begin
      row(beats, (r % 16) == 0, 1'b1);
    end
  endtask

  initial begin
    void'($urandom(11));
    idle(4);
    for (int beats = 67; beats <= 129; beats += 2) begin
      lengths.push_back(beats);
    end
    lengths.push_back(131);
    lengths.push_back(201);
    lengths.push_back(333);
    lengths.push_back(511);
    lengths.push_back(1023);
    // 101-beat rows first and alone, then every length back to back without a pause
    scenario_back_to_back(101, 3 * 1024);
    flush();
    foreach (lengths[i]) begin
      scenario_back_to_back(lengths[i], 2 * 1024 + 64);
    end
    flush();
    // Bursts of 32 rows into an idle queue, whose lone words bring word 1,024 of the burst
    // within a cycle of word 0's read (DR-22)
    row(63, 1'b1, 1'b1);
    repeat (30) row(63, 1'b0, 1'b1);
    row(65, 1'b0, 1'b1);
    flush();
    row(63, 1'b1, 1'b1);
    repeat (30) row(65, 1'b0, 1'b1);
    row(67, 1'b0, 1'b1);
    flush();
    build_model();
    $display("test_aon_delay_odd_rows: %0d cycles, %0d beats expected, %0d runs dropped",
             stimulus.size(), expected_beats, dropped_runs);
  end

  initial begin
    drive_and_check();
    $display("test_aon_delay_odd_rows: %0d output beats checked", checked);
    if (dropped_runs != 0) begin
      fail($sformatf("%0d runs dropped, none expected", dropped_runs));
    end
    if (errors != 0 || checked != expected_beats) begin
      $display("%0d passed, %0d failed", 0, 1);
      $fatal(1, "test_aon_delay_odd_rows: %0d errors", errors);
    end
    $display("%0d passed, %0d failed", 1, 0);
    $finish;
  end

endmodule
