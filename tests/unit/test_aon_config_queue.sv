module test_aon_config_queue;

  localparam int PRE_SOF_LAG = 2016;   // frame_start to pre_sof_next in the top
  localparam int REFUSE_LAG  = 3;      // frame_start to the delay line's queue_overflow

  `include "aon_config_harness.svh"

  // CYCLE COUNT
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("cycle %0d: %s is %h, expected %h", cycle, what, got, want);
    end
  endtask

  // Output set number n writes fields derived from n, and set 0 is the reset state
  function automatic logic [23:0] pair(input int n, input int field);
    return (n == 0) ? 24'd0 : {12'(16 * n + 2 * field + 1), 12'(16 * n + 2 * field)};
  endfunction

  task automatic check_outputs(input string what, input int n);
    check({what, " overlay rows"}, {overlay_row1, overlay_row0}, pair(n, 0));
    check({what, " overlay cols"}, {overlay_col1, overlay_col0}, pair(n, 1));
    check({what, " rot center"}, {rot_cy, rot_cx}, pair(n, 2));
    check({what, " map origin"}, {map_oy, map_ox}, pair(n, 3));
    check({what, " tile map"}, {map_height, map_width}, pair(n, 4));
    check({what, " tile base"}, tile_base, (n == 0) ? 24'd0 : 24'(n << 8));
    check({what, " blend"}, {blend_enable, blend_alpha}, (n == 0) ? 9'h080 : {1'b1, 8'(n)});
    check({what, " frame width"}, frame_width, (n == 0) ? 10'd320 : 10'(100 + n));
  endtask

  // The trailer's bus carries set n without BLEND.alpha and FRAME_WIDTH
  task automatic check_bus(input string what, input int n, input logic early);
    logic [144:0] want;
    want = {pair(n, 0), pair(n, 1), pair(n, 2), pair(n, 3), (n != 0), 24'(n << 8), pair(n, 4)};
    checks++;
    if (next_output !== want) begin
      errors++;
      $display("cycle %0d: %s: next_output is %h, expected set %0d", cycle, what, next_output, n);
    end
    check({what, " next_early"}, 64'(next_early), 64'(early));
  endtask

  // DRIVERS
  // reach(c) returns at the falling edge before rising edge c, which samples what is driven next
  task automatic reach(input int target);
    if (cycle >= target) begin
      errors++;
      $display("cycle %0d: stimulus planned for cycle %0d is late", cycle, target);
    end
    while (cycle < target - 1) begin
      @(negedge clk);
    end
  endtask

  task automatic beat(input logic [7:0] addr, input logic [23:0] data);
    cfg_valid = 1'b1;
    cfg_addr  = addr;
    cfg_data  = data;
    cfg_last  = 1'b0;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic write_outputs(input int n);
    beat(8'h10, pair(n, 0));
    beat(8'h11, pair(n, 1));
    beat(8'h12, pair(n, 2));
    beat(8'h13, pair(n, 3));
    beat(8'h16, pair(n, 4));
    beat(8'h15, 24'(n << 8));
    beat(8'h14, {15'd0, 1'b1, 8'(n)});
    beat(8'h01, 24'(100 + n));
  endtask

  task automatic frame_at(input int target);
    reach(target);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  // The delay line reports a refused start of frame REFUSE_LAG cycles after frame_start
  task automatic refused_frame_at(input int target);
    frame_at(target);
    reach(target + REFUSE_LAG);
    queue_overflow = 1'b1;
    @(negedge clk);
    queue_overflow = 1'b0;
  endtask

  // Returns at the falling edge after the rising edge that takes pre_sof_next
  task automatic output_frame_at(input int target);
    reach(target);
    pre_sof_next = 1'b1;
    @(negedge clk);
    pre_sof_next = 1'b0;
  endtask

  // RUN
  initial begin
    int origin;
    errors = 0;
    checks = 0;
    reset_design(1'b1);
    check_outputs("reset", 0);

    // Packet between two rows of frame 10 waits for frame 11 in both sets
    write_outputs(1);
    beat(8'h04, 24'h123456);
    origin = cycle + 10;
    frame_at(origin);
    check("kingpin of frame 10", {kingpin_y, kingpin_x}, 24'h123456);
    reach(origin + 600);
    beat(8'h04, 24'h654321);
    beat(8'h02, 24'h050004);
    write_outputs(2);
    check("kingpin after the packet", {kingpin_y, kingpin_x}, 24'h123456);
    output_frame_at(origin + PRE_SOF_LAG);
    check_outputs("frame 10", 1);
    frame_at(origin + 2100);
    check("kingpin of frame 11", {kingpin_y, kingpin_x}, 24'h654321);
    check_outputs("frame 10 while frame 11 enters", 1);
    output_frame_at(origin + 2100 + PRE_SOF_LAG);
    check_outputs("frame 11", 2);

    // Three frames in flight: the third overwrites the second's copy
    write_outputs(3);
    origin = cycle + 10;
    frame_at(origin);
    write_outputs(4);
    frame_at(origin + 500);
    write_outputs(5);
    frame_at(origin + 1000);
    write_outputs(6);
    check_bus("bus before the first of three", 3, 1'b0);
    output_frame_at(origin + PRE_SOF_LAG);
    check_outputs("first of three", 3);
    check_bus("bus at the first of three", 3, 1'b0);
    @(negedge clk);
    check_bus("bus after the first of three", 5, 1'b0);
    output_frame_at(origin + 500 + PRE_SOF_LAG);
    check_outputs("second of three takes the third's set", 5);
    check_bus("bus at the second of three", 5, 1'b0);
    @(negedge clk);
    check_bus("bus with the queue empty", 5, 1'b0);
    output_frame_at(origin + 1000 + PRE_SOF_LAG);
    check_outputs("third of three with the queue empty", 5);
    check_bus("bus at the third of three", 5, 1'b0);
    frame_at(origin + 3500);
    output_frame_at(origin + 3500 + PRE_SOF_LAG);
    check_outputs("next frame", 6);

    // A start of frame refused by the run queue takes no copy
    write_outputs(7);
    origin = cycle + 10;
    frame_at(origin);
    write_outputs(8);
    refused_frame_at(origin + 300);
    write_outputs(9);
    frame_at(origin + 600);
    output_frame_at(origin + PRE_SOF_LAG);
    check_outputs("frame before the refused one", 7);
    output_frame_at(origin + 600 + PRE_SOF_LAG);
    check_outputs("frame after the refused one", 9);

    // Writes just after a start of frame belong to the next frame
    write_outputs(10);
    origin = cycle + 10;
    frame_at(origin);
    beat(8'h12, pair(11, 2));
    frame_at(origin + 2);
    output_frame_at(origin + PRE_SOF_LAG);
    check_outputs("frame before the write", 10);
    output_frame_at(origin + 2 + PRE_SOF_LAG);
    check("rot center of the frame after the write", {rot_cy, rot_cx}, pair(11, 2));
    check("overlay rows of the frame after the write", {overlay_row1, overlay_row0}, pair(10, 0));

    // A copy taken in the cycle of an output start of frame comes after the take
    write_outputs(12);
    origin = cycle + 10;
    frame_at(origin);
    write_outputs(13);
    frame_at(origin + 1000);
    write_outputs(14);
    frame_at(origin + PRE_SOF_LAG - REFUSE_LAG);
    output_frame_at(origin + PRE_SOF_LAG);
    check_outputs("first with a copy in the same cycle", 12);
    output_frame_at(origin + 1000 + PRE_SOF_LAG);
    check_outputs("second with a copy in the same cycle", 13);
    output_frame_at(origin + PRE_SOF_LAG - REFUSE_LAG + PRE_SOF_LAG);
    check_outputs("third with a copy in the same cycle", 14);

    // One cycle earlier the copy finds both places taken
    write_outputs(15);
    origin = cycle + 10;
    frame_at(origin);
    write_outputs(16);
    frame_at(origin + 1000);
    write_outputs(17);
    frame_at(origin + PRE_SOF_LAG - REFUSE_LAG - 1);
    output_frame_at(origin + PRE_SOF_LAG);
    check_outputs("first with a copy one cycle before", 15);
    output_frame_at(origin + 1000 + PRE_SOF_LAG);
    check_outputs("second with a copy one cycle before", 17);
    output_frame_at(origin + PRE_SOF_LAG - REFUSE_LAG - 1 + PRE_SOF_LAG);
    check_outputs("third with a copy one cycle before", 17);

    // An overlay from row 0 to 3 opens an early frame as the oldest queued set with BLEND on
    write_outputs(19);
    beat(8'h10, 24'h014_003);
    origin = cycle + 10;
    frame_at(origin);
    reach(origin + REFUSE_LAG + 2);
    check("rows of the early set", next_output[144:121], 24'h014_003);
    check("early set alone", 64'(next_early), 64'd1);
    check("one set queued", 64'(next_active), 64'd0);
    write_outputs(20);
    frame_at(origin + 500);
    reach(origin + 500 + REFUSE_LAG + 2);
    check("early set with another queued", 64'(next_early), 64'd1);
    check("two sets queued", 64'(next_active), 64'd0);
    output_frame_at(origin + PRE_SOF_LAG);
    check("early set at its start of frame", next_output[144:121], 24'h014_003);
    @(negedge clk);
    check_bus("bus after the early set", 20, 1'b0);
    output_frame_at(origin + 500 + PRE_SOF_LAG);
    beat(8'h10, 24'h014_000);
    beat(8'h14, 24'h000_021);
    frame_at(cycle + 10);
    reach(cycle + REFUSE_LAG + 2);
    check("rows of a set with BLEND off", next_output[144:121], 24'h014_000);
    check("set with BLEND off", 64'(next_early), 64'd0);
    output_frame_at(cycle + 10);

    // Core reset empties the queue and restores the reset set
    write_outputs(18);
    frame_at(cycle + 10);
    frame_at(cycle + 10);
    idle_reset();
    check_outputs("after core reset", 0);
    output_frame_at(cycle + 10);
    check_outputs("output start of frame after core reset", 0);
    frame_at(cycle + 10);
    output_frame_at(cycle + PRE_SOF_LAG);
    check_outputs("frame after core reset", 0);

    $display("test_aon_config_queue: %0d checks", checks);
    if (errors != 0) begin
      $display("%0d passed, %0d failed", 0, 1);
      $fatal(1, "test_aon_config_queue: %0d errors", errors);
    end
    $display("%0d passed, %0d failed", 1, 0);
    $finish;
  end

  task automatic idle_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

endmodule
