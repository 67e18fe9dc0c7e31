// Edge unit, correlator and peak unit on frames that a new start of frame cuts short.
`timescale 1ns / 1ps

module test_search_edge_cut;

  parameter int CORR_COLUMNS = 96;

  localparam int PASSES      = (241 + CORR_COLUMNS - 1) / CORR_COLUMNS;
  localparam int LAST_WIDTH  = 241 - (PASSES - 1) * CORR_COLUMNS;
  localparam int PASS_CYCLES = (PASSES - 1) * (160 + CORR_COLUMNS) + 160 + LAST_WIDTH;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // INPUTS
  logic        edge_valid;
  logic [31:0] edge_data;
  logic [9:0]  edge_col;
  logic [11:0] edge_row;
  logic [11:0] hitch_x0;
  logic [11:0] hitch_x1;
  logic [11:0] hitch_y0;
  logic [11:0] hitch_y1;
  logic [11:0] kingpin_x;
  logic [11:0] kingpin_y;
  logic [10:0] edge_threshold;
  logic [11:0] radius_floor;
  logic [2:0]  radius_shift;
  logic        search_enable;
  logic        template_valid;
  logic        tpl_write;
  logic [7:0]  tpl_index;
  logic [63:0] tpl_data;
  logic        tpl_active_sel;

  // DUT, WIRED AS IN THE TRAILER
  logic        region_end;
  logic        search_start;
  logic        polar_read;
  logic [8:0]  polar_index;
  logic [63:0] polar_word;
  logic        polar_release;
  logic        polar_overflow;
  logic        score_valid;
  logic        score_pair;
  logic [13:0] score_high;
  logic [13:0] score_low;
  logic        score_last;
  logic        hitch_done;
  logic [10:0] hitch_angle;
  logic [13:0] peak_score;
  logic        hitch_valid;
  logic [10:0] hitch_cycles;
  logic        search_busy;
  logic [3:0]  edge_bist_fail;
  logic [1:0]  corr_bist_fail;

  svc_edge u_edge (
    .clk            (clk),
    .rst_n          (rst_n),
    .edge_valid     (edge_valid),
    .edge_data      (edge_data),
    .edge_col       (edge_col),
    .edge_row       (edge_row),
    .hitch_x0       (hitch_x0),
    .hitch_x1       (hitch_x1),
    .hitch_y0       (hitch_y0),
    .hitch_y1       (hitch_y1),
    .kingpin_x      (kingpin_x),
    .kingpin_y      (kingpin_y),
    .edge_threshold (edge_threshold),
    .radius_floor   (radius_floor),
    .radius_shift   (radius_shift),
    .search_enable  (search_enable),
    .template_valid (template_valid),
    .region_end     (region_end),
    .search_start   (search_start),
    .polar_read     (polar_read),
    .polar_index    (polar_index),
    .polar_word     (polar_word),
    .polar_release  (polar_release),
    .polar_overflow (polar_overflow),
    .bist_en        (1'b0),
    .bist_req       (1'b0),
    .bist_we        (1'b0),
    .bist_addr      (8'd0),
    .bist_pattern   (1'b0),
    .bist_check     (1'b0),
    .bist_expect    (1'b0),
    .bist_clear     (1'b0),
    .bist_fail      (edge_bist_fail)
  );

  svc_correlator #(
    .CORR_COLUMNS (CORR_COLUMNS)
  ) u_corr (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .search_start   (search_start),
    .polar_read     (polar_read),
    .polar_index    (polar_index),
    .polar_word     (polar_word),
    .polar_release  (polar_release),
    .tpl_write      (tpl_write),
    .tpl_index      (tpl_index),
    .tpl_data       (tpl_data),
    .tpl_active_sel (tpl_active_sel),
    .score_valid    (score_valid),
    .score_pair     (score_pair),
    .score_high     (score_high),
    .score_low      (score_low),
    .score_last     (score_last),
    .bist_en        (1'b0),
    .bist_req       (1'b0),
    .bist_we        (1'b0),
    .bist_addr      (8'd0),
    .bist_pattern   (1'b0),
    .bist_check     (1'b0),
    .bist_expect    (1'b0),
    .bist_clear     (1'b0),
    .bist_fail      (corr_bist_fail)
  );

  svc_peak u_peak (
    .clk          (clk),
    .rst_n        (rst_n),
    .region_end   (region_end),
    .search_start (search_start),
    .score_valid  (score_valid),
    .score_pair   (score_pair),
    .score_high   (score_high),
    .score_low    (score_low),
    .score_last   (score_last),
    .hitch_done   (hitch_done),
    .hitch_angle  (hitch_angle),
    .peak_score   (peak_score),
    .hitch_valid  (hitch_valid),
    .hitch_cycles (hitch_cycles),
    .search_busy  (search_busy)
  );

  // FRAME AND REFERENCE
  localparam int MAX_WIDTH = 1024;
  localparam int MAX_ROWS  = 128;

  logic [7:0]  luma [MAX_ROWS][2 * MAX_WIDTH];
  logic [63:0] expected_map [400];
  logic [63:0] template_word [160];
  int          edge_pixels;
  int          errors = 0;

  function automatic void polar_point(input int big_x, input int big_y, output int bin,
                                      output int bit_index, output bit used);
    int angles [12] = '{11520, 6801, 3593, 1824, 916, 458, 229, 115, 57, 29, 14, 7};
    int x;
    int y;
    int z;
    int x_new;
    int y_new;
    int r;
    if (big_x >= 0) begin
      x = big_x;
      y = big_y;
      z = 0;
    end else if (big_y >= 0) begin
      x = big_y;
      y = -big_x;
      z = 23040;
    end else begin
      x = -big_y;
      y = big_x;
      z = -23040;
    end
    x = x <<< 2;
    y = y <<< 2;
    for (int i = 0; i < 12; i++) begin
      if (y >= 0) begin
        x_new = x + (y >>> i);
        y_new = y - (x >>> i);
        z     = z + angles[i];
      end else begin
        x_new = x - (y >>> i);
        y_new = y + (x >>> i);
        z     = z - angles[i];
      end
      x = x_new;
      y = y_new;
    end
    r         = (x * 9949) >>> 16;
    bin       = (z + 25600) >>> 7;
    bit_index = (r - int'(radius_floor)) >>> int'(radius_shift);
    used      = (bin >= 0) && (bin <= 399) && (r >= int'(radius_floor)) && (bit_index <= 63);
  endfunction

  // L[y][x] is luma[y - first_row][x]
  task automatic reference_map(input int first_row);
    int hx0;
    int hx1;
    int hy0;
    int hy1;
    hx0 = int'(hitch_x0);
    hx1 = int'(hitch_x1);
    hy0 = int'(hitch_y0);
    hy1 = int'(hitch_y1);
    edge_pixels = 0;
    for (int i = 0; i < 400; i++) begin
      expected_map[i] = 64'd0;
    end
    for (int y = hy0 + 1; y <= hy1 - 1; y++) begin
      for (int x = 2 * hx0 + 1; x <= 2 * hx1; x++) begin
        int gx;
        int gy;
        int bin;
        int bit_index;
        bit used;
        int r;
        r  = y - first_row;
        gx = (int'(luma[r-1][x+1]) + 2 * int'(luma[r][x+1]) + int'(luma[r+1][x+1]))
           - (int'(luma[r-1][x-1]) + 2 * int'(luma[r][x-1]) + int'(luma[r+1][x-1]));
        gy = (int'(luma[r+1][x-1]) + 2 * int'(luma[r+1][x]) + int'(luma[r+1][x+1]))
           - (int'(luma[r-1][x-1]) + 2 * int'(luma[r-1][x]) + int'(luma[r-1][x+1]));
        if (((gx < 0) ? -gx : gx) + ((gy < 0) ? -gy : gy) > int'(edge_threshold)) begin
          edge_pixels++;
          polar_point(int'(kingpin_y) - y, x - int'(kingpin_x), bin, bit_index, used);
          if (used) begin
            expected_map[bin][bit_index] = 1'b1;
          end
        end
      end
    end
  endtask

  // Bright lines through the kingpin on a noisy background
  task automatic draw_frame(input int rows, input int width, input int first_row,
                            input real angle0, input real angle1);
    for (int r = 0; r < rows; r++) begin
      for (int x = 0; x < 2 * width; x++) begin
        real dx;
        real dy;
        real d0;
        real d1;
        dx = real'(x) - real'(kingpin_x);
        dy = real'(kingpin_y) - real'(first_row + r);
        d0 = dx * $cos(angle0) - dy * $sin(angle0);
        d1 = dx * $cos(angle1) - dy * $sin(angle1);
        if ((d0 < 1.5) && (d0 > -1.5)) begin
          luma[r][x] = 8'd220;
        end else if ((d1 < 2.5) && (d1 > -0.5)) begin
          luma[r][x] = 8'd180;
        end else begin
          luma[r][x] = 8'(40 + $urandom_range(60));
        end
      end
    end
  endtask

  // POLAR MAP AS READ BY THE CORRELATOR
  int          read_pipe_index [3];
  bit          allow_lost = 1'b0;     // radius floor below 128: lost writes may leave bits out
  int          overflow_count = 0;
  int          held_count = 0;
  logic [2:0]  read_pipe_valid;
  int          words_checked;
  bit          cut_window = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe_valid <= 3'd0;
    end else begin
      read_pipe_valid <= {read_pipe_valid[1:0], polar_read};
    end
  end

  always_ff @(posedge clk) begin
    read_pipe_index[0] <= int'(polar_index);
    read_pipe_index[1] <= read_pipe_index[0];
    read_pipe_index[2] <= read_pipe_index[1];
    if (read_pipe_valid[2]) begin
      words_checked <= words_checked + 1;
      if (allow_lost ? ((polar_word & ~expected_map[read_pipe_index[2]]) != 64'd0)
                     : (polar_word != expected_map[read_pipe_index[2]])) begin
        $error("P[%0d] = %h, expected %h", read_pipe_index[2], polar_word,
               expected_map[read_pipe_index[2]]);
        errors++;
      end
    end
    if (polar_overflow) begin
      overflow_count <= overflow_count + 1;
      if (!allow_lost) begin
        $error("polar_overflow with the radius floor at or above 128");
        errors++;
      end
    end
    if (u_edge.held_valid_q) begin
      held_count <= held_count + 1;
    end
    // every polar write of a region must reach the map before the search or the clear,
    // except the cut frame's writes that are still in the pipeline at the next start of frame
    if (((u_edge.polar_used != 2'b00) || u_edge.held_valid_q) && !u_edge.collecting && !cut_window) begin
      $error("polar write of the region dropped after its drain");
      errors++;
    end
  end

  // REFERENCE SEARCH
  int expected_k;
  int expected_score;
  int expected_angle;

  function automatic int popcount64(logic [63:0] value);
    int count = 0;
    for (int i = 0; i < 64; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  task automatic reference_search();
    int score [241];
    int m;
    int d;
    int n;
    expected_score = -1;
    for (int k = 0; k < 241; k++) begin
      score[k] = 0;
      for (int b = 0; b < 160; b++) begin
        score[k] += popcount64(template_word[b] & expected_map[b + k]);
      end
      if (score[k] > expected_score) begin
        expected_score = score[k];
        expected_k     = k;
      end
    end
    m = 0;
    if ((expected_k != 0) && (expected_k != 240)) begin
      d = 2 * score[expected_k] - score[expected_k - 1] - score[expected_k + 1];
      n = score[expected_k + 1] - score[expected_k - 1];
      if (d != 0) begin
        m = (4 * n >= 3 * d) ? 2 : (4 * n >= d) ? 1 : (4 * n > -d) ? 0 : (4 * n > -3 * d) ? -1 : -2;
      end
    end
    expected_angle = 4 * (expected_k - 120) + m;
  endtask

  // STIMULUS
  int last_accept_cycle;
  int cycle = 0;
  int searches = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sends rows 0 to last_row, one beat a cycle and one idle cycle after each row. Rows from
  // window_row on come from luma[][], the rest are flat. With cut_beats of 0 or more the last
  // row stops after that many beats, without a row end, and the next frame follows at once.
  task automatic send_frame(input int width, input int window_row, input int last_row,
                            input int cut_beats);
    bit cut;
    cut = (cut_beats >= 0);
    for (int r = 0; r <= last_row; r++) begin
      int beats;
      int line;
      beats = (cut && (r == last_row)) ? cut_beats : width;
      line  = r - window_row;
      if (r == 2) begin
        cut_window = 1'b0;
      end
      for (int c = 0; c < beats; c++) begin
        @(negedge clk);
        edge_valid = 1'b1;
        edge_col   = 10'(c);
        edge_row   = 12'(r);
        if ((line >= 0) && (line < MAX_ROWS)) begin
          edge_data = {8'h80, luma[line][2*c+1], 8'h80, luma[line][2*c]};
        end else begin
          edge_data = 32'h8040_8040;
        end
        if ((12'(r) == hitch_y1) && (12'(c) == hitch_x1)) begin
          // the beat on edge_* was accepted one cycle earlier
          last_accept_cycle = cycle - 1;
        end
      end
      if (!(cut && (r == last_row))) begin
        @(negedge clk);
        edge_valid = 1'b0;
      end
    end
    if (cut) begin
      cut_window = 1'b1;
    end
  endtask

  task automatic check_search(input string name, input bit expect_search);
    int waited;
    waited = 0;
    while (!hitch_done && (waited < 3000)) begin
      @(negedge clk);
      waited++;
    end
    if (!expect_search) begin
      if (hitch_done) begin
        $error("%s: a search ran although none was due", name);
        errors++;
      end
      return;
    end
    if (!hitch_done) begin
      $error("%s: no hitch_done", name);
      errors++;
      return;
    end
    searches++;
    if ((int'($signed(hitch_angle)) != expected_angle) || (int'(peak_score) != expected_score)) begin
      $error("%s: angle %0d score %0d, expected angle %0d score %0d", name, $signed(hitch_angle),
             peak_score, expected_angle, expected_score);
      errors++;
    end
    if (int'(hitch_cycles) != cycle - last_accept_cycle) begin
      $error("%s: hitch_cycles %0d, measured %0d", name, hitch_cycles, cycle - last_accept_cycle);
      errors++;
    end
    $display("%-30s %0d edge pixels, k* %0d angle %0d score %0d, hitch time %0d cycles",
             name, edge_pixels, expected_k, $signed(hitch_angle), peak_score, hitch_cycles);
  endtask

  task automatic load_template(input int shift);
    for (int b = 0; b < 160; b++) begin
      template_word[b] = expected_map[b + shift];
    end
    tpl_active_sel = 1'b1;
    for (int b = 0; b < 160; b++) begin
      @(negedge clk);
      tpl_write = 1'b1;
      tpl_index = 8'(b);
      tpl_data  = template_word[b];
    end
    @(negedge clk);
    tpl_write      = 1'b0;
    tpl_active_sel = 1'b0;
    template_valid = 1'b1;
  endtask

  // A cut frame with its own scene, then a full frame whose map must hold only its own edges
  task automatic cut_then_full(input string name, input int window_row, input int cut_row,
                               input int cut_beats, input real cut_angle0, input real cut_angle1,
                               input real angle0, input real angle1);
    draw_frame(80, 64, window_row, cut_angle0, cut_angle1);
    send_frame(64, window_row, cut_row, cut_beats);
    draw_frame(80, 64, window_row, angle0, angle1);
    reference_map(window_row);
    reference_search();
    send_frame(64, window_row, int'(hitch_y1) + 4, -1);
    check_search(name, 1'b1);
    repeat (300) @(negedge clk);
  endtask

  initial begin
    edge_valid     = 1'b0;
    edge_data      = '0;
    edge_col       = '0;
    edge_row       = '0;
    search_enable  = 1'b1;
    template_valid = 1'b0;
    tpl_write      = 1'b0;
    tpl_index      = '0;
    tpl_data       = '0;
    tpl_active_sel = 1'b0;
    edge_threshold = 11'd256;
    radius_floor   = 12'd128;
    radius_shift   = 3'd1;
    kingpin_x      = 12'd64;
    kingpin_y      = 12'd400;
    hitch_x0       = 12'd6;
    hitch_x1       = 12'd57;
    hitch_y0       = 12'd200;
    hitch_y1       = 12'd260;
    words_checked  = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (300) @(negedge clk);

    // Frame 1 is cut at row 230 before any template is loaded, so no search can run. The
    // template comes from frame 2's scene, with the trailer turned, and is loaded in the gap.
    draw_frame(80, 64, 190, 0.2, -0.15);
    send_frame(64, 190, 230, 30);
    @(negedge clk);
    edge_valid = 1'b0;
    draw_frame(80, 64, 190, -0.1, 0.25);
    reference_map(190);
    load_template(126);
    reference_search();
    send_frame(64, 190, 264, -1);
    check_search("frame 2, after a cut, no template", 1'b1);
    repeat (300) @(negedge clk);

    // Frame 3 is cut at row 245 with the template valid
    cut_then_full("frame 4, after a cut at row 245", 190, 245, 17, 0.3, 0.05, -0.25, 0.1);

    // The region starts 260 cycles after the start of frame, just above the 256 of the rule
    hitch_y0  = 12'd4;
    hitch_y1  = 12'd60;
    kingpin_y = 12'd204;
    cut_then_full("frame 6, region at row 4", 0, 40, 0, 0.15, -0.3, 0.05, -0.2);

    // A cut before the region leaves the map clean
    cut_then_full("frame 8, cut before the region", 0, 2, 10, 0.25, -0.05, -0.15, 0.2);

    if ((searches != 4) || (words_checked != searches * (241 + 159 * PASSES))) begin
      $error("%0d searches, %0d polar words checked", searches, words_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS test_search_edge_cut");
    end else begin
      $display("FAIL test_search_edge_cut: %0d errors", errors);
    end
    $finish;
  end

endmodule
