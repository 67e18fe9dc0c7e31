// Unit test of a frame that starts at its output start of frame after a frame whose walker fell behind.
module test_remap_behind;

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

  // BEAT TRACE
  // Every beat is traced with its frame, row and column, so a wrong or underrun pixel can be placed.
  // A beat read here at a falling edge is on the remapper's outputs at the falling edge 32 cycles on.
  typedef struct {
    longint      due;
    int          frame;
    int          row;
    int          col;
    int          first_row;
    logic [1:0]  drawn;
    logic [7:0]  y0;
    logic [7:0]  y1;
    logic [7:0]  u;
    logic [7:0]  v;
  } beat_t;

  beat_t  trace [$];
  int     frame_index = -1;
  string  frame_name [2] = '{"A", "B"};
  int     frame_wrong [2] = '{0, 0};
  int     frame_under [2] = '{0, 0};
  int     frame_under_row0 [2] = '{0, 0};
  int     frame_under_row1 [2] = '{0, 0};
  int     wrong_pixels = 0;

  always @(negedge clk) begin
    if (pre_valid) begin
      beat_t b;
      logic [16:0] p0;
      logic [16:0] p1;
      b = '{due: cycle + 32, frame: frame_index, row: int'(pre_row), col: int'(pre_col),
            first_row: int'(overlay_row0), drawn: 2'b00, y0: 8'd0, y1: 8'd0, u: 8'd0, v: 8'd0};
      if (frame_index >= 0 && pre_row >= overlay_row0 && pre_row <= overlay_row1
          && 12'(pre_col) >= overlay_col0 && 12'(pre_col) <= overlay_col1) begin
        p0 = pixel_ref(2 * int'(pre_col), int'(pre_row));
        p1 = pixel_ref(2 * int'(pre_col) + 1, int'(pre_row));
        b.drawn = {p1[16], p0[16]};
        b.y0 = p0[15:8];
        b.y1 = p1[15:8];
        b.u  = {p0[7:4], p0[7:4]};
        b.v  = {p0[3:0], p0[3:0]};
      end
      trace.push_back(b);
    end

    while (trace.size() != 0 && trace[0].due < cycle) begin
      void'(trace.pop_front());
    end
    if (trace.size() != 0 && trace[0].due == cycle) begin
      beat_t b;
      b = trace.pop_front();
      if (b.frame >= 0) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (trl_underrun[lane]) begin
            frame_under[b.frame]++;
            if (b.row == b.first_row) begin
              frame_under_row0[b.frame]++;
            end else if (b.row == b.first_row + 1) begin
              frame_under_row1[b.frame]++;
            end
          end
        end
        if (trl_draw[0] && (trl_y0 != b.y0 || trl_u != b.u || trl_v != b.v)) begin
          frame_wrong[b.frame]++;
          wrong_pixels++;
          $display("WRONG cycle %0d frame %s row %0d column %0d: %h %h %h, expected %h %h %h",
                   cycle, frame_name[b.frame], b.row, 2 * b.col, trl_y0, trl_u, trl_v, b.y0, b.u, b.v);
        end
        if (trl_draw[1] && trl_y1 != b.y1) begin
          frame_wrong[b.frame]++;
          wrong_pixels++;
          $display("WRONG cycle %0d frame %s row %0d column %0d: %h, expected %h",
                   cycle, frame_name[b.frame], b.row, 2 * b.col + 1, trl_y1, b.y1);
        end
      end
    end
  end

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
    allow_underrun = 1;

    // FRAME A FROM A COLD CACHE
    // The first frame after reset is not started early, so its walker begins at the output start of
    // frame and falls behind the output.
    overlay_row0 = 12'd0;
    overlay_row1 = 12'd13;
    overlay_col0 = 12'd10;
    overlay_col1 = 12'd119;
    rot_cx       = 12'd130;
    rot_cy       = 12'd7;
    map_ox       = 12'd400;
    map_oy       = 12'd400;
    hitch_angle  = -11'sd480;
    frame_index  = 0;
    send_frame(-480, 1);

    // FRAME B FROM ROW 1 ON A'S TILES
    overlay_row0 = 12'd1;
    overlay_row1 = 12'd5;
    frame_index  = 1;
    send_frame(-480, 1);
    repeat (100) @(negedge clk);
    frame_index = -1;

    for (int k = 0; k < 2; k++) begin
      $display("frame %s: %0d wrong pixels, %0d underruns (%0d in its first overlay row, %0d in its second)",
               frame_name[k], frame_wrong[k], frame_under[k], frame_under_row0[k], frame_under_row1[k]);
    end
    $display("%0d pixels drawn and checked of %0d, %0d underruns", checked_pixels, drawn_pixels, underruns);
    if (errors == 0 && wrong_pixels == 0) begin
      $display("PASS test_remap_behind");
    end else begin
      $display("FAIL test_remap_behind: %0d errors, %0d wrong pixels", errors, wrong_pixels);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL test_remap_behind: timeout");
    $finish;
  end

endmodule
