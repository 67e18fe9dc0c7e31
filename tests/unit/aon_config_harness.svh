  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DESIGN
  logic        cfg_valid;
  logic [7:0]  cfg_addr;
  logic [23:0] cfg_data;
  logic        cfg_last;
  logic        frame_start;
  logic        pre_sof_next;
  logic        template_busy;

  logic [9:0]  input_frame_width;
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

  logic [11:0] overlay_row0;
  logic [11:0] overlay_row1;
  logic [11:0] overlay_col0;
  logic [11:0] overlay_col1;
  logic [11:0] rot_cx;
  logic [11:0] rot_cy;
  logic [11:0] map_ox;
  logic [11:0] map_oy;
  logic        blend_enable;
  logic [7:0]  blend_alpha;
  logic [23:0] tile_base;
  logic [11:0] map_width;
  logic [11:0] map_height;
  logic [9:0]  frame_width;
  logic [144:0] next_output;
  logic        next_early;
  logic        next_active;
  logic        start_kept;
  logic        keep_active = 1'b0;

  logic        trl_ready;
  logic        mbist_start;
  logic        tpl_write;
  logic [7:0]  tpl_index;
  logic [63:0] tpl_data;
  logic        tpl_active_sel;
  logic        template_valid;

  logic [10:0] hitch_angle;
  logic [13:0] peak_score;
  logic        hitch_valid;
  logic [10:0] hitch_cycles;
  logic        polar_overflow;
  logic        axi_error;
  logic [1:0]  trl_underrun;
  logic [2:0]  power_state;
  logic        power_lost;
  logic        row_too_long;
  logic        queue_overflow;
  logic [63:0] status;

  svc_config u_config (.*);

  // ACTIVE OUTPUT SET
  // Only BLEND.alpha and FRAME_WIDTH of the active set leave the unit, so the rest is read inside it.
  assign overlay_row0 = u_config.active_output_q.overlay_rows[11:0];
  assign overlay_row1 = u_config.active_output_q.overlay_rows[23:12];
  assign overlay_col0 = u_config.active_output_q.overlay_cols[11:0];
  assign overlay_col1 = u_config.active_output_q.overlay_cols[23:12];
  assign rot_cx       = u_config.active_output_q.rot_center[11:0];
  assign rot_cy       = u_config.active_output_q.rot_center[23:12];
  assign map_ox       = u_config.active_output_q.map_origin[11:0];
  assign map_oy       = u_config.active_output_q.map_origin[23:12];
  assign blend_enable = u_config.active_output_q.blend[8];
  assign tile_base    = u_config.active_output_q.tile_base;
  assign map_width    = u_config.active_output_q.tile_map[11:0];
  assign map_height   = u_config.active_output_q.tile_map[23:12];

  // CHECKS
  int errors;
  int checks;

  // RESET
  task automatic reset_design(input logic ready);
    cfg_valid = 1'b0;
    cfg_addr = 8'd0;
    cfg_data = 24'd0;
    cfg_last = 1'b0;
    frame_start = 1'b0;
    pre_sof_next = 1'b0;
    template_busy = 1'b0;
    trl_ready = ready;
    mbist_start = 1'b0;
    hitch_angle = 11'd0;
    peak_score = 14'd0;
    hitch_valid = 1'b0;
    hitch_cycles = 11'd0;
    polar_overflow = 1'b0;
    axi_error = 1'b0;
    trl_underrun = 2'd0;
    power_state = 3'd0;
    power_lost = 1'b0;
    row_too_long = 1'b0;
    queue_overflow = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask
