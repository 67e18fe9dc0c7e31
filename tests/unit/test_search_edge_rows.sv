// Edge unit, correlator and peak unit on hitch regions that fill back-to-back rows.
`timescale 1ns / 1ps

module test_search_edge_rows;

  parameter int CORR_COLUMNS = 70;

  `include "search_harness.svh"
  `include "search_edge_harness.svh"

  // STIMULUS
  // Sends rows of luma[][] one beat a cycle with no cycle between them, then one idle cycle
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
    if (int'(hitch_cycles) != cycle - last_accept_cycle) begin
      $error("%s: hitch_cycles %0d, measured %0d", name, hitch_cycles, cycle - last_accept_cycle);
      errors++;
    end
    $display("%-16s %0d edge pixels, k* %0d angle %0d score %0d, hitch time %0d cycles",
             name, edge_pixels, expected_k, $signed(hitch_angle), peak_score, hitch_cycles);
  endtask

  // A region of columns 0 to width - 1 and rows 0 to 38 in rows of width beats
  task automatic full_rows(input int width, input real angle0, input real angle1);
    string name;
    name         = $sformatf("width %0d", width);
    hitch_x0     = 12'd0;
    hitch_x1     = 12'(width - 1);
    hitch_y0     = 12'd0;
    hitch_y1     = 12'd38;
    kingpin_x    = 12'(width);
    kingpin_y    = 12'd230;
    draw_frame(40, width, 0, angle0, angle1);
    // bright bars on the region's last columns, whose pairs end each row
    for (int r = 0; r < 40; r++) begin
      for (int x = 2 * width - 5; x < 2 * width - 1; x++) begin
        luma[r][x] = 8'd240;
      end
    end
    reference_map(0);
    load_template(117);
    reference_search();
    send_frame(40, width);
    check_search(name);
    repeat (300) @(negedge clk);
  endtask

  initial begin
    reset_design(.shift(3'd1), .pin_x(12'd40), .pin_y(12'd230), .first_row(12'd0), .last_row(12'd38));

    full_rows(31, 0.10, -0.20);
    full_rows(33, -0.15, 0.05);
    full_rows(57, 0.25, -0.10);
    full_rows(81, -0.05, 0.30);
    full_rows(64, 0.12, -0.25);

    if ((searches != 5) || (words_checked != searches * (241 + 159 * PASSES))) begin
      $error("%0d searches, %0d polar words checked", searches, words_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS test_search_edge_rows");
    end else begin
      $display("FAIL test_search_edge_rows: %0d errors", errors);
    end
    $finish;
  end

endmodule
