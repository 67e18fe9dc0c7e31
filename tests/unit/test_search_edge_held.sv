`timescale 1ns / 1ps

module test_search_edge_held;

  parameter int CORR_COLUMNS = 70;

  `include "search_harness.svh"
  `include "search_edge_harness.svh"

  localparam int FRAME_ROWS  = 12;
  localparam int FRAME_WIDTH = 40;
  localparam int STEP_ROW    = 6;

  // STIMULUS
  // Sends rows of luma[][] one beat a cycle with one idle cycle after each row
  task automatic send_frame(input int rows, input int width);
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < width; c++) begin
        @(negedge clk);
        edge_valid = 1'b1;
        edge_col   = 10'(c);
        edge_row   = 12'(r);
        edge_data  = {8'h80, luma[r][2*c+1], 8'h80, luma[r][2*c]};
        if ((12'(r) == hitch_y1) && (12'(c) == hitch_x1)) begin
          // the beat on edge_* was accepted one cycle earlier
          last_accept_cycle = cycle - 1;
        end
      end
      @(negedge clk);
      edge_valid = 1'b0;
    end
  endtask

  // A dark top and a bright bottom: every pixel of the two rows at the step is an edge
  task automatic step_frame();
    for (int r = 0; r < FRAME_ROWS; r++) begin
      for (int x = 0; x < 2 * FRAME_WIDTH; x++) begin
        luma[r][x] = (r < STEP_ROW) ? 8'd80 : 8'd200;
      end
    end
  endtask

  // DISPLACED PAIRS
  int same_word_moves = 0;
  int two_word_moves  = 0;

  always_ff @(posedge clk) begin
    if (u_edge.pixel0_moved && u_edge.pixel1_moved) begin
      if (u_edge.pixel_addr[0] == u_edge.pixel_addr[1]) begin
        same_word_moves <= same_word_moves + 1;
      end else begin
        two_word_moves <= two_word_moves + 1;
      end
    end
  end

  // FRAMES
  int searches = 0;

  // Region columns 20 to 35 and rows 2 to 10. The radius floor is 0 so that pixels a few tens
  // of pixels from the kingpin reach the map, where neighbouring pixels fall about one angle bin
  // apart and the held write displaces both pixels of a cycle.
  task automatic held_frame(input string name, input logic [11:0] pin_x, input logic [11:0] pin_y,
                            input bit lossy);
    bit searched;
    hitch_x0       = 12'd20;
    hitch_x1       = 12'd35;
    hitch_y0       = 12'd2;
    hitch_y1       = 12'd10;
    kingpin_x      = pin_x;
    kingpin_y      = pin_y;
    edge_threshold = 11'd256;
    radius_floor   = 12'd0;
    radius_shift   = 3'd0;
    allow_lost     = lossy;
    step_frame();
    reference_map(0);
    load_template(118);
    reference_search();

    same_word_moves = 0;
    two_word_moves  = 0;
    overflow_count  = 0;
    send_frame(FRAME_ROWS, FRAME_WIDTH);
    wait_search(name, 1'b1, searched);
    if (searched) begin
      searches++;
      if (!lossy && ((int'($signed(hitch_angle)) != expected_angle)
                     || (int'(peak_score) != expected_score))) begin
        $error("%s: angle %0d score %0d, expected angle %0d score %0d", name,
               $signed(hitch_angle), peak_score, expected_angle, expected_score);
        errors++;
      end
    end
    repeat (300) @(negedge clk);
    $display("%-10s %0d edge pixels, %0d pairs moved to one word, %0d to two, %0d lost writes",
             name, edge_pixels, same_word_moves, two_word_moves, overflow_count);

    // Each pair moved to two words loses one write and raises polar_overflow for a cycle.
    if (lossy) begin
      if ((two_word_moves == 0) || (overflow_count != two_word_moves)) begin
        $error("%s: %0d lost writes for %0d pairs moved to two words", name, overflow_count,
               two_word_moves);
        errors++;
      end
    end else begin
      if ((same_word_moves == 0) || (two_word_moves != 0) || (overflow_count != 0)) begin
        $error("%s: %0d pairs moved to one word, %0d to two, %0d lost writes", name,
               same_word_moves, two_word_moves, overflow_count);
        errors++;
      end
    end
  endtask

  initial begin
    reset_design(.shift(3'd0), .pin_x(12'd5), .pin_y(12'd32), .first_row(12'd2), .last_row(12'd10));

    // kingpin 26 and 27 rows below the step rows and left of the region
    held_frame("one word", 12'd5, 12'd32, 1'b0);

    // kingpin 28 and 29 rows below and just left of the region
    held_frame("two words", 12'd36, 12'd34, 1'b1);

    if ((searches != 2) || (words_checked != searches * (241 + 159 * PASSES))) begin
      $error("%0d searches, %0d polar words checked", searches, words_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS test_search_edge_held");
    end else begin
      $display("FAIL test_search_edge_held: %0d errors", errors);
    end
    $finish;
  end

endmodule
