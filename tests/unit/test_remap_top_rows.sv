// Unit test of overlays that start in rows 0 to 3, whose prefetch runs before their output start of frame.
module test_remap_top_rows;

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

  // In the block the kept start of frame reaches the remapper 2,014 cycles before pre_sof.
  localparam int INPUT_LEAD = 2014;

  longint input_sof_cycle = -1;

  always @(negedge clk) begin
    input_sof <= (cycle == input_sof_cycle);
  end

  // Sends a frame with the active set as it stands and then, at once, a frame with overlay rows row0
  // to row1. The second frame's set is queued and its input start of frame arrives during the first.
  task automatic frame_pair(input string name, input bit first_drawn, input int row0, input int row1,
                            input int col0, input int col1, input int phi8);
    int     drawn_before;
    int     errors_before;
    longint second_start;
    logic [11:0] cy;
    cy            = 12'(int'(rot_cy) + row0 - int'(overlay_row0));
    next_set      = {12'(row1), 12'(row0), 12'(col1), 12'(col0), cy, rot_cx, map_oy, map_ox, 1'b1, tile_base,
                     map_height, map_width};
    next_own      = 1;
    next_queued   = 1'b1;
    second_start  = cycle + FRAME_ROWS * (ROW_BEATS + 4);
    input_sof_cycle = second_start - INPUT_LEAD;
    blend_enable = first_drawn;
    hitch_angle  = 11'(phi8);
    send_frame(phi8, first_drawn);
    drawn_before  = drawn_pixels;
    errors_before = errors;
    overlay_row0  = 12'(row0);
    overlay_row1  = 12'(row1);
    overlay_col0  = 12'(col0);
    overlay_col1  = 12'(col1);
    rot_cy        = cy;
    blend_enable  = 1'b1;
    next_queued   = 1'b0;
    send_frame(phi8, 1);
    $display("%s: %0d drawn pixels, %0d errors", name, drawn_pixels - drawn_before, errors - errors_before);
    overlay_row0 = 12'd12;
    overlay_row1 = 12'd20;
    rot_cy       = 12'd36;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    @(negedge clk);

    FRAME_ROWS   = 26;
    overlay_row0 = 12'd12;
    overlay_row1 = 12'd20;

    frame_pair("rows 0 to 9 after a frame without overlay", 0, 0, 9, 20, 83, 120);
    frame_pair("rows 0 to 9 after an overlay in rows 12 to 20", 1, 0, 9, 20, 83, -200);
    frame_pair("rows 1 to 9", 1, 1, 9, 20, 83, 300);
    frame_pair("rows 2 to 9", 1, 2, 9, 20, 83, 480);
    frame_pair("rows 3 to 9", 0, 3, 9, 20, 83, -480);
    frame_pair("rows 0 to 12 from column 0", 1, 0, 12, 0, 63, 40);

    // WIDEST WINDOW AT THE LARGEST ANGLE
    map_width    = 12'd100;
    map_height   = 12'd200;
    map_ox       = 12'd400;
    map_oy       = 12'd400;
    rot_cx       = 12'd124;
    latency_max  = 64;
    latency_fixed = 1;
    frame_pair("rows 0 to 20, 120 beats at 60 degrees", 0, 0, 20, 4, 123, 480);
    frame_pair("rows 0 to 20, 120 beats at -60 degrees", 1, 0, 20, 4, 123, -480);
    frame_pair("rows 1 to 20, 120 beats at 60 degrees", 1, 1, 20, 4, 123, 480);

    repeat (100) @(posedge clk);
    $display("%0d pixels drawn and checked of %0d, %0d underruns", checked_pixels, drawn_pixels, underruns);
    if (errors == 0) begin
      $display("PASS test_remap_top_rows");
    end else begin
      $display("FAIL test_remap_top_rows: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL test_remap_top_rows: timeout");
    $finish;
  end

endmodule
