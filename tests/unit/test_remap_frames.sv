// Unit test of the remapper with the tile port and an AXI slave model against the specification's formulas.
module test_remap_frames;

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

  // A run with +sweep draws one frame with the settings given by plusargs and reports its underruns.
  task automatic sweep();
    int angle;
    int beats;
    int drawn_before;
    angle = 480;
    beats = 128;
    void'($value$plusargs("angle=%d", angle));
    void'($value$plusargs("cols=%d", beats));
    void'($value$plusargs("row_beats=%d", ROW_BEATS));
    void'($value$plusargs("latency=%d", latency_max));
    latency_fixed = $test$plusargs("fixed");
    FRAME_ROWS     = 60;
    map_width      = 12'd100;
    map_height     = 12'd200;
    map_ox         = 12'd400;
    map_oy         = 12'd400;
    overlay_row0   = 12'd8;
    overlay_row1   = 12'd56;
    overlay_col0   = 12'd4;
    overlay_col1   = 12'(4 + beats - 1);
    rot_cx         = 12'(4 + beats);
    rot_cy         = 12'd32;
    allow_underrun = 1;
    hitch_angle    = 11'(angle);
    drawn_before   = drawn_pixels;
    send_frame(angle, 1);
    repeat (100) @(posedge clk);
    $display("SWEEP angle %0d cols %0d row_beats %0d latency %0d: %0d drawn, %0d underruns, %0d errors",
             angle, beats, ROW_BEATS, latency_max, drawn_pixels - drawn_before, underruns, errors);
  endtask

  initial begin
    int first_errors;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    @(negedge clk);

    if ($test$plusargs("sweep")) begin
      sweep();
      $finish;
    end

    // MODERATE ROTATIONS, NO UNDERRUN
    hitch_angle = 11'sd120;
    send_frame(120, 1);
    $display("frame at 15 degrees: %0d drawn pixels, %0d errors", drawn_pixels, errors);
    hitch_angle = -11'sd200;
    send_frame(-200, 1);
    $display("frame at -25 degrees: %0d drawn pixels, %0d errors", drawn_pixels, errors);
    hitch_angle = 11'sd2;
    send_frame(2, 1);
    $display("frame at 0.25 degrees: %0d drawn pixels, %0d errors", drawn_pixels, errors);

    // LEFT AND TOP EDGES OF THE MAP
    // The first beats of each row lie left of u = 0, so their tile block starts at tile column -1.
    map_width    = 12'd16;
    map_height   = 12'd8;
    tile_base    = 24'h00_0000;
    map_ox       = 12'd64;
    map_oy       = 12'd150;
    rot_cx       = 12'd160;
    rot_cy       = 12'd150;
    overlay_row0 = 12'd12;
    overlay_row1 = 12'd19;
    overlay_col0 = 12'd48;
    overlay_col1 = 12'd111;
    hitch_angle  = 11'sd31;
    send_frame(31, 1);
    $display("frame at the left edge: %0d drawn pixels, %0d errors", drawn_pixels, errors);
    // Here the blocks of some drawn pixels also start at tile row -1.
    map_ox       = 12'd52;
    map_oy       = 12'd138;
    hitch_angle  = -11'sd40;
    send_frame(-40, 1);
    $display("frame at the top left corner: %0d drawn pixels, %0d errors", drawn_pixels, errors);
    map_width    = 12'(MAP_TILES_U);
    map_height   = 12'(MAP_TILES_V);
    tile_base    = 24'h01_2340;
    map_ox       = 12'd161;
    map_oy       = 12'd79;
    rot_cx       = 12'd104;
    rot_cy       = 12'd36;
    overlay_row0 = 12'd12;
    overlay_row1 = 12'd60;
    overlay_col0 = 12'd20;
    overlay_col1 = 12'd83;

    // OVERLAY OFF WITHOUT A HITCH RESULT
    hitch_valid = 1'b0;
    send_frame(2, 0);
    hitch_valid = 1'b1;

    // ERROR RESPONSES
    // Every seventh burst fails on beat 5: its tile stays absent, so some pixels may underrun, and every
    // pixel that is drawn must still be exact.
    first_errors = errors;
    allow_underrun = 1;
    error_every = 7;
    hitch_angle = 11'sd300;
    send_frame(300, 1);
    error_every = 0;
    repeat (200) @(posedge clk);
    if (errors_sent == 0 || axi_error_pulses != errors_sent) begin
      $display("ERROR %0d error beats sent, %0d axi_error pulses", errors_sent, axi_error_pulses);
      errors++;
    end
    $display("frame with error responses: %0d error beats, %0d underruns", errors_sent, underruns);

    $display("%0d pixels drawn and checked of %0d, at most %0d bursts outstanding",
             checked_pixels, drawn_pixels, most_outstanding);
    if (errors == 0) begin
      $display("PASS test_remap_frames");
    end else begin
      $display("FAIL test_remap_frames: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL test_remap_frames: timeout");
    $finish;
  end

endmodule
