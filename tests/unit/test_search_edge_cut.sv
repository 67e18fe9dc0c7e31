// Edge unit, correlator and peak unit on frames that a new start of frame cuts short.
`timescale 1ns / 1ps

module test_search_edge_cut;

  parameter int CORR_COLUMNS = 96;

  `include "search_harness.svh"
  `include "search_edge_harness.svh"

  // STIMULUS
  int searches = 0;

  // Sends rows 0 to last_row, one beat a cycle and one idle cycle after each row. Rows from
  // window_row on come from luma[][], the rest are flat. With cut_beats of 0 or more the last
  // row stops after that many beats, without a row end, and the next frame follows at once.
  task automatic send_frame(input int width, input int window_row, input int last_row,
                            input int cut_beats);
    bit cut;
    cut = (cut_beats >= 0);
    for (int r = 0; r <= last_row; r++) begin
      int beats;
      int line;
      beats = (cut && (r == last_row)) ? cut_beats : width;
      line  = r - window_row;
      if (r == 2) begin
        cut_window = 1'b0;
      end
      for (int c = 0; c < beats; c++) begin
        @(negedge clk);
        edge_valid = 1'b1;
        edge_col   = 10'(c);
        edge_row   = 12'(r);
        if ((line >= 0) && (line < MAX_ROWS)) begin
          edge_data = {8'h80, luma[line][2*c+1], 8'h80, luma[line][2*c]};
        end else begin
          edge_data = 32'h8040_8040;
        end
        if ((12'(r) == hitch_y1) && (12'(c) == hitch_x1)) begin
          // the beat on edge_* was accepted one cycle earlier
          last_accept_cycle = cycle - 1;
        end
      end
      if (!(cut && (r == last_row))) begin
        @(negedge clk);
        edge_valid = 1'b0;
      end
    end
    if (cut) begin
      cut_window = 1'b1;
    end
  endtask

  task automatic check_search(input string name, input bit expect_search);
    bit searched;
    wait_search(name, expect_search, searched);
    if (!searched) begin
      return;
    end
    searches++;
    if ((int'($signed(hitch_angle)) != expected_angle) || (int'(peak_score) != expected_score)) begin
      $error("%s: angle %0d score %0d, expected angle %0d score %0d", name, $signed(hitch_angle),
             peak_score, expected_angle, expected_score);
      errors++;
    end
    if (int'(hitch_cycles) != cycle - last_accept_cycle) begin
      $error("%s: hitch_cycles %0d, measured %0d", name, hitch_cycles, cycle - last_accept_cycle);
      errors++;
    end
    $display("%-30s %0d edge pixels, k* %0d angle %0d score %0d, hitch time %0d cycles",
             name, edge_pixels, expected_k, $signed(hitch_angle), peak_score, hitch_cycles);
  endtask

  // A cut frame with its own scene, then a full frame whose map must hold only its own edges
  task automatic cut_then_full(input string name, input int window_row, input int cut_row,
                               input int cut_beats, input real cut_angle0, input real cut_angle1,
                               input real angle0, input real angle1);
    draw_frame(80, 64, window_row, cut_angle0, cut_angle1);
    send_frame(64, window_row, cut_row, cut_beats);
    draw_frame(80, 64, window_row, angle0, angle1);
    reference_map(window_row);
    reference_search();
    send_frame(64, window_row, int'(hitch_y1) + 4, -1);
    check_search(name, 1'b1);
    repeat (300) @(negedge clk);
  endtask

  initial begin
    reset_design(.shift(3'd1), .pin_x(12'd64), .pin_y(12'd400), .first_row(12'd200), .last_row(12'd260));

    // Frame 1 is cut at row 230 before any template is loaded, so no search can run. The
    // template comes from frame 2's scene, with the trailer turned, and is loaded in the gap.
    draw_frame(80, 64, 190, 0.2, -0.15);
    send_frame(64, 190, 230, 30);
    @(negedge clk);
    edge_valid = 1'b0;
    draw_frame(80, 64, 190, -0.1, 0.25);
    reference_map(190);
    load_template(126);
    reference_search();
    send_frame(64, 190, 264, -1);
    check_search("frame 2, after a cut, no template", 1'b1);
    repeat (300) @(negedge clk);

    // Frame 3 is cut at row 245 with the template valid
    cut_then_full("frame 4, after a cut at row 245", 190, 245, 17, 0.3, 0.05, -0.25, 0.1);

    // The region starts 260 cycles after the start of frame, just above the 256 of the rule
    hitch_y0  = 12'd4;
    hitch_y1  = 12'd60;
    kingpin_y = 12'd204;
    cut_then_full("frame 6, region at row 4", 0, 40, 0, 0.15, -0.3, 0.05, -0.2);

    // A cut before the region leaves the map clean
    cut_then_full("frame 8, cut before the region", 0, 2, 10, 0.25, -0.05, -0.15, 0.2);

    if ((searches != 4) || (words_checked != searches * (241 + 159 * PASSES))) begin
      $error("%0d searches, %0d polar words checked", searches, words_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS test_search_edge_cut");
    end else begin
      $display("FAIL test_search_edge_cut: %0d errors", errors);
    end
    $finish;
  end

endmodule
