  // EDGE UNIT, WIRED AS IN THE TRAILER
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
  logic        template_busy;
  logic        polar_overflow;
  logic [3:0]  edge_bist_fail;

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
    .template_busy  (template_busy),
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

  // FRAME AND REFERENCE
  localparam int MAX_WIDTH = 1024;
  localparam int MAX_ROWS  = 128;

  logic [7:0]  luma [MAX_ROWS][2 * MAX_WIDTH];
  logic [63:0] expected_map [400];
  logic [63:0] template_word [160];
  int          edge_pixels;

  function automatic void polar_point(input int big_x, input int big_y, output int bin,
                                      output int bit_index, output bit used);
    int x;
    int z;
    polar_model(big_x, big_y, int'(radius_floor), int'(radius_shift), x, z, bin, bit_index, used);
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
  bit          cut_window = 1'b0;     // from a cut to row 2 of the next frame
  int          words_checked;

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

  // CYCLE COUNT
  int last_accept_cycle;
  int cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // TEMPLATE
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

  // RESET
  task automatic reset_design(input logic [2:0] shift, input logic [11:0] pin_x, input logic [11:0] pin_y,
                              input logic [11:0] first_row, input logic [11:0] last_row);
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
    radius_shift   = shift;
    kingpin_x      = pin_x;
    kingpin_y      = pin_y;
    hitch_x0       = 12'd6;
    hitch_x1       = 12'd57;
    hitch_y0       = first_row;
    hitch_y1       = last_row;
    words_checked  = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (300) @(negedge clk);
  endtask

  // SEARCH RESULT
  // searched is set only where a due search has finished, so that its result can be checked
  task automatic wait_search(input string name, input bit expect_search, output bit searched);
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
      searched = 1'b0;
      return;
    end
    if (!hitch_done) begin
      $error("%s: no hitch_done", name);
      errors++;
      searched = 1'b0;
      return;
    end
    searched = 1'b1;
  endtask
