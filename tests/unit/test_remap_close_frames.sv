// Unit test of overlays from rows 0 to 3 in frames that follow each other a few cycles apart.
module test_remap_close_frames;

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

  // OUTPUT SET QUEUE
  // Each frame's set is queued at its input start of frame and taken at its output start of frame, as
  // in the configuration unit.
  typedef struct {
    logic [11:0] row0;
    logic [11:0] row1;
    logic [11:0] col0;
    logic [11:0] col1;
    logic [11:0] cx;
    logic [11:0] cy;
    logic [11:0] ox;
    logic [11:0] oy;
    int          phi8;
  } frame_t;

  frame_t       frames [$];
  logic [144:0] queue [$];
  longint       push_cycle [$];

  function automatic logic [144:0] set_of(input frame_t f);
    return {f.row1, f.row0, f.col1, f.col0, f.cy, f.cx, f.oy, f.ox, 1'b1, tile_base, map_height, map_width};
  endfunction

  always @(negedge clk) begin
    input_sof <= 1'b0;
    if (push_cycle.size() != 0 && cycle + 1 == push_cycle[0]) begin
      void'(push_cycle.pop_front());
      input_sof <= 1'b1;
    end
    next_own    = (queue.size() != 0);
    next_set    = (queue.size() != 0) ? queue[0] : '0;
  end

  int queue_index = 0;

  always @(posedge clk) begin
    if (input_sof) begin
      queue.push_back(set_of(frames[queue_index]));
      queue_index++;
    end
  end

  // Sends the listed frames back to back, each 4 idle cycles after the one before. An early frame samples
  // the angle during the frame before, so the angle changes at each start of frame to the next frame's.
  task automatic run_frames(input string name);
    longint first_start;
    int     drawn_before;
    int     under_before;
    int     errors_before;
    int     frame_cycles;
    frame_cycles = FRAME_ROWS * (ROW_BEATS + 4);
    first_start  = cycle + INPUT_LEAD + 10;
    queue_index  = 0;
    for (int k = 0; k < frames.size(); k++) begin
      push_cycle.push_back(first_start + longint'(k) * frame_cycles - INPUT_LEAD);
    end
    drawn_before  = drawn_pixels;
    under_before  = underruns;
    errors_before = errors;
    hitch_angle = 11'(frames[0].phi8);
    while (cycle + 1 < first_start) begin
      @(negedge clk);
    end
    for (int k = 0; k < frames.size(); k++) begin
      int d0;
      int u0;
      d0 = drawn_pixels;
      u0 = underruns;
      overlay_row0 = frames[k].row0;
      overlay_row1 = frames[k].row1;
      overlay_col0 = frames[k].col0;
      overlay_col1 = frames[k].col1;
      rot_cx       = frames[k].cx;
      rot_cy       = frames[k].cy;
      map_ox       = frames[k].ox;
      map_oy       = frames[k].oy;
      if (k + 1 < frames.size()) begin
        hitch_angle = 11'(frames[k + 1].phi8);
      end
      void'(queue.pop_front());
      next_own    = (queue.size() != 0);
      next_set    = (queue.size() != 0) ? queue[0] : '0;
      send_frame(frames[k].phi8, 1);
      $display("%s: frame %0d rows %0d to %0d columns %0d to %0d: %0d drawn pixels, %0d underruns so far",
               name, k, frames[k].row0, frames[k].row1, frames[k].col0, frames[k].col1, drawn_pixels - d0,
               underruns - u0);
    end
    repeat (200) @(negedge clk);
    $display("%s: %0d drawn pixels, %0d underruns, %0d errors", name, drawn_pixels - drawn_before,
             underruns - under_before, errors - errors_before);
    frames.delete();
  endtask

  function automatic frame_t frame(input int row0, input int row1, input int col0, input int col1, input int phi8,
                                   input int cx, input int cy, input int ox, input int oy);
    frame_t f;
    f.row0 = 12'(row0);
    f.row1 = 12'(row1);
    f.col0 = 12'(col0);
    f.col1 = 12'(col1);
    f.cx   = 12'(cx);
    f.cy   = 12'(cy);
    f.ox   = 12'(ox);
    f.oy   = 12'(oy);
    f.phi8 = phi8;
    return f;
  endfunction

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    @(negedge clk);

    FRAME_ROWS     = 14;
    map_width      = 12'd100;
    map_height     = 12'd200;
    latency_max    = 40;

    // WHOLE-FRAME OVERLAYS AT -60 DEGREES
    frames.push_back(frame(0, 13, 10, 119, -480, 130, 7, 400, 400));
    frames.push_back(frame(0, 13, 10, 119, -480, 130, 7, 400, 400));
    frames.push_back(frame(0, 13, 19, 108, -480, 120, 5, 380, 420));
    frames.push_back(frame(0, 13, 9, 127, -480, 140, 9, 410, 390));
    frames.push_back(frame(0, 13, 2, 83, -480, 90, 3, 420, 400));
    frames.push_back(frame(0, 13, 20, 108, -480, 128, 6, 400, 410));
    frames.push_back(frame(0, 13, 0, 100, -480, 100, 7, 390, 400));
    run_frames("whole frames at -60 degrees");

    // OVERLAYS FROM ROWS 1 TO 3 THAT END ABOVE THE LAST ROW
    frames.push_back(frame(2, 12, 10, 100, -308, 110, 7, 400, 400));
    frames.push_back(frame(3, 12, 2, 120, -308, 122, 7, 400, 400));
    frames.push_back(frame(1, 11, 1, 96, -308, 98, 6, 410, 380));
    frames.push_back(frame(2, 9, 30, 149, -308, 180, 5, 390, 420));
    frames.push_back(frame(1, 6, 5, 110, -308, 115, 3, 400, 400));
    run_frames("rows 1 to 3 at -38.5 degrees");

    // ANGLES OF OPPOSITE SIGN
    frames.push_back(frame(0, 13, 0, 119, 480, 120, 7, 400, 400));
    frames.push_back(frame(0, 13, 0, 119, -480, 120, 7, 400, 400));
    frames.push_back(frame(0, 13, 80, 199, 480, 280, 7, 400, 400));
    frames.push_back(frame(0, 13, 0, 119, -240, 120, 7, 400, 400));
    run_frames("alternating angles");

    repeat (100) @(posedge clk);
    $display("%0d pixels drawn and checked of %0d, %0d underruns", checked_pixels, drawn_pixels, underruns);
    if (errors == 0) begin
      $display("PASS test_remap_close_frames");
    end else begin
      $display("FAIL test_remap_close_frames: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL test_remap_close_frames: timeout");
    $finish;
  end

endmodule
