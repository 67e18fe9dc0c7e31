// Unit test of a tile port flush in mid-frame: every pixel is drawn from its own tiles or counted.
module test_remap_flush;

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

  // FABRIC RESET
  // The slave model is reset with the port. With at_burst set the reset waits for that many bursts
  // outstanding, otherwise it comes while no burst is outstanding.
  task automatic flush_at(input longint start, input int at_burst, input int length);
    while (cycle < start) begin
      @(negedge clk_fabric);
    end
    if (at_burst != 0) begin
      while (burst_addr.size() < at_burst) begin
        @(negedge clk_fabric);
      end
    end else begin
      while (burst_addr.size() != 0 || u_remap.outstanding_q != 9'd0 || !u_remap.gen_on_q) begin
        @(negedge clk_fabric);
      end
    end
    $display("fabric reset in cycle %0d with %0d bursts outstanding", cycle, burst_addr.size());
    fabric_rst_n = 1'b0;
    repeat (length) @(negedge clk_fabric);
    fabric_rst_n = 1'b1;
  endtask

  task automatic flushed_frame(input string name, input int phi8, input int at_burst, input int length);
    int drawn_before;
    int checked_before;
    int errors_before;
    int underruns_before;
    drawn_before     = drawn_pixels;
    checked_before   = checked_pixels;
    errors_before    = errors;
    underruns_before = underruns;
    hitch_angle      = 11'(phi8);
    fork
      flush_at(cycle + 30 * (ROW_BEATS + 4), at_burst, length);
    join_none
    send_frame(phi8, 1);
    wait fork;
    repeat (100) @(posedge clk);
    $display("%s: %0d drawn, %0d checked, %0d underruns, %0d errors", name, drawn_pixels - drawn_before,
             checked_pixels - checked_before, underruns - underruns_before, errors - errors_before);
    // The walker must recover: at most the tiles cut off and those the walker passed during the
    // flush are missing, which is far less than one row of the window.
    if (underruns - underruns_before > 2 * (int'(overlay_col1) - int'(overlay_col0) + 1)) begin
      $display("ERROR %s: %0d underruns", name, underruns - underruns_before);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    @(negedge clk);

    ROW_BEATS      = 220;
    FRAME_ROWS     = 60;
    map_width      = 12'd48;
    map_height     = 12'd96;
    map_ox         = 12'd190;
    map_oy         = 12'd190;
    overlay_row0   = 12'd8;
    overlay_row1   = 12'd56;
    overlay_col0   = 12'd4;
    overlay_col1   = 12'd113;
    rot_cx         = 12'd114;
    rot_cy         = 12'd32;
    latency_max    = 64;
    allow_underrun = 1;

    flushed_frame("flush with bursts outstanding at -60 degrees", -480, 4, 16);
    flushed_frame("flush with no burst outstanding at -60 degrees", -480, 0, 16);
    flushed_frame("flush with bursts outstanding at 40 degrees", 320, 5, 40);
    flushed_frame("flush with no burst outstanding at 20 degrees", 160, 0, 16);

    $display("%0d pixels drawn and checked of %0d, %0d underruns", checked_pixels, drawn_pixels, underruns);
    if (errors == 0) begin
      $display("PASS test_remap_flush");
    end else begin
      $display("FAIL test_remap_flush: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL test_remap_flush: timeout");
    $finish;
  end

endmodule
