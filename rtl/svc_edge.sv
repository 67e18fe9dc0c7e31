// Edge unit: Sobel on the hitch region, polar binning of edge pixels into the polar map, and the search trigger.
module svc_edge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        edge_valid,
  input  logic [31:0] edge_data,
  input  logic [9:0]  edge_col,
  input  logic [11:0] edge_row,

  input  logic [11:0] hitch_x0,
  input  logic [11:0] hitch_x1,
  input  logic [11:0] hitch_y0,
  input  logic [11:0] hitch_y1,
  input  logic [11:0] kingpin_x,
  input  logic [11:0] kingpin_y,
  input  logic [10:0] edge_threshold,
  input  logic [11:0] radius_floor,
  input  logic [2:0]  radius_shift,
  input  logic        search_enable,
  input  logic        template_valid,

  output logic        region_end,
  output logic        search_start,
  output logic        template_busy,  // a search of an ended region will read or reads the template
  input  logic        polar_read,
  input  logic [8:0]  polar_index,
  output logic [63:0] polar_word,     // three cycles after polar_read
  input  logic        polar_release,
  output logic        polar_overflow,

  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  // The region's last polar write, if held, reaches the bank 25 cycles after the region's
  // last beat was on edge_*, so the search starts 26 cycles after that beat.
  localparam logic [4:0] DRAIN_LAST = 5'd23;

  localparam logic [7:0] CLEAR_LAST = 8'd199;

  // REGION SELECTION
  logic        in_region;
  logic        region_last;
  logic [9:0]  region_offset;
  logic [11:0] sobel_first_row;

  assign in_region     = edge_valid
                       && (edge_row >= hitch_y0) && (edge_row <= hitch_y1)
                       && ({2'b00, edge_col} >= hitch_x0) && ({2'b00, edge_col} <= hitch_x1);
  assign region_last   = in_region && (edge_row == hitch_y1) && ({2'b00, edge_col} == hitch_x1);
  assign region_offset = edge_col - hitch_x0[9:0];
  assign sobel_first_row = hitch_y0 + 12'd2;

  logic        beat_valid_q;
  logic        beat_last_q;
  logic        beat_search_q;          // search_enable of the frame that holds the region
  logic [15:0] beat_luma_q;
  logic        beat_odd_q;
  logic        beat_end_q;
  logic        beat_sobel_q;
  logic [7:0]  beat_word_q;
  logic [12:0] beat_rel_x_q;           // X = ky - y of the row above, the centre row of the filter

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q  <= 1'b0;
      beat_last_q   <= 1'b0;
      beat_search_q <= 1'b0;
    end else begin
      beat_valid_q <= in_region;
      beat_last_q  <= region_last;
      if (region_last) begin
        beat_search_q <= search_enable;
      end
    end
  end

  // Held until the next region beat, for a pair that ends the row on an even beat
  always_ff @(posedge clk) begin
    if (in_region) begin
      beat_luma_q  <= {edge_data[23:16], edge_data[7:0]};
      beat_odd_q   <= region_offset[0];
      beat_end_q   <= ({2'b00, edge_col} == hitch_x1);
      beat_sobel_q <= (edge_row >= sobel_first_row);
      beat_word_q  <= region_offset[8:1];
      beat_rel_x_q <= {1'b0, kingpin_y} - {1'b0, edge_row} + 13'd1;
    end
  end

  // REGION SETTINGS
  // The stages below work on a pixel up to 30 cycles after its beat, when the next frame's
  // input set may already be active, so they take the settings of the last region beat.
  logic signed [12:0] region_x_base_q;    // 2*HX0 - kx - 1
  logic        [10:0] region_threshold_q;
  logic        [11:0] region_floor_q;
  logic        [2:0]  region_shift_q;

  always_ff @(posedge clk) begin
    if (in_region) begin
      region_x_base_q    <= {1'b0, hitch_x0[10:0], 1'b0} - {1'b0, kingpin_x} - 13'd1;
      region_threshold_q <= edge_threshold;
      region_floor_q     <= radius_floor;
      region_shift_q     <= radius_shift;
    end
  end

  // PAIRS OF BEATS AND LINE BUFFERS
  // A pair is complete at its odd beat. Both line buffers are read then, and written three
  // cycles later with the current word (line 0) and line 0's old word (line 1). A write that
  // meets a read waits in the holding register.
  // An odd-width row ends in a half pair, completed one cycle after its even beat, which may
  // be the cycle of the next row's first beat. Its beat fields are then taken from the pair
  // pipeline. The half column of the two rows above is kept in registers, because back-to-back
  // rows leave no line buffer cycle for it.
  logic [15:0] even_luma_q;
  logic        half_pair_q;
  logic        pair_read;
  logic        pair_done;
  logic [31:0] pair_word;

  always_ff @(posedge clk) begin
    if (beat_valid_q && !beat_odd_q) begin
      even_luma_q <= beat_luma_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_pair_q <= 1'b0;
    end else begin
      half_pair_q <= beat_valid_q && !beat_odd_q && beat_end_q;
    end
  end

  assign pair_read = beat_valid_q && beat_odd_q;
  assign pair_done = pair_read || half_pair_q;
  assign pair_word = half_pair_q ? {even_luma_q, even_luma_q} : {beat_luma_q, even_luma_q};

  logic [2:0]        pair_valid_q;
  logic [2:0]        pair_half_q;
  logic [2:0][31:0]  pair_word_q;
  logic [2:0][7:0]   pair_addr_q;
  logic [2:0]        pair_sobel_q;
  logic [2:0][12:0]  pair_rel_x_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= 3'd0;
    end else begin
      pair_valid_q <= {pair_valid_q[1:0], pair_done};
    end
  end

  always_ff @(posedge clk) begin
    pair_half_q  <= {pair_half_q[1:0], half_pair_q};
    pair_word_q  <= {pair_word_q[1:0], pair_word};
    pair_addr_q  <= {pair_addr_q[1:0], half_pair_q ? pair_addr_q[0] : beat_word_q};
    pair_sobel_q <= {pair_sobel_q[1:0], half_pair_q ? pair_sobel_q[0] : beat_sobel_q};
    pair_rel_x_q <= {pair_rel_x_q[1:0], half_pair_q ? pair_rel_x_q[0] : beat_rel_x_q};
  end

  logic [31:0] line0_rdata;              // row y - 1
  logic [31:0] line1_rdata;              // row y - 2
  logic [15:0] half_mid_q;               // half column of row y - 1
  logic [15:0] half_top_q;               // and of row y - 2

  always_ff @(posedge clk) begin
    if (pair_valid_q[2] && pair_half_q[2]) begin
      half_top_q <= half_mid_q;
      half_mid_q <= pair_word_q[2][15:0];
    end
  end

  // WRITE HOLDING REGISTER
  logic        hold_valid_q;
  logic [7:0]  hold_addr_q;
  logic [31:0] hold_word0_q;
  logic [31:0] hold_word1_q;
  logic        line_new;
  logic        line_write;
  logic [7:0]  line_addr;
  logic [31:0] line_word0;
  logic [31:0] line_word1;

  assign line_new   = pair_valid_q[2] && !pair_half_q[2];
  assign line_write = !pair_read && (hold_valid_q || line_new);
  assign line_addr  = hold_valid_q ? hold_addr_q : pair_addr_q[2];
  assign line_word0 = hold_valid_q ? hold_word0_q : pair_word_q[2];
  assign line_word1 = hold_valid_q ? hold_word1_q : line0_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else if (line_new) begin
      hold_valid_q <= 1'b1;
      if (!pair_read && !hold_valid_q) begin
        hold_valid_q <= 1'b0;
      end
    end else if (!pair_read) begin
      hold_valid_q <= 1'b0;
    end
  end

  // The new write is parked whenever the port is taken, by the read or by the older write
  always_ff @(posedge clk) begin
    if (line_new && (pair_read || hold_valid_q)) begin
      hold_addr_q  <= pair_addr_q[2];
      hold_word0_q <= pair_word_q[2];
      hold_word1_q <= line0_rdata;
    end
  end

  svc_sram_256x32 #(.MASKED(1'b0)) u_line0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (!bist_en && (pair_read || line_write)),
    .we           (!pair_read),
    .addr         (pair_read ? beat_word_q : line_addr),
    .wdata        (line_word0),
    .wmask        ({32{1'b1}}),
    .rdata        (line0_rdata),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  svc_sram_256x32 #(.MASKED(1'b0)) u_line1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (!bist_en && (pair_read || line_write)),
    .we           (!pair_read),
    .addr         (pair_read ? beat_word_q : line_addr),
    .wdata        (line_word1),
    .wmask        ({32{1'b1}}),
    .rdata        (line1_rdata),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // BLOCKS OF 3 ROWS BY 4 PIXELS, TWO PIXELS A CYCLE
  // Block a holds pixels 4a to 4a + 3 of the region. Its first cycle filters pixels 4a - 1
  // and 4a with the last two columns of the block before, its second pixels 4a + 1 and 4a + 2.
  logic              block_first_q;
  logic              block_second_q;
  logic              block_half_q;          // its second cycle has no pixel of the region
  logic [3:0][7:0]   block_top_q;
  logic [3:0][7:0]   block_mid_q;
  logic [3:0][7:0]   block_bot_q;
  logic              block_sobel_q;
  logic [12:0]       block_rel_x_q;
  logic [7:0]        block_addr_q;
  logic [1:0][7:0]   left_top_q;
  logic [1:0][7:0]   left_mid_q;
  logic [1:0][7:0]   left_bot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_first_q  <= 1'b0;
      block_second_q <= 1'b0;
    end else begin
      block_first_q  <= pair_valid_q[2];
      block_second_q <= block_first_q && !block_half_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid_q[2]) begin
      block_top_q   <= pair_half_q[2] ? {2{half_top_q}} : line1_rdata;
      block_mid_q   <= pair_half_q[2] ? {2{half_mid_q}} : line0_rdata;
      block_bot_q   <= pair_word_q[2];
      block_half_q  <= pair_half_q[2];
      block_sobel_q <= pair_sobel_q[2];
      block_rel_x_q <= pair_rel_x_q[2];
      block_addr_q  <= pair_addr_q[2];
    end
    if (block_second_q) begin
      left_top_q <= block_top_q[3:2];
      left_mid_q <= block_mid_q[3:2];
      left_bot_q <= block_bot_q[3:2];
    end
  end

  logic [3:0][7:0] window_top;
  logic [3:0][7:0] window_mid;
  logic [3:0][7:0] window_bot;
  logic [11:0]     window_offset;        // region pixel of the window's first output, plus 1

  assign window_top    = block_second_q ? block_top_q : {block_top_q[1:0], left_top_q};
  assign window_mid    = block_second_q ? block_mid_q : {block_mid_q[1:0], left_mid_q};
  assign window_bot    = block_second_q ? block_bot_q : {block_bot_q[1:0], left_bot_q};
  assign window_offset = {2'b00, block_addr_q, 2'b00} + (block_second_q ? 12'd2 : 12'd0);

  // SOBEL
  // Stage 1: column sums for gx and row differences for gy
  logic              sobel1_valid_q;
  logic [1:0]        sobel1_pixel_q;
  logic [3:0][9:0]   sobel1_column_q;
  logic [3:0][8:0]   sobel1_diff_q;
  logic [12:0]       sobel1_rel_y_q;
  logic [12:0]       sobel1_rel_x_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sobel1_valid_q <= 1'b0;
    end else begin
      sobel1_valid_q <= (block_first_q || block_second_q) && block_sobel_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      sobel1_column_q[c] <= {2'b00, window_top[c]} + {1'b0, window_mid[c], 1'b0} + {2'b00, window_bot[c]};
      sobel1_diff_q[c]   <= {1'b0, window_bot[c]} - {1'b0, window_top[c]};
    end
    // Pixel p is at region offset window_offset - 1 + p. Only the row's first cycle holds a
    // pixel outside the filtered span, because a half block has no second cycle.
    sobel1_pixel_q <= {2{window_offset != 12'd0}};
    sobel1_rel_y_q <= region_x_base_q + {1'b0, window_offset};
    sobel1_rel_x_q <= block_rel_x_q;
  end

  // Stage 2: gradients and the kingpin-relative position
  logic                     sobel2_valid_q;
  logic [1:0]               sobel2_pixel_q;
  logic [1:0][10:0]         sobel2_gx_q;
  logic [1:0][10:0]         sobel2_gy_q;
  logic signed [12:0]       sobel2_rel_x_q;   // X = ky - y
  logic [1:0][12:0]         sobel2_rel_y_q;   // Y = x - kx

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sobel2_valid_q <= 1'b0;
    end else begin
      sobel2_valid_q <= sobel1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      sobel2_gx_q[p] <= {1'b0, sobel1_column_q[p+2]} - {1'b0, sobel1_column_q[p]};
      sobel2_gy_q[p] <= 11'($signed(sobel1_diff_q[p])) + (11'($signed(sobel1_diff_q[p+1])) <<< 1)
                      + 11'($signed(sobel1_diff_q[p+2]));
      sobel2_rel_y_q[p] <= sobel1_rel_y_q + 13'(p);
    end
    sobel2_pixel_q <= sobel1_pixel_q;
    sobel2_rel_x_q <= sobel1_rel_x_q;
  end

  // Stage 3: edge test, which also starts the CORDIC
  logic [1:0][10:0] gx_magnitude;
  logic [1:0][10:0] gy_magnitude;
  logic [1:0]       edge_pixel;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      gx_magnitude[p] = sobel2_gx_q[p][10] ? -sobel2_gx_q[p] : sobel2_gx_q[p];
      gy_magnitude[p] = sobel2_gy_q[p][10] ? -sobel2_gy_q[p] : sobel2_gy_q[p];
      edge_pixel[p]   = sobel2_valid_q && sobel2_pixel_q[p]
                     && (({1'b0, gx_magnitude[p]} + {1'b0, gy_magnitude[p]}) > {1'b0, region_threshold_q});
    end
  end

  // ANGLE AND RADIUS OF EACH PIXEL
  logic [1:0]       polar_used;
  logic [1:0][8:0]  polar_bin;
  logic [1:0][5:0]  polar_bit;

  for (genvar p = 0; p < 2; p++) begin : pixel
    logic               cordic_valid;
    logic        [15:0] cordic_x;
    logic signed [16:0] cordic_z;

    svc_cordic_vector u_cordic (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (edge_pixel[p]),
      .in_x      (sobel2_rel_x_q),
      .in_y      ($signed(sobel2_rel_y_q[p])),
      .out_valid (cordic_valid),
      .out_x     (cordic_x),
      .out_z     (cordic_z)
    );

    svc_polar_bin u_bin (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (cordic_valid),
      .in_x         (cordic_x),
      .in_z         (cordic_z),
      .radius_floor (region_floor_q),
      .radius_shift (region_shift_q),
      .out_used     (polar_used[p]),
      .out_bin      (polar_bin[p]),
      .out_bit      (polar_bit[p])
    );
  end

  // SEQUENCER: CLEAR, COLLECT, DRAIN, SEARCH
  typedef enum logic [2:0] {
    CLEAR   = 3'd0,
    COLLECT = 3'd1,
    DRAIN   = 3'd2,
    SEARCH  = 3'd3,
    BIST    = 3'd4
  } edge_state_t;

  edge_state_t state_q;
  logic [7:0]  clear_addr_q;
  logic [4:0]  drain_q;
  logic        start_q;
  logic        collecting;
  logic        frame_start;
  logic        region_open_q;          // a region began and no search or clear has followed

  assign collecting = (state_q == COLLECT) || (state_q == DRAIN);

  // A start of frame that cuts a region short clears the map, which still holds its edges.
  // The unit has no start-of-frame input, but a pixel beat is at row 0, column 0 only at a
  // start of frame or as the first beat after a reset.
  assign frame_start = edge_valid && (edge_row == 12'd0) && (edge_col == 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_open_q <= 1'b0;
    end else if (state_q != COLLECT) begin
      region_open_q <= 1'b0;
    end else if (in_region) begin
      region_open_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= CLEAR;
      clear_addr_q <= 8'd0;
      drain_q      <= 5'd0;
      start_q      <= 1'b0;
    end else begin
      start_q <= 1'b0;
      if (bist_en) begin
        state_q <= BIST;
      end else begin
        case (state_q)
          CLEAR: begin
            clear_addr_q <= clear_addr_q + 8'd1;
            if (clear_addr_q == CLEAR_LAST) begin
              state_q <= COLLECT;
            end
          end
          COLLECT: begin
            drain_q <= 5'd0;
            if (beat_last_q) begin
              state_q <= DRAIN;
            end else if (frame_start && region_open_q) begin
              clear_addr_q <= 8'd0;
              state_q      <= CLEAR;
            end
          end
          DRAIN: begin
            drain_q <= drain_q + 5'd1;
            if (drain_q == DRAIN_LAST) begin
              if (beat_search_q && template_valid) begin
                start_q <= 1'b1;
                state_q <= SEARCH;
              end else begin
                clear_addr_q <= 8'd0;
                state_q      <= CLEAR;
              end
            end
          end
          SEARCH: begin
            if (polar_release) begin
              clear_addr_q <= 8'd0;
              state_q      <= CLEAR;
            end
          end
          default: begin
            clear_addr_q <= 8'd0;
            state_q      <= CLEAR;
          end
        endcase
      end
    end
  end

  assign region_end    = beat_last_q && (state_q == COLLECT);
  assign search_start  = start_q;
  assign template_busy = (beat_search_q && (region_end || (state_q == DRAIN))) || (state_q == SEARCH);

  // POLAR MAP WRITES
  // Each bank takes one word a cycle: the held write first, then pixel 0, then pixel 1.
  // Writes to the word a bank already takes are merged; one displaced write is held for a
  // cycle and any further one is lost.
  logic              held_valid_q;
  logic              held_bank_q;
  logic [7:0]        held_addr_q;
  logic [63:0]       held_mask_q;

  logic [1:0]        pixel_bank;
  logic [1:0][7:0]   pixel_addr;
  logic [1:0][63:0]  pixel_mask;
  logic [1:0]        pixel_live;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pixel_live[p] = polar_used[p] && collecting;
      pixel_bank[p] = polar_bin[p][0];
      pixel_addr[p] = polar_bin[p][8:1];
      pixel_mask[p] = 64'd1 << polar_bit[p];
    end
  end

  logic        held_live;
  logic        pixel0_hits_held;
  logic        pixel0_moved;
  logic        pixel1_hits_held;
  logic        pixel1_hits_pixel0;
  logic        pixel1_moved;

  assign held_live = held_valid_q && collecting;

  // a pixel meets the held write in its bank: merged on the same word, else displaced
  assign pixel0_hits_held   = held_live && (held_bank_q == pixel_bank[0]);
  assign pixel0_moved       = pixel_live[0] && pixel0_hits_held && (held_addr_q != pixel_addr[0]);
  assign pixel1_hits_held   = held_live && (held_bank_q == pixel_bank[1]);
  assign pixel1_hits_pixel0 = pixel_live[0] && !pixel0_hits_held && (pixel_bank[0] == pixel_bank[1]);
  assign pixel1_moved       = pixel_live[1]
                           && ((pixel1_hits_held && (held_addr_q != pixel_addr[1]))
                           ||  (pixel1_hits_pixel0 && (pixel_addr[0] != pixel_addr[1])));

  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][63:0]  bank_mask;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_write[k] = 1'b0;
      bank_addr[k]  = pixel_addr[1];
      bank_mask[k]  = 64'd0;
      if (held_live && (held_bank_q == k[0])) begin
        bank_write[k] = 1'b1;
        bank_addr[k]  = held_addr_q;
        bank_mask[k]  = held_mask_q;
      end else if (pixel_live[0] && (pixel_bank[0] == k[0])) begin
        bank_write[k] = 1'b1;
        bank_addr[k]  = pixel_addr[0];
      end else if (pixel_live[1] && (pixel_bank[1] == k[0])) begin
        bank_write[k] = 1'b1;
      end
      if (pixel_live[0] && !pixel0_moved && (pixel_bank[0] == k[0])) begin
        bank_mask[k] = bank_mask[k] | pixel_mask[0];
      end
      if (pixel_live[1] && !pixel1_moved && (pixel_bank[1] == k[0])) begin
        bank_mask[k] = bank_mask[k] | pixel_mask[1];
      end
    end
  end

  logic lost;

  assign lost = pixel0_moved && pixel1_moved && (pixel_addr[0] != pixel_addr[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
    end else begin
      held_valid_q <= pixel0_moved || pixel1_moved;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel0_moved) begin
      held_bank_q <= pixel_bank[0];
      held_addr_q <= pixel_addr[0];
      held_mask_q <= pixel_mask[0] | ((pixel1_moved && !lost) ? pixel_mask[1] : 64'd0);
    end else if (pixel1_moved) begin
      held_bank_q <= pixel_bank[1];
      held_addr_q <= pixel_addr[1];
      held_mask_q <= pixel_mask[1];
    end
  end

  logic overflow_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= lost;
    end
  end

  assign polar_overflow = overflow_q;

  // POLAR MAP BANKS
  // The clear wins over everything, the correlator's read over edge writes.
  logic             clearing;
  logic [1:0]       bank_read;
  logic [1:0][63:0] polar_rdata;
  logic [2:0]       read_bank_q;

  assign clearing = (state_q == CLEAR);

  for (genvar k = 0; k < 2; k++) begin : bank
    logic       req;
    logic       we;
    logic [7:0] addr;

    assign bank_read[k] = polar_read && (polar_index[0] == k[0]) && !bist_en;

    always_comb begin
      if (clearing) begin
        req  = !bist_en;
        we   = 1'b1;
        addr = clear_addr_q;
      end else if (bank_read[k]) begin
        req  = 1'b1;
        we   = 1'b0;
        addr = polar_index[8:1];
      end else begin
        req  = bank_write[k];
        we   = 1'b1;
        addr = bank_addr[k];
      end
    end

    svc_sram_256x64 u_polar (
      .clk          (clk),
      .rst_n        (rst_n),
      .req          (req),
      .we           (we),
      .addr         (addr),
      .wdata        ({64{!clearing}}),
      .wmask        (clearing ? {64{1'b1}} : bank_mask[k]),
      .rdata        (polar_rdata[k]),
      .bist_en      (bist_en),
      .bist_req     (bist_req),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_check   (bist_check),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[2+k])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_q <= 3'd0;
    end else begin
      read_bank_q <= {read_bank_q[1:0], polar_index[0]};
    end
  end

  assign polar_word = read_bank_q[2] ? polar_rdata[1] : polar_rdata[0];

  // ASSERTIONS
  block_cycles_apart: assert property (@(posedge clk) disable iff (!rst_n)
      !(block_first_q && block_second_q))
    else $error("two blocks in one filter cycle");

  line_write_kept: assert property (@(posedge clk) disable iff (!rst_n)
      !(line_new && pair_read && hold_valid_q))
    else $error("line buffer write lost");

endmodule
