// Configuration registers, template load path and flags, and the status word.
module svc_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [23:0] cfg_data,
  input  logic        cfg_last,
  input  logic        frame_start,
  input  logic        pre_sof_next,
  input  logic        template_busy,

  output logic [9:0]  input_frame_width,
  output logic [11:0] hitch_x0,
  output logic [11:0] hitch_x1,
  output logic [11:0] hitch_y0,
  output logic [11:0] hitch_y1,
  output logic [11:0] kingpin_x,
  output logic [11:0] kingpin_y,
  output logic [10:0] edge_threshold,
  output logic [11:0] radius_floor,
  output logic [2:0]  radius_shift,
  output logic        search_enable,

  output logic [7:0]  blend_alpha,
  output logic [9:0]  frame_width,
  output logic [144:0] next_output,   // output set without BLEND.alpha and FRAME_WIDTH
  output logic        next_early,     // the set the next frame takes has BLEND on and OR0 below 4
  output logic        next_active,    // the queue is empty, so the next frame keeps the active set
  output logic        start_kept,     // a start of frame that the delay line keeps queues its copy
  input  logic        keep_active,    // the next output frame keeps the active set

  input  logic        trl_ready,
  input  logic        mbist_start,
  output logic        tpl_write,
  output logic [7:0]  tpl_index,
  output logic [63:0] tpl_data,
  output logic        tpl_active_sel,
  output logic        template_valid,

  input  logic [10:0] hitch_angle,
  input  logic [13:0] peak_score,
  input  logic        hitch_valid,
  input  logic [10:0] hitch_cycles,
  input  logic        polar_overflow,
  input  logic        axi_error,
  input  logic [1:0]  trl_underrun,
  input  logic [2:0]  power_state,
  input  logic        power_lost,
  input  logic        row_too_long,
  input  logic        queue_overflow,
  output logic [63:0] status
);

  localparam logic [7:0] ADDR_FRAME_WIDTH  = 8'h01;
  localparam logic [7:0] ADDR_HITCH_COLS   = 8'h02;
  localparam logic [7:0] ADDR_HITCH_ROWS   = 8'h03;
  localparam logic [7:0] ADDR_KINGPIN      = 8'h04;
  localparam logic [7:0] ADDR_EDGE         = 8'h05;
  localparam logic [7:0] ADDR_RADIUS       = 8'h06;
  localparam logic [7:0] ADDR_CONTROL      = 8'h07;
  localparam logic [7:0] ADDR_OVERLAY_ROWS = 8'h10;
  localparam logic [7:0] ADDR_OVERLAY_COLS = 8'h11;
  localparam logic [7:0] ADDR_ROT_CENTER   = 8'h12;
  localparam logic [7:0] ADDR_MAP_ORIGIN   = 8'h13;
  localparam logic [7:0] ADDR_BLEND        = 8'h14;
  localparam logic [7:0] ADDR_TILE_BASE    = 8'h15;
  localparam logic [7:0] ADDR_TILE_MAP     = 8'h16;
  localparam logic [7:0] ADDR_TPL_START    = 8'h20;
  localparam logic [7:0] ADDR_TPL_DATA0    = 8'h21;
  localparam logic [7:0] ADDR_TPL_DATA1    = 8'h22;
  localparam logic [7:0] ADDR_TPL_DATA2    = 8'h23;
  localparam logic [7:0] ADDR_STATUS_CLEAR = 8'h30;

  localparam logic [8:0] TEMPLATE_WORDS = 9'd160;
  localparam logic [11:0] RADIUS_MIN    = 12'd128;

  // ADDRESS DECODE
  logic write_frame_width;
  logic write_hitch_cols;
  logic write_hitch_rows;
  logic write_kingpin;
  logic write_edge;
  logic write_radius;
  logic write_control;
  logic write_overlay_rows;
  logic write_overlay_cols;
  logic write_rot_center;
  logic write_map_origin;
  logic write_blend;
  logic write_tile_base;
  logic write_tile_map;
  logic write_tpl_start;
  logic write_tpl_data0;
  logic write_tpl_data1;
  logic write_tpl_data2;
  logic status_clear;

  assign write_frame_width  = cfg_valid & (cfg_addr == ADDR_FRAME_WIDTH);
  assign write_hitch_cols   = cfg_valid & (cfg_addr == ADDR_HITCH_COLS);
  assign write_hitch_rows   = cfg_valid & (cfg_addr == ADDR_HITCH_ROWS);
  assign write_kingpin      = cfg_valid & (cfg_addr == ADDR_KINGPIN);
  assign write_edge         = cfg_valid & (cfg_addr == ADDR_EDGE);
  assign write_radius       = cfg_valid & (cfg_addr == ADDR_RADIUS);
  assign write_control      = cfg_valid & (cfg_addr == ADDR_CONTROL);
  assign write_overlay_rows = cfg_valid & (cfg_addr == ADDR_OVERLAY_ROWS);
  assign write_overlay_cols = cfg_valid & (cfg_addr == ADDR_OVERLAY_COLS);
  assign write_rot_center   = cfg_valid & (cfg_addr == ADDR_ROT_CENTER);
  assign write_map_origin   = cfg_valid & (cfg_addr == ADDR_MAP_ORIGIN);
  assign write_blend        = cfg_valid & (cfg_addr == ADDR_BLEND);
  assign write_tile_base    = cfg_valid & (cfg_addr == ADDR_TILE_BASE);
  assign write_tile_map     = cfg_valid & (cfg_addr == ADDR_TILE_MAP);
  assign write_tpl_start    = cfg_valid & (cfg_addr == ADDR_TPL_START);
  assign write_tpl_data0    = cfg_valid & (cfg_addr == ADDR_TPL_DATA0);
  assign write_tpl_data1    = cfg_valid & (cfg_addr == ADDR_TPL_DATA1);
  assign write_tpl_data2    = cfg_valid & (cfg_addr == ADDR_TPL_DATA2);
  assign status_clear       = cfg_valid & (cfg_addr == ADDR_STATUS_CLEAR) & cfg_data[0];

  // PENDING INPUT SET
  logic [9:0]  frame_width_q;
  logic [23:0] hitch_cols_q;
  logic [23:0] hitch_rows_q;
  logic [23:0] kingpin_q;
  logic [10:0] edge_q;
  logic [14:0] radius_q;
  logic        search_enable_q;
  logic        swap_q;
  logic        swap_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_width_q   <= 10'd320;
      hitch_cols_q    <= 24'd0;
      hitch_rows_q    <= 24'd0;
      kingpin_q       <= 24'd0;
      edge_q          <= 11'd256;
      radius_q        <= {3'd1, 12'd128};
      search_enable_q <= 1'b0;
      swap_q          <= 1'b0;
    end else begin
      if (write_frame_width) begin
        frame_width_q <= cfg_data[9:0];
      end
      if (write_hitch_cols) begin
        hitch_cols_q <= cfg_data;
      end
      if (write_hitch_rows) begin
        hitch_rows_q <= cfg_data;
      end
      if (write_kingpin) begin
        kingpin_q <= cfg_data;
      end
      if (write_edge) begin
        edge_q <= cfg_data[10:0];
      end
      if (write_radius) begin
        radius_q <= cfg_data[14:0];
      end
      if (write_control) begin
        search_enable_q <= cfg_data[0];
        swap_q          <= cfg_data[1];
      end else if (swap_done) begin
        swap_q <= 1'b0;
      end
    end
  end

  // ACTIVE INPUT SET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_frame_width <= 10'd320;
      hitch_x0          <= 12'd0;
      hitch_x1          <= 12'd0;
      hitch_y0          <= 12'd0;
      hitch_y1          <= 12'd0;
      kingpin_x         <= 12'd0;
      kingpin_y         <= 12'd0;
      edge_threshold    <= 11'd256;
      radius_floor      <= RADIUS_MIN;
      radius_shift      <= 3'd1;
      search_enable     <= 1'b0;
    end else if (frame_start) begin
      input_frame_width <= frame_width_q;
      hitch_x0          <= hitch_cols_q[11:0];
      hitch_x1          <= hitch_cols_q[23:12];
      hitch_y0          <= hitch_rows_q[11:0];
      hitch_y1          <= hitch_rows_q[23:12];
      kingpin_x         <= kingpin_q[11:0];
      kingpin_y         <= kingpin_q[23:12];
      edge_threshold    <= edge_q;
      radius_floor      <= (radius_q[11:0] < RADIUS_MIN) ? RADIUS_MIN : radius_q[11:0];
      radius_shift      <= radius_q[14:12];
      search_enable     <= search_enable_q;
    end
  end

  // OUTPUT SET
  typedef struct packed {
    logic [23:0] overlay_rows;
    logic [23:0] overlay_cols;
    logic [23:0] rot_center;
    logic [23:0] map_origin;
    logic [8:0]  blend;
    logic [23:0] tile_base;
    logic [23:0] tile_map;
    logic [9:0]  frame_width;
  } output_set_t;

  localparam output_set_t OUTPUT_RESET = '{
    overlay_rows: 24'd0,
    overlay_cols: 24'd0,
    rot_center:   24'd0,
    map_origin:   24'd0,
    blend:        {1'b0, 8'd128},
    tile_base:    24'd0,
    tile_map:     24'd0,
    frame_width:  10'd320
  };

  // DELAYED OUTPUT WRITES
  // The delay line refuses a start of frame with queue_overflow REFUSE_LAG cycles after
  // frame_start (two register stages in the input unit, one in the delay line). Writes to the
  // output set are delayed as long, so the copy taken at that point holds exactly the writes
  // made before frame_start, even when frames start a cycle or two apart.
  localparam int REFUSE_LAG = 3;

  logic [7:0]  lag_write_q [REFUSE_LAG];     // one-hot register select
  logic [23:0] lag_data_q  [REFUSE_LAG];
  logic [REFUSE_LAG-1:0] lag_sof_q;
  logic [7:0]  lag_write;
  logic [23:0] lag_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < REFUSE_LAG; i++) begin
        lag_write_q[i] <= 8'd0;
      end
      lag_sof_q <= '0;
    end else begin
      lag_write_q[0] <= {write_frame_width, write_tile_map, write_tile_base, write_blend,
                         write_map_origin, write_rot_center, write_overlay_cols, write_overlay_rows};
      for (int i = 1; i < REFUSE_LAG; i++) begin
        lag_write_q[i] <= lag_write_q[i-1];
      end
      lag_sof_q <= {lag_sof_q[REFUSE_LAG-2:0], frame_start};
    end
  end

  always_ff @(posedge clk) begin
    lag_data_q[0] <= cfg_data;
    for (int i = 1; i < REFUSE_LAG; i++) begin
      lag_data_q[i] <= lag_data_q[i-1];
    end
  end

  assign lag_write = lag_write_q[REFUSE_LAG-1];
  assign lag_data  = lag_data_q[REFUSE_LAG-1];

  // PENDING OUTPUT SET
  output_set_t pending_output_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_output_q <= OUTPUT_RESET;
    end else begin
      if (lag_write[0]) begin
        pending_output_q.overlay_rows <= lag_data;
      end
      if (lag_write[1]) begin
        pending_output_q.overlay_cols <= lag_data;
      end
      if (lag_write[2]) begin
        pending_output_q.rot_center <= lag_data;
      end
      if (lag_write[3]) begin
        pending_output_q.map_origin <= lag_data;
      end
      if (lag_write[4]) begin
        pending_output_q.blend <= lag_data[8:0];
      end
      if (lag_write[5]) begin
        pending_output_q.tile_base <= lag_data;
      end
      if (lag_write[6]) begin
        pending_output_q.tile_map <= lag_data;
      end
      if (lag_write[7]) begin
        pending_output_q.frame_width <= lag_data[9:0];
      end
    end
  end

  // COPY QUEUE
  // Each start of frame that the delay line keeps queues a copy, and each output start of
  // frame takes the oldest. With both places taken a new copy overwrites the newer one. In a
  // cycle with both, the take comes first. An output start of frame that finds the queue empty
  // keeps the active set, and so does one whose frame the remapper sampled with the queue empty.
  output_set_t copy_q [2];                   // copy_q[0] is the oldest
  logic        keep_q;
  logic        take_seen_q;
  logic [1:0]  copy_count_q;
  logic [1:0]  count_after_take;
  logic        queue_copy;
  logic        take_copy;

  assign queue_copy       = lag_sof_q[REFUSE_LAG-1] & ~queue_overflow;
  assign start_kept       = queue_copy;
  assign take_copy        = pre_sof_next & (copy_count_q != 2'd0) & ~keep_q;
  assign count_after_take = copy_count_q - {1'b0, take_copy};

  // The trailer's keep flag passes its clamp, which a loss of power-good closes without a clock,
  // so it is captured in one register before it reaches the queue. The register drops in the
  // cycle of the take and the one after, while the remapper's flag still names the frame that
  // has just started.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_q <= 1'b0;
    end else begin
      keep_q <= keep_active & ~pre_sof_next & ~take_seen_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_count_q <= 2'd0;
    end else if (count_after_take != 2'd2) begin
      copy_count_q <= count_after_take + {1'b0, queue_copy};
    end
  end

  always_ff @(posedge clk) begin
    if (take_copy) begin
      copy_q[0] <= copy_q[1];
    end
    if (queue_copy) begin
      if (count_after_take == 2'd0) begin
        copy_q[0] <= pending_output_q;
      end else begin
        copy_q[1] <= pending_output_q;
      end
    end
  end

  // ACTIVE OUTPUT SET
  output_set_t active_output_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_output_q <= OUTPUT_RESET;
    end else if (take_copy) begin
      active_output_q <= copy_q[0];
    end
  end

  assign blend_alpha = active_output_q.blend[7:0];
  assign frame_width = active_output_q.frame_width;

  // NEXT OUTPUT SET
  // The only output set that reaches the trailer. It shows the oldest queued set, which an early frame
  // takes at its launch, and the active set while the queue is empty and in the cycle after each
  // take, where a normal start takes it.
  output_set_t next_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_seen_q <= 1'b0;
    end else begin
      take_seen_q <= pre_sof_next;
    end
  end

  assign next_set    = ((copy_count_q != 2'd0) && !take_seen_q && !keep_q) ? copy_q[0] : active_output_q;
  assign next_output = {next_set.overlay_rows, next_set.overlay_cols, next_set.rot_center, next_set.map_origin,
                        next_set.blend[8], next_set.tile_base, next_set.tile_map};

  // The remapper prefetches four rows ahead, so an overlay from row 0 to 3 starts early, with the
  // oldest queued set or, with the queue empty, the active one.
  output_set_t next_head;

  assign next_head   = ((copy_count_q != 2'd0) && !keep_q) ? copy_q[0] : active_output_q;
  assign next_early  = next_head.blend[8] & (next_head.overlay_rows[11:0] < 12'd4);
  assign next_active = (copy_count_q == 2'd0);

  // TEMPLATE PACKET
  // A packet counts only if the trailer was ready in every cycle from TPL_START to the last beat
  logic        tpl_beat;
  logic        tpl_open_q;
  logic        tpl_ready_q;
  logic [8:0]  tpl_count_q;
  logic [47:0] tpl_word_q;
  logic [15:0] tpl_high_q;
  logic        tpl_store;
  logic        packet_done;
  logic        flags_clear;

  assign tpl_beat    = write_tpl_start | write_tpl_data0 | write_tpl_data1 | write_tpl_data2;
  assign tpl_store   = write_tpl_data2 & tpl_open_q & trl_ready;
  assign flags_clear = ~trl_ready | mbist_start;

  assign packet_done = cfg_valid & cfg_last & tpl_open_q & tpl_ready_q & trl_ready & ~write_tpl_start
                     & (tpl_count_q + {8'd0, tpl_store} == TEMPLATE_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_open_q  <= 1'b0;
      tpl_ready_q <= 1'b0;
      tpl_count_q <= 9'd0;
    end else begin
      if (write_tpl_start) begin
        tpl_open_q  <= ~cfg_last;
        tpl_ready_q <= trl_ready;
        tpl_count_q <= 9'd0;
      end else begin
        if (cfg_valid & cfg_last) begin
          tpl_open_q <= 1'b0;
        end
        if (flags_clear) begin
          tpl_ready_q <= 1'b0;
        end
        if (tpl_store & ~tpl_count_q[8]) begin
          tpl_count_q <= tpl_count_q + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_tpl_data0) begin
      tpl_word_q[23:0] <= cfg_data;
    end
    if (write_tpl_data1) begin
      tpl_word_q[47:24] <= cfg_data;
    end
    if (write_tpl_data2) begin
      tpl_high_q <= cfg_data[15:0];
    end
  end

  // Words past 256 are not written, so a long packet cannot wrap over its own start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_write <= 1'b0;
      tpl_index <= 8'd0;
    end else begin
      tpl_write <= tpl_store & ~tpl_count_q[8];
      if (tpl_store) begin
        tpl_index <= tpl_count_q[7:0];
      end
    end
  end

  assign tpl_data = {tpl_high_q, tpl_word_q};

  // TEMPLATE FLAGS AND SWAP
  // A start of frame with a swap request makes the swap due. It is done one cycle later or,
  // while the search of a region that has ended still needs the active template, once that
  // search is over. The cycle of delay lets the edge unit flag a region whose last beat came
  // just before the start of frame.
  logic staged_complete_q;
  logic template_dropped_q;
  logic swap_due_q;

  assign swap_done = swap_due_q & staged_complete_q & ~flags_clear & ~template_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_due_q <= 1'b0;
    end else begin
      swap_due_q <= ((frame_start & swap_q) | swap_due_q) & staged_complete_q & ~flags_clear & ~swap_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_complete_q <= 1'b0;
      template_valid    <= 1'b0;
      tpl_active_sel    <= 1'b0;
    end else begin
      if (flags_clear) begin
        staged_complete_q <= 1'b0;
        template_valid    <= 1'b0;
      end else if (swap_done) begin
        staged_complete_q <= 1'b0;
        template_valid    <= 1'b1;
        tpl_active_sel    <= ~tpl_active_sel;
      end else if (write_tpl_start) begin
        staged_complete_q <= 1'b0;
      end else if (packet_done) begin
        staged_complete_q <= 1'b1;
      end
    end
  end

  // STICKY BITS
  // power_lost may arrive as a level that only reset clears, so its rising edge sets the bit
  // and STATUS_CLEAR still works
  logic power_lost_seen_q;
  logic row_too_long_q;
  logic queue_overflow_q;
  logic polar_overflow_q;
  logic axi_error_q;
  logic power_lost_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_dropped_q <= 1'b0;
      row_too_long_q     <= 1'b0;
      queue_overflow_q   <= 1'b0;
      polar_overflow_q   <= 1'b0;
      axi_error_q        <= 1'b0;
      power_lost_q       <= 1'b0;
      power_lost_seen_q  <= 1'b0;
    end else begin
      template_dropped_q <= (template_dropped_q & ~status_clear) | (tpl_beat & ~trl_ready);
      row_too_long_q     <= (row_too_long_q & ~status_clear) | row_too_long;
      queue_overflow_q   <= (queue_overflow_q & ~status_clear) | queue_overflow;
      polar_overflow_q   <= (polar_overflow_q & ~status_clear) | polar_overflow;
      axi_error_q        <= (axi_error_q & ~status_clear) | axi_error;
      power_lost_q       <= (power_lost_q & ~status_clear) | (power_lost & ~power_lost_seen_q);
      power_lost_seen_q  <= power_lost;
    end
  end

  // UNDERRUN COUNT
  logic [1:0]  underrun_pixels_q;
  logic [15:0] underrun_count_q;
  logic [16:0] underrun_sum;

  assign underrun_sum = {1'b0, underrun_count_q} + {15'd0, underrun_pixels_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_pixels_q <= 2'd0;
      underrun_count_q  <= 16'd0;
    end else begin
      underrun_pixels_q <= {1'b0, trl_underrun[0]} + {1'b0, trl_underrun[1]};
      if (status_clear) begin
        underrun_count_q <= {14'd0, underrun_pixels_q};
      end else if (underrun_sum[16]) begin
        underrun_count_q <= 16'hffff;
      end else begin
        underrun_count_q <= underrun_sum[15:0];
      end
    end
  end

  // STATUS WORD
  assign status = {hitch_cycles,
                   power_state,
                   power_lost_q,
                   axi_error_q,
                   polar_overflow_q,
                   queue_overflow_q,
                   row_too_long_q,
                   template_dropped_q,
                   staged_complete_q,
                   template_valid,
                   hitch_valid,
                   underrun_count_q,
                   peak_score,
                   hitch_angle};

endmodule
