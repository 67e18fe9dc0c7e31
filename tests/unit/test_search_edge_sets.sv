// Edge unit, correlator and peak unit on hitch regions that end at the frame's last beat, with
// the next frame and its input set right behind.
`timescale 1ns / 1ps

module test_search_edge_sets;

  parameter int CORR_COLUMNS = 70;

  `include "search_harness.svh"
  `include "search_edge_harness.svh"

  // NEXT INPUT SET
  logic [11:0] next_x0;
  logic [11:0] next_x1;
  logic [11:0] next_kx;
  logic [11:0] next_ky;
  logic [10:0] next_threshold;
  logic [11:0] next_floor;
  logic [2:0]  next_shift;

  task automatic keep_set();
    next_x0        = hitch_x0;
    next_x1        = hitch_x1;
    next_kx        = kingpin_x;
    next_ky        = kingpin_y;
    next_threshold = edge_threshold;
    next_floor     = radius_floor;
    next_shift     = radius_shift;
  endtask

  // STIMULUS
  // Sends rows of luma[][] one beat a cycle with one idle cycle after each row but the last.
  // The next frame's first row follows the last beat at once, and the edge unit sees the next
  // input set from its start-of-frame beat on.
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
      if (r != rows - 1) begin
        @(negedge clk);
        edge_valid = 1'b0;
      end
    end
    for (int c = 0; c < width; c++) begin
      @(negedge clk);
      if (c == 0) begin
        hitch_x0       = next_x0;
        hitch_x1       = next_x1;
        kingpin_x      = next_kx;
        kingpin_y      = next_ky;
        edge_threshold = next_threshold;
        radius_floor   = next_floor;
        radius_shift   = next_shift;
      end
      edge_valid = 1'b1;
      edge_col   = 10'(c);
      edge_row   = 12'd0;
      edge_data  = 32'h8050_8050;
    end
    @(negedge clk);
    edge_valid = 1'b0;
  endtask

  int searches = 0;

  task automatic check_search(input string name);
    bit searched;
    wait_search(name, 1'b1, searched);
    if (!searched) begin
      return;
    end
    searches++;
    if ((int'($signed(hitch_angle)) != expected_angle) || (int'(peak_score) != expected_score)) begin
      $error("%s: angle %0d score %0d, expected angle %0d score %0d", name, $signed(hitch_angle),
             peak_score, expected_angle, expected_score);
      errors++;
    end
    $display("%-20s %0d edge pixels, k* %0d angle %0d score %0d, hitch time %0d cycles",
             name, edge_pixels, expected_k, $signed(hitch_angle), peak_score, hitch_cycles);
  endtask

  // A frame of 12 rows whose region, rows 6 to 11, reaches the row's last column
  task automatic frame_with_set(input string name, input int width, input int first_col,
                                input real angle0, input real angle1);
    hitch_x0       = 12'(first_col);
    hitch_x1       = 12'(width - 1);
    hitch_y0       = 12'd6;
    hitch_y1       = 12'd11;
    kingpin_x      = 12'(width);
    kingpin_y      = 12'd150;
    edge_threshold = 11'd256;
    radius_floor   = 12'd128;
    radius_shift   = 3'd1;
    keep_set();
    case (name)
      "HITCH_COLS": begin
        next_x0 = 12'(first_col + 31);
        next_x1 = 12'(width - 12);
      end
      "KINGPIN": begin
        next_kx = 12'(width + 40);
        next_ky = 12'd170;
      end
      "EDGE": next_threshold = 11'd900;
      "RADIUS": begin
        next_floor = 12'd190;
        next_shift = 3'd0;
      end
      default: ;
    endcase
    draw_frame(12, width, 0, angle0, angle1);
    // bright bars down the region's last columns
    for (int r = 0; r < 12; r++) begin
      for (int x = 2 * width - 9; x < 2 * width; x += 4) begin
        luma[r][x]     = 8'd250;
        luma[r][x + 1] = 8'd250;
      end
    end
    reference_map(0);
    load_template(118);
    reference_search();
    send_frame(12, width);
    check_search(name);
    repeat (300) @(negedge clk);
  endtask

  initial begin
    reset_design(.shift(3'd1), .pin_x(12'd100), .pin_y(12'd150), .first_row(12'd6), .last_row(12'd11));

    frame_with_set("HITCH_COLS", 100, 20, 0.10, -0.30);
    frame_with_set("KINGPIN", 160, 30, -0.20, 0.15);
    frame_with_set("EDGE", 130, 10, 0.30, -0.05);
    frame_with_set("RADIUS", 200, 70, -0.10, 0.25);
    frame_with_set("same set", 151, 0, 0.05, -0.15);

    if ((searches != 5) || (words_checked != searches * (241 + 159 * PASSES))) begin
      $error("%0d searches, %0d polar words checked", searches, words_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS test_search_edge_sets");
    end else begin
      $display("FAIL test_search_edge_sets: %0d errors", errors);
    end
    $finish;
  end

endmodule
