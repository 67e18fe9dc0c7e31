// Testbench of the edge unit with the correlator and peak unit on synthetic frames.
`timescale 1ns / 1ps

module test_search_edge;

  parameter int CORR_COLUMNS = 96;

  `include "search_harness.svh"
  `include "search_edge_harness.svh"

  // STIMULUS
  // Sends a frame of luma[][] one beat a cycle, idle_cycles between rows
  task automatic send_frame(input int rows, input int width, input int first_row,
                            input int idle_cycles);
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < width; c++) begin
        @(negedge clk);
        edge_valid = 1'b1;
        edge_col   = 10'(c);
        edge_row   = 12'(first_row + r);
        edge_data  = {8'h80, luma[r][2*c+1], 8'h80, luma[r][2*c]};
        if ((12'(first_row + r) == hitch_y1) && (12'(c) == hitch_x1)) begin
          // the beat on edge_* was accepted one cycle earlier
          last_accept_cycle = cycle - 1;
        end
      end
      @(negedge clk);
      edge_valid = 1'b0;
      repeat (idle_cycles) @(negedge clk);
    end
  endtask

  task automatic check_search(input string name, input bit expect_search);
    bit searched;
    wait_search(name, expect_search, searched);
    if (!searched) begin
      return;
    end
    if (((int'($signed(hitch_angle)) != expected_angle) || (int'(peak_score) != expected_score))
        && !(allow_lost && (overflow_count != 0))) begin
      $error("%s: angle %0d score %0d, expected angle %0d score %0d", name, $signed(hitch_angle),
             peak_score, expected_angle, expected_score);
      errors++;
    end
    if (int'(hitch_cycles) != cycle - last_accept_cycle) begin
      $error("%s: hitch_cycles %0d, measured %0d", name, hitch_cycles, cycle - last_accept_cycle);
      errors++;
    end
    if (int'(hitch_cycles) > BOUND) begin
      $error("%s: hitch time %0d over the bound %0d", name, hitch_cycles, BOUND);
      errors++;
    end
    $display("%-22s %0d edge pixels, k* %0d angle %0d score %0d, hitch time %0d cycles (bound %0d)",
             name, edge_pixels, expected_k, $signed(hitch_angle), peak_score, hitch_cycles, BOUND);
  endtask

  initial begin
    reset_design(.shift(3'd2), .pin_x(12'd100), .pin_y(12'd300), .first_row(12'd20), .last_row(12'd100));

    // Frame 1 builds the template: no search, and the map is cleared after the region.
    draw_frame(110, 64, 0, 0.08, -0.15);
    reference_map(0);
    send_frame(110, 64, 0, 2);
    check_search("frame 1, no template", 1'b0);
    load_template(126);
    reference_search();

    // Frame 2: the same scene, searched with full-rate rows
    repeat (300) @(negedge clk);
    send_frame(110, 64, 0, 1);
    check_search("frame 2, even region", 1'b1);
    if (expected_k != 126) begin
      $error("template shifted by 6 bins should peak at k = 126, not %0d", expected_k);
      errors++;
    end

    // Frame 3: turned trailer, odd region width, other kingpin and floor
    repeat (300) @(negedge clk);
    hitch_x0     = 12'd5;
    hitch_x1     = 12'd49;
    hitch_y0     = 12'd31;
    hitch_y1     = 12'd90;
    kingpin_x    = 12'd60;
    kingpin_y    = 12'd330;
    radius_floor = 12'd200;
    radius_shift = 3'd1;
    draw_frame(100, 60, 0, 0.2, -0.03);
    // an edge on the last filtered pixel, which is the latest polar write of the region
    for (int r = 0; r < 100; r++) begin
      for (int x = 97; x < 120; x++) begin
        luma[r][x] = 8'd250;
      end
    end
    reference_map(0);
    reference_search();
    send_frame(100, 60, 0, 1);
    check_search("frame 3, odd region", 1'b1);

    // Frame 4: search disabled, then frame 5 must see a cleared map
    repeat (300) @(negedge clk);
    search_enable = 1'b0;
    draw_frame(100, 60, 0, -0.1, 0.12);
    send_frame(100, 60, 0, 3);
    check_search("frame 4, search off", 1'b0);
    search_enable = 1'b1;
    repeat (300) @(negedge clk);
    draw_frame(100, 60, 0, 0.05, -0.2);
    reference_map(0);
    reference_search();
    send_frame(100, 60, 0, 1);
    check_search("frame 5, after frame 4", 1'b1);

    // Frame 6: a floor far below 128 puts both pixels of a pair into one bank, which
    // exercises the held write and the count of lost writes.
    repeat (300) @(negedge clk);
    hitch_x0     = 12'd10;
    hitch_x1     = 12'd40;
    hitch_y0     = 12'd10;
    hitch_y1     = 12'd60;
    kingpin_x    = 12'd50;
    kingpin_y    = 12'd70;
    radius_floor = 12'd16;
    radius_shift = 3'd0;
    allow_lost   = 1'b1;
    draw_frame(64, 50, 0, 0.3, -0.4);
    for (int r = 0; r < 64; r++) begin
      for (int x = 0; x < 100; x++) begin
        if (((x + r) % 7) == 0) begin
          luma[r][x] = 8'd250;
        end
      end
    end
    reference_map(0);
    reference_search();
    send_frame(64, 50, 0, 1);
    check_search("frame 6, floor 16", 1'b1);
    $display("frame 6: %0d held writes, %0d lost writes", held_count, overflow_count);
    if ((held_count == 0) || (overflow_count == 0)) begin
      $error("frame 6 should hold and lose polar writes");
      errors++;
    end

    if (words_checked != 4 * (241 + 159 * PASSES)) begin
      $error("%0d polar words checked", words_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS test_search_edge");
    end else begin
      $display("FAIL test_search_edge: %0d errors", errors);
    end
    $finish;
  end

endmodule
