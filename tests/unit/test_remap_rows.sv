// Unit test of the reader at row and frame boundaries: short rows inside the overlay and the next frame's set.
module test_remap_rows;

  timeunit 1ns;
  timeprecision 1ps;

  `include "remap_port_harness.svh"
  `include "remap_harness.svh"

  // MEMORY BIST IDLE
  assign bist_en      = 1'b0;
  assign bist_req     = 1'b0;
  assign bist_we      = 1'b0;
  assign bist_addr    = 8'd0;
  assign bist_pattern = 1'b0;
  assign bist_check   = 1'b0;
  assign bist_expect  = 1'b0;
  assign bist_clear   = 1'b0;

  task automatic report(input string name, input int drawn_before, input int errors_before);
    $display("%s: %0d drawn pixels, %0d errors", name, drawn_pixels - drawn_before, errors - errors_before);
  endtask

  initial begin
    int drawn_before;
    int errors_before;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    @(negedge clk);

    // ROWS THAT END BEFORE THE WINDOW
    // Rows 16 and 17 end before OC0, and every later overlay row must still be mapped with its own y.
    FRAME_ROWS   = 26;
    overlay_row0 = 12'd12;
    overlay_row1 = 12'd24;
    overlay_col0 = 12'd120;
    overlay_col1 = 12'd183;
    rot_cx       = 12'd304;
    foreach (short_row_case[i]) begin
      drawn_before    = drawn_pixels;
      errors_before   = errors;
      short_row       = short_row_case[i];
      short_row_beats = short_beats_case[i];
      hitch_angle     = 11'(angle_case[i]);
      send_frame(angle_case[i], 1);
      report($sformatf("row %0d of %0d beats", short_row, short_row_beats), drawn_before, errors_before);
    end
    short_row = -1;

    // NEXT FRAME'S SET AT THE LAST BEATS
    // The overlay ends with the frame's last beat, and the next frame follows after four cycles with
    // another TILE_MAP. The last beats must still be drawn with the limits of their own frame.
    FRAME_ROWS   = 20;
    overlay_row0 = 12'd12;
    overlay_row1 = 12'd19;
    overlay_col0 = 12'd136;
    overlay_col1 = 12'd199;
    rot_cx       = 12'd336;
    hitch_angle  = 11'sd120;
    drawn_before  = drawn_pixels;
    errors_before = errors;
    send_frame(120, 1);
    blend_enable = 1'b0;
    map_width    = 12'd0;
    map_height   = 12'd0;
    send_frame(120, 0);
    report("frame before a set without a map", drawn_before, errors_before);

    blend_enable = 1'b1;
    map_width    = 12'(MAP_TILES_U);
    map_height   = 12'(MAP_TILES_V);
    drawn_before  = drawn_pixels;
    errors_before = errors;
    send_frame(120, 1);
    map_width    = 12'd12;
    map_height   = 12'd60;
    tile_base    = 24'h02_0000;
    map_ox       = 12'd40;
    send_frame(120, 1);
    report("frame before a set with another map", drawn_before, errors_before);

    // BUS BETWEEN STARTS
    // The bus carries the active set only in the cycle of the output start of frame, and another
    // set in every other cycle. The frame must be drawn from its own copy.
    next_queued   = 1'b0;
    next_own      = 1;
    drawn_before  = drawn_pixels;
    errors_before = errors;
    fork
      begin : noise
        forever begin
          next_set = {$urandom, $urandom, $urandom, $urandom, $urandom};
          @(negedge clk);
        end
      end
    join_none
    hitch_angle = 11'sd120;
    send_frame(120, 1);
    hitch_angle = -11'sd200;
    send_frame(-200, 1);
    disable noise;
    next_own = 0;
    report("frames with another set on the bus", drawn_before, errors_before);

    repeat (100) @(posedge clk);
    $display("%0d pixels drawn and checked of %0d", checked_pixels, drawn_pixels);
    if (errors == 0) begin
      $display("PASS test_remap_rows");
    end else begin
      $display("FAIL test_remap_rows: %0d errors", errors);
    end
    $finish;
  end

  int short_row_case [3]   = '{16, 12, 24};
  int short_beats_case [3] = '{110, 60, 1};
  int angle_case [3]       = '{120, -200, 300};

  initial begin
    #20ms;
    $display("FAIL test_remap_rows: timeout");
    $finish;
  end

endmodule
