module test_aon_config;

  `include "aon_config_harness.svh"

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("%0t: %s is %h, expected %h", $time, what, got, want);
    end
  endtask

  // Fields of the status word
  function automatic logic [63:0] field(input int low, input int width);
    return (status >> low) & ((64'd1 << width) - 64'd1);
  endfunction

  // TEMPLATE WRITES
  // Every tpl_write is compared with the word that the packet sent at that index
  logic [63:0] sent_word [256];
  int          writes_seen;

  always @(posedge clk) begin
    if (rst_n && tpl_write) begin
      writes_seen++;
      if (tpl_data !== sent_word[tpl_index]) begin
        errors++;
        $display("%0t: tpl_write index %0d data %h, expected %h", $time, tpl_index, tpl_data, sent_word[tpl_index]);
      end
    end
  end

  // DRIVERS
  // Inputs change at the falling edge, and a beat or pulse lasts one cycle
  task automatic beat(input logic [7:0] addr, input logic [23:0] data, input logic last);
    cfg_valid = 1'b1;
    cfg_addr  = addr;
    cfg_data  = data;
    cfg_last  = last;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_last  = 1'b0;
  endtask

  task automatic frame();
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  task automatic output_frame();
    pre_sof_next = 1'b1;
    @(negedge clk);
    pre_sof_next = 1'b0;
  endtask

  task automatic pulse_mbist();
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic template_words(input int first, input int count, input logic last);
    for (int i = first; i < first + count; i++) begin
      logic [63:0] word;
      word = {$urandom, $urandom};
      sent_word[i[7:0]] = word;
      beat(8'h21, word[23:0], 1'b0);
      beat(8'h22, word[47:24], 1'b0);
      beat(8'h23, {8'd0, word[63:48]}, last && (i == first + count - 1));
    end
  endtask

  task automatic template_packet(input int words, input logic with_start);
    if (with_start) begin
      beat(8'h20, 24'd0, words == 0);
    end
    template_words(0, words, 1'b1);
  endtask

  function automatic logic staged_complete();
    return status[43];
  endfunction

  // RUN
  initial begin
    int writes_before;
    logic sel;
    void'($urandom(5));
    errors = 0;
    checks = 0;
    writes_seen = 0;
    reset_design(1'b0);

    // Reset values
    check("input_frame_width", input_frame_width, 320);
    check("frame_width", frame_width, 320);
    check("edge_threshold", edge_threshold, 256);
    check("radius_floor", radius_floor, 128);
    check("radius_shift", radius_shift, 1);
    check("blend_alpha", blend_alpha, 128);
    check("blend_enable", blend_enable, 0);
    check("search_enable", search_enable, 0);
    check("hitch_x1", hitch_x1, 0);
    check("tile_base", tile_base, 0);
    check("status", status, 0);
    check("tpl_active_sel", tpl_active_sel, 0);

    // Input set waits for the start of frame
    beat(8'h01, 24'hfff123, 1'b0);
    beat(8'h02, 24'h234567, 1'b0);
    beat(8'h03, 24'h345678, 1'b0);
    beat(8'h04, 24'h456789, 1'b0);
    beat(8'h05, 24'hfff7ff, 1'b0);
    beat(8'h06, 24'h00a064, 1'b0);
    beat(8'h07, 24'h000001, 1'b1);
    beat(8'h08, 24'h000111, 1'b0);
    beat(8'h00, 24'h000222, 1'b1);
    check("input_frame_width before sof", input_frame_width, 320);
    check("hitch_x0 before sof", hitch_x0, 0);
    check("search_enable before sof", search_enable, 0);
    frame_start = 1'b1;
    @(posedge clk);
    #1;
    check("input_frame_width at sof", input_frame_width, 10'h123);
    @(negedge clk);
    frame_start = 1'b0;
    check("hitch_x0", hitch_x0, 12'h567);
    check("hitch_x1", hitch_x1, 12'h234);
    check("hitch_y0", hitch_y0, 12'h678);
    check("hitch_y1", hitch_y1, 12'h345);
    check("kingpin_x", kingpin_x, 12'h789);
    check("kingpin_y", kingpin_y, 12'h456);
    check("edge_threshold", edge_threshold, 11'h7ff);
    check("radius_floor clamped", radius_floor, 128);
    check("radius_shift", radius_shift, 3'd2);
    check("search_enable", search_enable, 1);
    check("frame_width keeps the output copy", frame_width, 320);
    beat(8'h06, 24'h0031f4, 1'b1);
    frame();
    check("radius_floor", radius_floor, 12'h1f4);
    check("radius_shift", radius_shift, 3'd3);

    // Output set follows its frame through the delay line
    beat(8'h10, 24'h00a005, 1'b0);
    beat(8'h11, 24'h07f040, 1'b0);
    beat(8'h12, 24'h123456, 1'b0);
    beat(8'h13, 24'h654321, 1'b0);
    beat(8'h14, 24'hfff140, 1'b0);
    beat(8'h15, 24'habcdef, 1'b0);
    beat(8'h16, 24'h020030, 1'b1);
    output_frame();
    output_frame();
    check("overlay_row0 of the two earlier frames", overlay_row0, 0);
    check("frame_width of the two earlier frames", frame_width, 10'h123);
    frame();
    idle(3);
    check("blend_alpha before pre_sof", blend_alpha, 128);
    check("overlay_row0 before pre_sof", overlay_row0, 0);
    output_frame();
    check("overlay_row0", overlay_row0, 12'h005);
    check("overlay_row1", overlay_row1, 12'h00a);
    check("overlay_col0", overlay_col0, 12'h040);
    check("overlay_col1", overlay_col1, 12'h07f);
    check("rot_cx", rot_cx, 12'h456);
    check("rot_cy", rot_cy, 12'h123);
    check("map_ox", map_ox, 12'h321);
    check("map_oy", map_oy, 12'h654);
    check("blend_alpha", blend_alpha, 8'h40);
    check("blend_enable", blend_enable, 1);
    check("tile_base", tile_base, 24'habcdef);
    check("map_width", map_width, 12'h030);
    check("map_height", map_height, 12'h020);
    check("frame_width", frame_width, 10'h123);
    check("input set unchanged by pre_sof", hitch_x0, 12'h567);

    // Template words while the trailer is off are dropped
    template_packet(3, 1'b1);
    check("no template write while off", writes_seen, 0);
    check("template_dropped", status[44], 1);
    check("staged_complete while off", staged_complete(), 0);
    beat(8'h30, 24'h000000, 1'b1);
    check("STATUS_CLEAR with bit 0 low", status[44], 1);
    beat(8'h30, 24'h000001, 1'b1);
    check("STATUS_CLEAR", status[44], 0);

    // A complete packet sets staged_complete and swaps one cycle after the next start of frame
    trl_ready = 1'b1;
    idle(2);
    template_packet(160, 1'b1);
    idle(1);
    check("template writes", writes_seen, 160);
    check("staged_complete", staged_complete(), 1);
    check("template_valid before swap", template_valid, 0);
    frame();
    check("no swap without CONTROL.swap", tpl_active_sel, 0);
    beat(8'h07, 24'h000003, 1'b1);
    frame();
    check("no swap at the start of frame", tpl_active_sel, 0);
    idle(1);
    check("tpl_active_sel after swap", tpl_active_sel, 1);
    check("template_valid after swap", template_valid, 1);
    check("staged_complete after swap", staged_complete(), 0);
    check("status template_valid", status[42], 1);
    frame();
    check("swap clears itself", tpl_active_sel, 1);
    check("search_enable kept", search_enable, 1);

    // Short, long and open-ended packets do not count
    writes_seen = 0;
    template_packet(159, 1'b1);
    check("159 words", staged_complete(), 0);
    template_packet(161, 1'b1);
    check("161 words", staged_complete(), 0);
    template_packet(160, 1'b0);
    check("no TPL_START", staged_complete(), 0);
    template_packet(160, 1'b1);
    check("complete again", staged_complete(), 1);
    beat(8'h20, 24'd0, 1'b0);
    check("TPL_START empties the staged memory", staged_complete(), 0);
    beat(8'h01, 24'd320, 1'b1);

    // The trailer leaving ready in mid-packet spoils the packet and clears the flags
    beat(8'h20, 24'd0, 1'b0);
    template_words(0, 80, 1'b0);
    trl_ready = 1'b0;
    idle(1);
    check("template_valid cleared when not ready", template_valid, 0);
    trl_ready = 1'b1;
    idle(1);
    template_words(80, 80, 1'b1);
    check("packet across a power gap", staged_complete(), 0);
    check("no drop flag while ready", status[44], 0);

    // A swap request waits for a complete packet, then MBIST clears both flags
    sel = tpl_active_sel;
    beat(8'h07, 24'h000002, 1'b1);
    frame();
    check("swap waits", tpl_active_sel, sel);
    template_packet(160, 1'b1);
    frame();
    idle(1);
    check("late swap", tpl_active_sel, !sel);
    check("search_enable from CONTROL", search_enable, 0);
    check("template_valid after late swap", template_valid, 1);

    // A due swap waits while the template is busy, and a rewrite of CONTROL does not cancel it
    template_packet(160, 1'b1);
    beat(8'h07, 24'h000003, 1'b1);
    sel = tpl_active_sel;
    template_busy = 1'b1;
    frame();
    idle(300);
    check("swap waits while busy", tpl_active_sel, sel);
    check("staged_complete while the swap waits", staged_complete(), 1);
    check("template_valid while the swap waits", template_valid, 1);
    beat(8'h07, 24'h000001, 1'b1);
    idle(10);
    template_busy = 1'b0;
    check("swap waits until busy falls", tpl_active_sel, sel);
    idle(1);
    check("swap once not busy", tpl_active_sel, !sel);
    check("staged_complete after the waiting swap", staged_complete(), 0);

    // A TPL_START while the swap waits loads the staged memory and cancels the swap until the
    // packet is complete and a start of frame follows
    template_packet(160, 1'b1);
    beat(8'h07, 24'h000003, 1'b1);
    sel = tpl_active_sel;
    template_busy = 1'b1;
    frame();
    idle(5);
    writes_before = writes_seen;
    template_packet(160, 1'b1);
    idle(1);
    check("load while the swap waits", writes_seen - writes_before, 160);
    check("active memory kept during the load", tpl_active_sel, sel);
    template_busy = 1'b0;
    idle(2);
    check("TPL_START cancels the waiting swap", tpl_active_sel, sel);
    check("staged_complete after the load", staged_complete(), 1);
    frame();
    idle(1);
    check("swap at the next start of frame", tpl_active_sel, !sel);

    template_packet(160, 1'b1);
    check("staged again", staged_complete(), 1);
    pulse_mbist();
    check("MBIST clears template_valid", template_valid, 0);
    check("MBIST clears staged_complete", staged_complete(), 0);

    // Status word
    hitch_angle  = 11'h5a5;
    peak_score   = 14'h2bcd;
    hitch_valid  = 1'b1;
    hitch_cycles = 11'h3c3;
    power_state  = 3'd2;
    idle(1);
    check("hitch_angle", field(0, 11), 11'h5a5);
    check("peak_score", field(11, 14), 14'h2bcd);
    check("hitch_valid", field(41, 1), 1);
    check("power_state", field(50, 3), 2);
    check("hitch_cycles", field(53, 11), 11'h3c3);
    row_too_long = 1'b1;
    idle(1);
    row_too_long = 1'b0;
    queue_overflow = 1'b1;
    idle(1);
    queue_overflow = 1'b0;
    polar_overflow = 1'b1;
    idle(1);
    polar_overflow = 1'b0;
    axi_error = 1'b1;
    idle(1);
    axi_error = 1'b0;
    power_lost = 1'b1;
    idle(3);
    check("sticky bits", field(45, 5), 5'b11111);
    beat(8'h30, 24'h000001, 1'b1);
    check("sticky bits cleared", field(44, 6), 0);
    idle(3);
    check("power_lost level does not set again", field(49, 1), 0);
    power_lost = 1'b0;

    trl_underrun = 2'b11;
    idle(5);
    trl_underrun = 2'b01;
    idle(3);
    trl_underrun = 2'b00;
    idle(2);
    check("underrun_count", field(25, 16), 13);
    trl_underrun = 2'b11;
    idle(32800);
    trl_underrun = 2'b00;
    idle(2);
    check("underrun_count saturates", field(25, 16), 16'hffff);
    beat(8'h30, 24'h000001, 1'b1);
    idle(2);
    check("underrun_count cleared", field(25, 16), 0);

    $display("test_aon_config: %0d checks", checks);
    if (errors != 0) begin
      $display("%0d passed, %0d failed", 0, 1);
      $fatal(1, "test_aon_config: %0d errors", errors);
    end
    $display("%0d passed, %0d failed", 1, 0);
    $finish;
  end

endmodule
