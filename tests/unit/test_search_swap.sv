// Template swaps and loads while a search runs: configuration unit, edge unit, correlator and
// peak unit.
`timescale 1ns / 1ps

module test_search_swap;

  parameter int CORR_COLUMNS = 70;

  `include "search_harness.svh"
  `include "search_edge_harness.svh"

  // CONFIGURATION UNIT
  // Only its template port and flags are used. Its frame_start marks the cycle before a
  // start-of-frame beat reaches edge_*.
  logic        cfg_valid = 1'b0;
  logic [7:0]  cfg_addr = 8'd0;
  logic [23:0] cfg_data = 24'd0;
  logic        cfg_last = 1'b0;
  logic        config_frame_start = 1'b0;
  logic        config_tpl_write;
  logic [7:0]  config_tpl_index;
  logic [63:0] config_tpl_data;
  logic        config_active_sel;
  logic        config_valid;
  logic [63:0] status;

  svc_config u_config (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .cfg_last          (cfg_last),
    .frame_start       (config_frame_start),
    .pre_sof_next      (1'b0),
    .template_busy     (template_busy),
    .input_frame_width (),
    .hitch_x0          (),
    .hitch_x1          (),
    .hitch_y0          (),
    .hitch_y1          (),
    .kingpin_x         (),
    .kingpin_y         (),
    .edge_threshold    (),
    .radius_floor      (),
    .radius_shift      (),
    .search_enable     (),
    .blend_alpha       (),
    .frame_width       (),
    .next_output       (),
    .next_early        (),
    .next_active       (),
    .start_kept        (),
    .keep_active       (1'b0),
    .trl_ready         (1'b1),
    .mbist_start       (1'b0),
    .tpl_write         (config_tpl_write),
    .tpl_index         (config_tpl_index),
    .tpl_data          (config_tpl_data),
    .tpl_active_sel    (config_active_sel),
    .template_valid    (config_valid),
    .hitch_angle       (hitch_angle),
    .peak_score        (peak_score),
    .hitch_valid       (hitch_valid),
    .hitch_cycles      (hitch_cycles),
    .polar_overflow    (polar_overflow),
    .axi_error         (1'b0),
    .trl_underrun      (2'd0),
    .power_state       (3'd0),
    .power_lost        (1'b0),
    .row_too_long      (1'b0),
    .queue_overflow    (1'b0),
    .status            (status)
  );

  always @* begin
    tpl_write      = config_tpl_write;
    tpl_index      = config_tpl_index;
    tpl_data       = config_tpl_data;
    tpl_active_sel = config_active_sel;
    template_valid = config_valid;
  end

  // Contents of the two template memories as the writes leave them
  logic [63:0] memory_word [2][160];

  always @(posedge clk) begin
    if (tpl_write) begin
      memory_word[!tpl_active_sel][tpl_index] <= tpl_data;
    end
  end

  // CONFIGURATION BEATS
  task automatic beat(input logic [7:0] addr, input logic [23:0] data, input logic last);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr  = addr;
    cfg_data  = data;
    cfg_last  = last;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_last  = 1'b0;
  endtask

  // A complete packet of the polar map shifted by shift bins
  task automatic template_packet(input int shift);
    beat(8'h20, 24'd0, 1'b0);
    for (int b = 0; b < 160; b++) begin
      beat(8'h21, expected_map[b + shift][23:0], 1'b0);
      beat(8'h22, expected_map[b + shift][47:24], 1'b0);
      beat(8'h23, {8'd0, expected_map[b + shift][63:48]}, b == 159);
    end
  endtask

  task automatic start_of_frame();
    @(negedge clk);
    config_frame_start = 1'b1;
    @(negedge clk);
    config_frame_start = 1'b0;
  endtask

  // STIMULUS
  localparam int ROWS  = 40;
  localparam int WIDTH = 64;

  // A frame whose region ends at its last beat, with CONTROL (swap and search) written after
  // its first row. The template active at the region's last beat is kept for the reference.
  logic region_sel;

  task automatic send_frame();
    for (int r = 0; r < ROWS; r++) begin
      if (r == 0) begin
        config_frame_start = 1'b1;
      end
      for (int c = 0; c < WIDTH; c++) begin
        @(negedge clk);
        config_frame_start = 1'b0;
        edge_valid = 1'b1;
        edge_col   = 10'(c);
        edge_row   = 12'(r);
        edge_data  = {8'h80, luma[r][2*c+1], 8'h80, luma[r][2*c]};
        if ((12'(r) == hitch_y1) && (12'(c) == hitch_x1)) begin
          region_sel = tpl_active_sel;
          for (int b = 0; b < 160; b++) begin
            template_word[b] = memory_word[region_sel][b];
          end
        end
      end
      @(negedge clk);
      edge_valid = 1'b0;
      if (r == 0) begin
        beat(8'h07, 24'h000003, 1'b1);
      end
    end
  endtask

  // The next frame's start of frame gap cycles after the region's last beat, then its first row
  task automatic next_frame(input int gap);
    repeat (gap - 1) @(negedge clk);
    config_frame_start = 1'b1;
    for (int c = 0; c < WIDTH; c++) begin
      @(negedge clk);
      config_frame_start = 1'b0;
      edge_valid = 1'b1;
      edge_col   = 10'(c);
      edge_row   = 12'd0;
      edge_data  = 32'h8050_8050;
    end
    @(negedge clk);
    edge_valid = 1'b0;
  endtask

  int searches = 0;
  int results = 0;

  always @(posedge clk) begin
    if (hitch_done) begin
      results <= results + 1;
    end
  end

  // gap: cycles from the region's last beat to the next start of frame; load: a template
  // packet follows that start of frame
  task automatic swap_during_search(input int gap, input bit load, input int staged_shift,
                                    input int load_shift);
    string name;
    int    results_before;
    int    waited;
    logic  sel_before;
    name = $sformatf("gap %0d%s", gap, load ? ", load" : "");
    template_packet(staged_shift);
    repeat (4) @(negedge clk);
    if (status[43] !== 1'b1) begin
      $error("%s: staged_complete not set", name);
      errors++;
    end
    sel_before     = tpl_active_sel;
    results_before = results;
    send_frame();
    next_frame(gap);
    if (load) begin
      template_packet(load_shift);
    end
    waited = 0;
    while ((results == results_before) && (waited < 3000)) begin
      @(negedge clk);
      waited++;
    end
    if (results == results_before) begin
      $error("%s: no search result", name);
      errors++;
      return;
    end
    searches++;
    reference_search();
    if ((int'($signed(hitch_angle)) != expected_angle) || (int'(peak_score) != expected_score)) begin
      $error("%s: angle %0d score %0d, the template active at the region's end gives angle %0d score %0d",
             name, $signed(hitch_angle), peak_score, expected_angle, expected_score);
      errors++;
    end
    if (region_sel !== sel_before) begin
      $error("%s: the swap came before the region's end", name);
      errors++;
    end
    repeat (40) @(negedge clk);
    if (load) begin
      // the packet started while the swap waited, so the swap waits for the next start of frame
      if ((tpl_active_sel !== sel_before) || (status[43] !== 1'b1)) begin
        $error("%s: active %0d staged_complete %0d after the search, expected %0d and 1", name,
               tpl_active_sel, status[43], sel_before);
        errors++;
      end
      start_of_frame();
      repeat (2) @(negedge clk);
    end
    if ((tpl_active_sel === sel_before) || (status[43] !== 1'b0) || (status[42] !== 1'b1)) begin
      $error("%s: active %0d staged_complete %0d template_valid %0d after the swap", name,
             tpl_active_sel, status[43], status[42]);
      errors++;
    end
    $display("%-16s k* %0d angle %0d score %0d, hitch time %0d cycles", name, expected_k,
             $signed(hitch_angle), peak_score, hitch_cycles);
    repeat (300) @(negedge clk);
  endtask

  initial begin
    reset_design(.shift(3'd2), .pin_x(12'd100), .pin_y(12'd300), .first_row(12'd20), .last_row(12'd39));
    hitch_x1 = 12'(WIDTH - 1);
    draw_frame(ROWS, WIDTH, 0, 0.08, -0.15);
    reference_map(0);

    // the first template, swapped in before any region
    template_packet(126);
    beat(8'h07, 24'h000003, 1'b1);
    start_of_frame();
    repeat (2) @(negedge clk);
    if (template_valid !== 1'b1) begin
      $error("no valid template after the first swap");
      errors++;
    end

    swap_during_search(1, 1'b0, 100, 0);
    swap_during_search(200, 1'b1, 140, 110);
    swap_during_search(PASS_CYCLES / 2, 1'b1, 90, 130);
    swap_during_search(1000, 1'b0, 105, 0);

    if ((searches != 4) || (words_checked != searches * (241 + 159 * PASSES))) begin
      $error("%0d searches, %0d polar words checked", searches, words_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS test_search_swap");
    end else begin
      $display("FAIL test_search_swap: %0d errors", errors);
    end
    $finish;
  end

endmodule
