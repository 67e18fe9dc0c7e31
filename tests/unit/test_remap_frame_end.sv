// Unit test of a frame that starts while the walker still walks the previous overlay past that frame's end.
module test_remap_frame_end;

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

  // WALKER AT THE START OF FRAME
  // Each case is only meaningful while the walker is in a row when the next frame starts.
  bit walking_at_sof = 0;

  always @(posedge clk) begin
    if (pre_valid && pre_sof) begin
      walking_at_sof = u_remap.gen_on_q;
    end
  end

  // A frame of `rows` rows whose overlay starts in its last row and reaches three rows past its end,
  // so its first overlay row and the three rows behind it are prefetched at once from an empty cache.
  // The next frame follows after the usual four cycles, with an overlay from row 4, whose prefetch
  // starts at that frame's start. Both frames are within the bounds that never underrun.
  task automatic frame_pair(input string name, input int rows, input int phi8);
    int drawn_before;
    int errors_before;
    int underruns_before;
    bit walking;
    drawn_before     = drawn_pixels;
    errors_before    = errors;
    underruns_before = underruns;
    hitch_angle      = 11'(phi8);
    FRAME_ROWS       = rows;
    overlay_row0     = 12'(rows - 1);
    overlay_row1     = 12'(rows + 2);
    send_frame(phi8, 1);
    walking_at_sof   = 0;
    FRAME_ROWS       = 30;
    overlay_row0     = 12'd4;
    overlay_row1     = 12'd25;
    send_frame(phi8, 1);
    walking          = walking_at_sof;
    repeat (100) @(posedge clk);
    $display("%s: %0d drawn pixels, %0d underruns, %0d errors, walker in a row at the next start: %0d", name,
             drawn_pixels - drawn_before, underruns - underruns_before, errors - errors_before, walking);
    if (underruns != underruns_before) begin
      $display("ERROR %s: %0d underruns, expected none", name, underruns - underruns_before);
      errors++;
    end
    if (!walking) begin
      $display("ERROR %s: the walker was idle at the next start of frame, so the case tests nothing", name);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    @(negedge clk);

    // WIDEST WINDOW AT THE LARGEST ANGLES, SLOWEST SLAVE
    ROW_BEATS      = 200;
    map_width      = 12'd100;
    map_height     = 12'd200;
    map_ox         = 12'd400;
    map_oy         = 12'd400;
    rot_cx         = 12'd124;
    rot_cy         = 12'd20;
    overlay_col0   = 12'd4;
    overlay_col1   = 12'd123;
    latency_max    = 64;
    latency_fixed  = 1;
    allow_underrun = 1;

    frame_pair("20 rows at 60 degrees", 20, 480);
    frame_pair("23 rows at 60 degrees", 23, 480);
    frame_pair("27 rows at 60 degrees", 27, 480);
    frame_pair("20 rows at -60 degrees", 20, -480);
    frame_pair("24 rows at -60 degrees", 24, -480);

    $display("%0d pixels drawn and checked of %0d, %0d underruns", checked_pixels, drawn_pixels, underruns);
    if (errors == 0) begin
      $display("PASS test_remap_frame_end");
    end else begin
      $display("FAIL test_remap_frame_end: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL test_remap_frame_end: timeout");
    $finish;
  end

endmodule
