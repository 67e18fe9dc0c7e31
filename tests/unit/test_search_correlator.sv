// Testbench of the correlator and peak unit against scores and refinement computed here.
`timescale 1ns / 1ps

module test_search_correlator;

  parameter int CORR_COLUMNS = 96;

  // Cycles from the region's last beat on edge_* to search_start in the edge unit
  localparam int EDGE_DRAIN = 26;

  `include "search_harness.svh"

  // POLAR MAP MODEL WITH THE EDGE UNIT'S READ LATENCY
  logic [63:0] polar_map [400];
  logic [63:0] polar_pipe [3];

  always_ff @(posedge clk) begin
    polar_pipe[0] <= polar_read ? polar_map[polar_index] : 64'hdead_beef_dead_beef;
    polar_pipe[1] <= polar_pipe[0];
    polar_pipe[2] <= polar_pipe[1];
    if (polar_read && (polar_index > 9'd399)) begin
      $error("polar read outside the map: %0d", polar_index);
      errors++;
    end
  end

  assign polar_word = polar_pipe[2];

  // REFERENCE
  logic [63:0] template_word [160];
  int          expected_score [241];
  int          expected_k;
  int          expected_angle;
  int          offset_seen [5];

  task automatic compute_reference();
    int best;
    int d;
    int n;
    int m;
    for (int k = 0; k < 241; k++) begin
      expected_score[k] = 0;
      for (int b = 0; b < 160; b++) begin
        expected_score[k] += popcount64(template_word[b] & polar_map[b + k]);
      end
    end
    best = -1;
    for (int k = 0; k < 241; k++) begin
      if (expected_score[k] > best) begin
        best = expected_score[k];
        expected_k = k;
      end
    end
    m = 0;
    if ((expected_k != 0) && (expected_k != 240)) begin
      d = 2 * best - expected_score[expected_k - 1] - expected_score[expected_k + 1];
      n = expected_score[expected_k + 1] - expected_score[expected_k - 1];
      if (d != 0) begin
        if (4 * n >= 3 * d) begin
          m = 2;
        end else if (4 * n >= d) begin
          m = 1;
        end else if (4 * n > -d) begin
          m = 0;
        end else if (4 * n > -3 * d) begin
          m = -1;
        end else begin
          m = -2;
        end
      end
    end
    offset_seen[m + 2]++;
    expected_angle = 4 * (expected_k - 120) + m;
    if (expected_angle > 480) begin
      expected_angle = 480;
    end
    if (expected_angle < -480) begin
      expected_angle = -480;
    end
  endtask

  // SCORE MONITOR
  int seen_k;
  int seen_count;

  always_ff @(posedge clk) begin
    if (score_valid) begin
      if (score_high != 14'(expected_score[seen_k])) begin
        $error("S[%0d] = %0d, expected %0d", seen_k, score_high, expected_score[seen_k]);
        errors++;
      end
      if (score_pair && (score_low != 14'(expected_score[seen_k - 1]))) begin
        $error("S[%0d] = %0d, expected %0d", seen_k - 1, score_low, expected_score[seen_k - 1]);
        errors++;
      end
      seen_k     <= seen_k - (score_pair ? 2 : 1);
      seen_count <= seen_count + (score_pair ? 2 : 1);
    end
  end

  // STIMULUS
  task automatic load_template(input logic active);
    tpl_active_sel = active;
    for (int b = 0; b < 160; b++) begin
      @(negedge clk);
      tpl_write = 1'b1;
      tpl_index = 8'(b);
      tpl_data  = template_word[b];
    end
    @(negedge clk);
    tpl_write = 1'b0;
    // the swap, as at a start of frame
    tpl_active_sel = !active;
  endtask

  task automatic run_search(input string name);
    int start_cycle;
    int cycle;
    compute_reference();
    seen_k     = 240;
    seen_count = 0;
    @(negedge clk);
    region_end = 1'b1;
    @(negedge clk);
    region_end = 1'b0;
    repeat (EDGE_DRAIN - 2) @(negedge clk);
    search_start = 1'b1;
    @(negedge clk);
    search_start = 1'b0;
    start_cycle = 0;
    cycle = 1;
    while (!hitch_done && (cycle < 4000)) begin
      @(negedge clk);
      cycle++;
    end
    if (!hitch_done) begin
      $error("%s: no hitch_done", name);
      errors++;
      return;
    end
    if (seen_count != 241) begin
      $error("%s: %0d scores seen", name, seen_count);
      errors++;
    end
    if (int'($signed(hitch_angle)) != expected_angle) begin
      $error("%s: angle %0d, expected %0d (k* %0d)", name, $signed(hitch_angle), expected_angle, expected_k);
      errors++;
    end
    if (peak_score != 14'(expected_score[expected_k])) begin
      $error("%s: peak score %0d, expected %0d", name, peak_score, expected_score[expected_k]);
      errors++;
    end
    if (!hitch_valid) begin
      $error("%s: hitch_valid low", name);
      errors++;
    end
    if (int'(hitch_cycles) > BOUND) begin
      $error("%s: hitch time %0d over the bound %0d", name, hitch_cycles, BOUND);
      errors++;
    end
    $display("%-14s k* %3d angle %4d score %5d search %4d cycles, hitch time %4d (passes %0d, pass cycles %0d, bound %0d)",
             name, expected_k, $signed(hitch_angle), peak_score, cycle, hitch_cycles, PASSES, PASS_CYCLES, BOUND);
    @(negedge clk);
    if (hitch_done) begin
      $error("%s: hitch_done longer than one cycle", name);
      errors++;
    end
    repeat (20) @(negedge clk);
    if (u_corr.gate_q) begin
      $error("%s: clock gate still enabled", name);
      errors++;
    end
  endtask

  task automatic make_shifted_map(input int offset, input int noise);
    for (int i = 0; i < 400; i++) begin
      polar_map[i] = 64'd0;
    end
    for (int b = 0; b < 160; b++) begin
      polar_map[b + offset] = template_word[b];
    end
    for (int i = 0; i < noise; i++) begin
      int word;
      int bit_index;
      word      = $urandom_range(399);
      bit_index = $urandom_range(63);
      polar_map[word][bit_index] = !polar_map[word][bit_index];
    end
  endtask

  task automatic random_template(input int density);
    for (int b = 0; b < 160; b++) begin
      template_word[b] = {$urandom, $urandom};
      for (int j = 1; j < density; j++) begin
        template_word[b] &= {$urandom, $urandom};
      end
    end
  endtask

  initial begin
    search_start   = 1'b0;
    region_end     = 1'b0;
    tpl_write      = 1'b0;
    tpl_index      = 8'd0;
    tpl_data       = 64'd0;
    tpl_active_sel = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    $display("CORR_COLUMNS %0d", CORR_COLUMNS);

    random_template(2);
    load_template(1'b0);
    make_shifted_map(137, 300);
    run_search("offset 137");

    make_shifted_map(0, 50);
    run_search("offset 0");

    make_shifted_map(240, 50);
    run_search("offset 240");

    random_template(1);
    load_template(1'b1);
    for (int t = 0; t < 6; t++) begin
      make_shifted_map($urandom_range(240), 2000);
      run_search($sformatf("random %0d", t));
    end

    // A single template word makes S[k] = popcount(P[k]), so the peak and its
    // neighbours can be set for every quarter-bin offset and its boundaries.
    for (int b = 0; b < 160; b++) begin
      template_word[b] = (b == 0) ? 64'hffff_ffff_ffff_ffff : 64'd0;
    end
    load_template(1'b0);
    for (int t = 0; t < 9; t++) begin
      static int above [9] = '{40, 45, 50, 55, 59, 59, 57, 55, 53};
      static int below [9] = '{59, 55, 50, 45, 40, 53, 55, 57, 59};
      int centre;
      centre = 20 + 25 * t;
      for (int i = 0; i < 400; i++) begin
        int height;
        height = $urandom_range(30);
        if (i == centre) begin
          height = 60;
        end else if (i == centre + 1) begin
          height = above[t];
        end else if (i == centre - 1) begin
          height = below[t];
        end
        polar_map[i] = (height == 0) ? 64'd0 : (64'hffff_ffff_ffff_ffff >> (64 - height));
      end
      run_search($sformatf("peak shape %0d", t));
    end

    for (int i = 0; i < 400; i++) begin
      polar_map[i] = 64'd0;
    end
    run_search("empty map");

    for (int i = 0; i < 400; i++) begin
      polar_map[i] = 64'hffff_ffff_ffff_ffff;
    end
    run_search("full map");

    for (int m = 0; m < 5; m++) begin
      if (offset_seen[m] == 0) begin
        $error("refinement offset %0d never occurred", m - 2);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS test_search_correlator CORR_COLUMNS %0d", CORR_COLUMNS);
    end else begin
      $display("FAIL test_search_correlator CORR_COLUMNS %0d: %0d errors", CORR_COLUMNS, errors);
    end
    $finish;
  end

endmodule
