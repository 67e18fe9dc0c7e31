// Unit test of tile cache invalidation: new map contents, memory BIST and late fills between frames.
module test_remap_invalidate;

  timeunit 1ns;
  timeprecision 1ps;

  `include "remap_port_harness.svh"
  `include "remap_harness.svh"

  // MEMORY BIST
  logic        mbist_start = 1'b0;
  logic        mbist_busy;
  logic [15:0] mbist_result;

  svc_mbist #(
    .SRAMS (8)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (mbist_start),
    .busy         (mbist_busy),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (bist_fail),
    .result       (mbist_result)
  );

  task automatic run_mbist();
    @(negedge clk);
    mbist_start <= 1'b1;
    @(negedge clk);
    mbist_start <= 1'b0;
    @(negedge clk);
    while (mbist_busy) begin
      @(negedge clk);
    end
    if (mbist_result != 16'h5555) begin
      $display("ERROR memory BIST result %h", mbist_result);
      errors++;
    end
  endtask

  // Draws one frame and checks every drawn pixel against the reference.
  task automatic frame(input string name, input bit underruns_allowed, input bit must_draw = 1);
    int drawn_before;
    int checked_before;
    int underruns_before;
    int bursts_before;
    drawn_before     = drawn_pixels;
    checked_before   = checked_pixels;
    underruns_before = underruns;
    bursts_before    = bursts_accepted;
    allow_underrun   = underruns_allowed;
    send_frame(int'(hitch_angle), 1);
    repeat (60) @(posedge clk);
    $display("%s: %0d of %0d pixels drawn, %0d underruns, %0d bursts, %0d errors", name,
             checked_pixels - checked_before, drawn_pixels - drawn_before,
             underruns - underruns_before, bursts_accepted - bursts_before, errors);
    if (must_draw && checked_pixels == checked_before) begin
      $display("ERROR %s drew no pixel", name);
      errors++;
    end
  endtask

  initial begin
    int in_flight;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    @(negedge clk);

    // A 128 x 48 pixel overlay at 0 degrees reads 17 x 13 tiles, which all fit in the cache.
    hitch_angle  = 11'sd0;
    overlay_row0 = 12'd12;
    overlay_row1 = 12'd59;

    // NEW MAP AT THE SAME BASE
    map_generation = 0;
    frame("frame 1, map 0", 0);
    map_generation = 1;
    frame("frame 2, map 1", 0);

    // MEMORY BIST BETWEEN FRAMES
    repeat (100) @(posedge clk);
    run_mbist();
    repeat (100) @(negedge clk);
    frame("frame 3 after memory BIST", 0);

    // MEMORY BIST AFTER THE PREFETCH OF THE FIRST OVERLAY ROW
    // Overlay rows read during the test underrun, and every pixel drawn after it must come from a fresh fill.
    fork
      frame("frame 4 with memory BIST in rows 10 to 23", 1);
      begin
        repeat (10 * (ROW_BEATS + 4)) @(negedge clk);
        run_mbist();
      end
    join

    // FILLS IN FLIGHT ACROSS THE START OF FRAME
    // Frame 5 asks for the tiles of its last rows 1,500 fabric cycles before they return. Frame 6
    // reads the same tiles of a new map in its first rows, so their slots are taken again while the
    // old fills are on their way. Its own fills return 500 cycles after the old ones, so its first
    // row is read in between and must underrun.
    latency_fixed = 1;
    latency_max   = 1500;
    overlay_row0  = 12'd70;
    overlay_row1  = 12'd71;
    map_generation = 2;
    frame("frame 5, map 2, fills late", 1, 0);
    in_flight = burst_addr.size();
    latency_max    = 500;
    overlay_row0   = 12'd4;
    overlay_row1   = 12'd9;
    map_oy         = map_oy + 12'd66;
    map_generation = 3;
    frame("frame 6, map 3, same tiles", 1);
    $display("%0d bursts of frame 5 in flight at the end of its frame", in_flight);
    if (in_flight == 0) begin
      $display("ERROR no fill of frame 5 was in flight when frame 6 began");
      errors++;
    end

    $display("%0d pixels drawn and checked of %0d", checked_pixels, drawn_pixels);
    if (errors == 0) begin
      $display("PASS test_remap_invalidate");
    end else begin
      $display("FAIL test_remap_invalidate: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL test_remap_invalidate: timeout");
    $finish;
  end

endmodule