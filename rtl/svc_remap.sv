// Trailer remapper: rotation, tile prefetch walker, tile cache and bilinear read pipeline.
module svc_remap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // OUTPUT TIMING
  input  logic        pre_valid,
  input  logic [9:0]  pre_col,
  input  logic [11:0] pre_row,
  input  logic        pre_sof,

  // OUTPUT SET
  input  logic [144:0] next_output,   // the set the next frame start takes
  input  logic        next_early,     // the set that the next frame takes opens an early frame
  input  logic        next_active,    // the next frame takes the active set
  input  logic        start_kept,     // a start of frame that the delay line keeps, REFUSE_LAG cycles on
  output logic        keep_active,    // the next frame was sampled with the active set and keeps it

  // FRAME CONDITIONS
  input  logic        template_valid,
  input  logic [10:0] hitch_angle,
  input  logic        hitch_valid,
  input  logic        stop_fetch,

  // TRAILER PIXELS
  output logic [1:0]  trl_draw,
  output logic [7:0]  trl_y0,
  output logic [7:0]  trl_y1,
  output logic [7:0]  trl_u,
  output logic [7:0]  trl_v,
  output logic [1:0]  trl_underrun,

  // TILE PORT
  output logic        req_valid,
  input  logic        req_ready,
  output logic [25:0] req_addr,
  output logic [7:0]  req_slot,
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [63:0] fill_data,
  input  logic [7:0]  fill_slot,
  input  logic [2:0]  fill_word,
  input  logic        fill_last,
  input  logic        fill_error,
  input  logic        port_ready,

  // SRAM BIST BUS
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [7:0]  bist_fail
);

  localparam int LEAD       = 32;
  localparam int LOOKAHEAD  = 4;           // rows between the walker's first row and the output
  localparam int WALK_LEAD  = 8;           // rows that the walker may run ahead of the output
  localparam int ACC_STAGE  = LEAD - 13;   // stages after the accumulators are fixed below
  localparam int DELAY      = ACC_STAGE - 2;
  localparam int SOF_GUARD  = 40;          // the last beat of the previous frame has left the reader
  localparam int EARLY_COUNT = 596;        // input start of frame to the early frame's window
  localparam int SOF_LEAD    = 2016;       // input start of frame to its start-of-frame beat here

  // CLOCK GATE
  logic       gclk;
  logic       clock_enable;
  logic [8:0] outstanding_q;
  logic       request_q;
  logic [3:0] serial_mask_q;
  logic [5:0] drain_q;
  logic       rotate_busy;
  logic       rotate_pending;
  logic       early_q;          // the frame under way has not reached its output start of frame
  logic       early_window_q;
  logic       same_map_q;       // the early frame maps its pixels as the frame at the output does
  logic       blend_now;
  logic       frame_parity_q;   // flips at each start of frame and marks the beats of a frame
  logic       sof_beat;
  logic [5:0] sof_guard_q;
  logic [5:0] other_guard_q;    // the frame before an early frame leaves the reader
  logic [7:0] hold_valid;       // a cache bank's holding register owes a write
  logic       owed_valid_q;     // a burst waits for its held words before its tile turns present
  logic [7:0] owed_slot_q;

  assign clock_enable = blend_now | fill_valid | ~port_ready | (outstanding_q != 9'd0) | request_q
                      | (serial_mask_q != 4'd0) | (drain_q != 6'd0) | bist_en | bist_clear
                      | rotate_busy | rotate_pending | early_q | early_window_q | start_kept
                      | sof_beat | (sof_guard_q != 6'd0) | (other_guard_q != 6'd0) | (hold_valid != 8'd0)
                      | owed_valid_q;

  svc_clock_gate u_cg (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // OUTPUT POSITION
  logic [11:0] out_row_q;
  logic        walk_allowed;   // the row the walker wants is close enough to the output

  assign sof_beat = pre_valid & pre_sof;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_row_q <= 12'd0;
    end else if (pre_valid) begin
      out_row_q <= pre_row;
    end
  end

  // FRAME SET
  // A frame takes its own copy of the set at its launch, or at its output start of frame, where the
  // bus shows the set that becomes active in that cycle. The copy is taken on the free clock, so it
  // follows every start of frame while the remapper's clock is stopped.
  logic         set_take;
  logic [144:0] set_q;
  logic [11:0]  set_row0;
  logic [11:0]  set_row1;
  logic [11:0]  set_col0;
  logic [11:0]  set_col1;
  logic [11:0]  set_cx;
  logic [11:0]  set_cy;
  logic [11:0]  set_ox;
  logic [11:0]  set_oy;
  logic         set_blend;
  logic [23:0]  set_base;
  logic [11:0]  set_width;
  logic [11:0]  set_height;
  logic         launch;

  assign set_take = (sof_beat & ~early_q) | launch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_q <= '0;
    end else if (set_take) begin
      set_q <= next_output;
    end
  end

  assign {set_row1, set_row0, set_col1, set_col0, set_cy, set_cx, set_oy, set_ox, set_blend, set_base,
          set_height, set_width} = set_q;

  // OUTPUT FRAME WINDOW
  // The window of the frame at the output, taken at its start of frame from the bus or, for an early
  // frame, from its own copy. The copy may belong to the next frame while this one still leaves.
  logic        start_now;
  logic [11:0] win_row0_q;
  logic [11:0] win_row1_q;
  logic [11:0] win_col0_q;
  logic [11:0] win_col1_q;
  logic        win_blend_q;

  assign start_now = sof_beat & ~early_q;
  assign blend_now = start_now ? next_output[48] : win_blend_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_row0_q  <= 12'd0;
      win_row1_q  <= 12'd0;
      win_col0_q  <= 12'd0;
      win_col1_q  <= 12'd0;
      win_blend_q <= 1'b0;
    end else if (sof_beat && early_q) begin
      win_row0_q  <= set_row0;
      win_row1_q  <= set_row1;
      win_col0_q  <= set_col0;
      win_col1_q  <= set_col1;
      win_blend_q <= set_blend;
    end else if (sof_beat) begin
      win_row0_q  <= next_output[132:121];
      win_row1_q  <= next_output[144:133];
      win_col0_q  <= next_output[108:97];
      win_col1_q  <= next_output[120:109];
      win_blend_q <= next_output[48];
    end
  end

  // FRAME PARAMETERS
  logic [6:0]         col_span_q;
  logic [25:0]        map_base;
  logic [25:0]        width_step;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      col_span_q <= 7'd0;
    end else begin
      col_span_q <= 7'(set_col1 - set_col0);
    end
  end

  assign map_base   = {set_base, 2'b00};
  assign width_step = 26'(set_width);

  // FRAME SEQUENCE
  // The angle is taken when the prefetch of the first overlay row may start, and holds for the frame.
  typedef enum logic [2:0] {
    F_OFF,
    F_WAIT,
    F_ROTATE,
    F_SETUP,
    F_WALK
  } frame_state_t;

  frame_state_t       frame_q;
  logic signed [10:0] angle_q;
  logic signed [10:0] rotated_angle_q;
  logic               rotated_q;
  logic signed [10:0] rotate_target;
  logic               rotate_start;
  logic               rotate_ready;
  logic signed [16:0] rotate_cos;
  logic signed [16:0] rotate_sin;
  logic signed [16:0] walk_cos;
  logic signed [16:0] walk_sin;
  logic [5:0]         step_q;
  logic               setup_done;
  logic               setup_start_ready;
  logic               walk_done;
  logic               clear_tags;
  logic               walk_parity;       // parity of the frame that the walker serves
  logic               frame_ok;
  logic               restart;
  logic [1:0]         want_q;            // the frame of each parity is drawn
  logic signed [10:0] early_angle_q;
  logic               early_ok_q;

  // The rotator follows the hitch angle between frames, so a frame rarely waits for it. It is held
  // during setup, which reads its outputs.
  assign rotate_target  = (frame_q == F_ROTATE) ? angle_q
                        : ((frame_q == F_WAIT) && early_q) ? early_angle_q
                        : $signed(hitch_angle);
  assign rotate_pending = ~rotated_q | (rotate_target != rotated_angle_q);
  assign rotate_start   = rotate_pending & ~rotate_busy & (frame_q != F_SETUP);
  assign rotate_ready   = rotated_q & ~rotate_busy;

  assign setup_done        = (frame_q == F_SETUP) & (step_q == 6'd47);
  assign setup_start_ready = (frame_q == F_SETUP) & (step_q == 6'd30);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_angle_q <= 11'sd0;
      rotated_q       <= 1'b0;
    end else if (rotate_start) begin
      rotated_angle_q <= rotate_target;
      rotated_q       <= 1'b1;
    end
  end

  // An early frame decides with the angle and flags sampled when it was armed.
  assign frame_ok = set_blend & (early_q ? early_ok_q : (template_valid & hitch_valid));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q     <= F_OFF;
      sof_guard_q <= 6'd0;
      angle_q     <= 11'sd0;
      step_q      <= 6'd0;
      want_q      <= 2'b00;
    end else if (sof_beat && !early_q) begin
      frame_q     <= next_output[48] ? F_WAIT : F_OFF;
      sof_guard_q <= 6'(SOF_GUARD);
      want_q[~frame_parity_q] <= 1'b0;
    end else if (launch) begin
      frame_q     <= F_WAIT;
      sof_guard_q <= 6'd0;
      want_q[~frame_parity_q] <= 1'b0;
    end else if (restart) begin
      frame_q <= F_SETUP;
      step_q  <= 6'd31;
    end else begin
      if (sof_guard_q != 6'd0) begin
        sof_guard_q <= sof_guard_q - 6'd1;
      end
      case (frame_q)
        F_WAIT: begin
          if (walk_allowed) begin
            angle_q <= early_q ? early_angle_q : $signed(hitch_angle);
            step_q  <= 6'd0;
            want_q[walk_parity] <= frame_ok;
            if (!frame_ok) begin
              frame_q <= F_OFF;
            end else if (rotate_ready && !rotate_pending) begin
              frame_q <= F_SETUP;
            end else begin
              frame_q <= F_ROTATE;
            end
          end
        end
        F_ROTATE: begin
          if (rotate_ready && !rotate_pending) begin
            frame_q <= F_SETUP;
          end
        end
        F_SETUP: begin
          step_q <= step_q + 6'd1;
          if (setup_done) begin
            frame_q <= F_WALK;
          end
        end
        F_WALK: begin
          if (walk_done) begin
            frame_q <= F_OFF;
          end
        end
        default: begin
        end
      endcase
    end
  end

  svc_rotate u_rotate (
    .clk   (gclk),
    .rst_n (rst_n),
    .start (rotate_start),
    .angle (rotate_target),
    .busy  (rotate_busy),
    .cos_q (rotate_cos),
    .sin_q (rotate_sin)
  );

  // FRAME PARAMETERS BY PARITY
  // Each frame keeps its cosine, sine and map limits from setup step 30 on, so an early frame is set
  // up while the reader still maps the frame before it. The walker serves one frame at a time.
  logic signed [16:0] frame_cos_q     [2];
  logic signed [16:0] frame_sin_q     [2];
  logic signed [16:0] frame_limit_u_q [2];
  logic signed [16:0] frame_limit_v_q [2];
  logic signed [16:0] walk_limit_u;
  logic signed [16:0] walk_limit_v;

  assign walk_parity = frame_parity_q ^ early_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        frame_cos_q[p]     <= 17'sd0;
        frame_sin_q[p]     <= 17'sd0;
        frame_limit_u_q[p] <= -17'sd1;
        frame_limit_v_q[p] <= -17'sd1;
      end
    end else if (setup_start_ready) begin
      frame_cos_q[walk_parity]     <= rotate_cos;
      frame_sin_q[walk_parity]     <= rotate_sin;
      frame_limit_u_q[walk_parity] <= $signed({2'b00, set_width, 3'b000}) - 17'sd1;
      frame_limit_v_q[walk_parity] <= $signed({3'b000, set_height, 2'b00}) - 17'sd1;
    end
  end

  assign walk_cos     = frame_cos_q[walk_parity];
  assign walk_sin     = frame_sin_q[walk_parity];
  assign walk_limit_u = frame_limit_u_q[walk_parity];
  assign walk_limit_v = frame_limit_v_q[walk_parity];

  // SETUP
  // One shared pair of adders forms the start of the first overlay row by shift and add:
  // steps 1 to 14 add dx times (C, -S), steps 16 to 29 add dy times (S, C), steps 32 to 45
  // multiply the first tile row by the map width, and steps 46 and 47 load the row tracker.
  logic signed [29:0] acc_u_q;
  logic signed [29:0] acc_v_q;
  logic signed [29:0] mult_a_q;
  logic signed [29:0] mult_b_q;
  logic [13:0]        mult_bits_q;
  logic signed [29:0] start_u_q;
  logic signed [29:0] start_v_q;
  logic signed [29:0] operand_v;
  logic signed [29:0] term_u;
  logic signed [29:0] term_v;
  logic               sub_u;
  logic               sub_v;
  logic signed [29:0] sum_u;
  logic signed [29:0] sum_v;
  logic signed [13:0] dx0;
  logic signed [13:0] dy0;
  logic               top_bit;
  logic signed [15:0] first_vi0;
  logic signed [15:0] first_vi1;
  logic signed [13:0] first_tile_v;

  assign dx0     = $signed({1'b0, set_col0, 1'b0}) - $signed({2'b00, set_cx});
  assign dy0     = $signed({2'b00, set_row0}) - $signed({2'b00, set_cy});
  assign top_bit = (step_q == 6'd14) | (step_q == 6'd29);

  always_comb begin
    operand_v = acc_v_q;
    term_u    = mult_bits_q[0] ? mult_a_q : 30'sd0;
    term_v    = mult_bits_q[0] ? mult_b_q : 30'sd0;
    sub_u     = top_bit;
    sub_v     = ~top_bit;
    if (step_q >= 6'd16) begin
      sub_v = top_bit;
    end
    if (step_q == 6'd30) begin
      term_v = 30'(rotate_sin);
      sub_v  = 1'b1;
    end
    if (step_q >= 6'd32) begin
      sub_u = 1'b0;
    end
    if (step_q == 6'd46) begin
      operand_v = acc_u_q;
      term_u    = 30'(width_step);
      term_v    = 30'(width_step);
      sub_u     = 1'b0;
      sub_v     = 1'b1;
    end
  end

  assign sum_u = acc_u_q + (term_u ^ {30{sub_u}}) + 30'(sub_u);
  assign sum_v = operand_v + (term_v ^ {30{sub_v}}) + 30'(sub_v);

  assign first_vi0    = start_v_q[29:14];
  assign first_vi1    = acc_v_q[29:14];
  assign first_tile_v = ((first_vi1 < first_vi0) ? first_vi1[15:2] : first_vi0[15:2]);

  // A walk restarts at step 31 with the state that step 30 left.
  always_ff @(posedge gclk) begin
    if (restart) begin
      acc_v_q <= start_v_q - 30'(walk_sin);
    end else if (frame_q == F_SETUP) begin
      if (step_q == 6'd0) begin
        acc_u_q     <= $signed({6'd0, set_ox, 12'd0}) <<< 2;
        acc_v_q     <= $signed({6'd0, set_oy, 12'd0}) <<< 2;
        mult_a_q    <= 30'(rotate_cos);
        mult_b_q    <= 30'(rotate_sin);
        mult_bits_q <= dx0;
      end else if (step_q == 6'd15) begin
        mult_a_q    <= 30'(rotate_sin);
        mult_b_q    <= 30'(rotate_cos);
        mult_bits_q <= dy0;
      end else if (step_q == 6'd30) begin
        start_u_q <= acc_u_q;
        start_v_q <= acc_v_q;
        acc_v_q   <= sum_v;
      end else if (step_q == 6'd31) begin
        acc_u_q     <= 30'sd0;
        mult_a_q    <= 30'(first_tile_v);
        mult_bits_q <= {2'b00, set_width};
      end else if (step_q == 6'd46) begin
        acc_u_q <= sum_u;
        acc_v_q <= sum_v;
      end else if (step_q != 6'd47) begin
        acc_u_q     <= sum_u;
        acc_v_q     <= (step_q >= 6'd32) ? acc_v_q : sum_v;
        mult_a_q    <= mult_a_q <<< 1;
        mult_b_q    <= mult_b_q <<< 1;
        mult_bits_q <= mult_bits_q >> 1;
      end
    end
  end

  // WALKER: BEAT GENERATOR
  // The walker visits the beats of each overlay row in output order and asks for the tiles they read. It
  // starts the first row LOOKAHEAD rows ahead of the output and may then run up to WALK_LEAD rows ahead.
  logic               hold;
  logic               gen_on_q;
  logic [6:0]         gen_col_q;
  logic [11:0]        walk_row_q;
  logic               walk_first_row_q;
  logic signed [29:0] gen_u_q;
  logic signed [29:0] gen_v_q;
  logic signed [29:0] gen_row_u_q;
  logic signed [29:0] gen_row_v_q;
  logic signed [29:0] next_row_u;
  logic signed [29:0] next_row_v;
  logic               row_start;
  logic               walk_flush;
  logic [11:0]        walk_row_or_first;

  assign walk_row_or_first = (frame_q == F_WAIT) ? set_row0 : walk_row_q;

  // Before its output start of frame an early frame may walk rows 0 to 3.
  assign walk_allowed = early_q ? (walk_row_or_first < 12'(LOOKAHEAD))
                      : (frame_q == F_WAIT) ? ({1'b0, set_row0} <= (13'(out_row_q) + 13'(LOOKAHEAD)))
                      : ({1'b0, walk_row_q} <= (13'(out_row_q) + 13'(WALK_LEAD)));
  assign walk_flush   = (sof_beat & ~early_q) | launch | restart;
  assign walk_done    = (walk_row_q > set_row1) & ~gen_on_q;
  assign row_start    = (frame_q == F_WALK) & ~gen_on_q & ~hold & (walk_row_q <= set_row1) & walk_allowed
                      & (sof_guard_q == 6'd0) & (other_guard_q == 6'd0);
  assign next_row_u   = walk_first_row_q ? start_u_q : gen_row_u_q + 30'(walk_sin);
  assign next_row_v   = walk_first_row_q ? start_v_q : gen_row_v_q + 30'(walk_cos);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      gen_on_q         <= 1'b0;
      gen_col_q        <= 7'd0;
      walk_row_q       <= 12'd0;
      walk_first_row_q <= 1'b0;
    end else if (walk_flush) begin
      gen_on_q <= 1'b0;
    end else if (setup_done) begin
      walk_row_q       <= set_row0;
      walk_first_row_q <= 1'b1;
    end else if (!hold) begin
      if (gen_on_q) begin
        gen_col_q <= gen_col_q + 7'd1;
        if (gen_col_q == col_span_q) begin
          gen_on_q   <= 1'b0;
          walk_row_q <= walk_row_q + 12'd1;
        end
      end else if (row_start) begin
        gen_on_q         <= 1'b1;
        gen_col_q        <= 7'd0;
        walk_first_row_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!hold) begin
      if (gen_on_q) begin
        gen_u_q <= gen_u_q + 30'(walk_cos <<< 1);
        gen_v_q <= gen_v_q - 30'(walk_sin <<< 1);
      end else if (row_start) begin
        gen_u_q     <= next_row_u;
        gen_v_q     <= next_row_v;
        gen_row_u_q <= next_row_u;
        gen_row_v_q <= next_row_v;
      end
    end
  end

  // WALKER: TILE BLOCK
  logic                     walk_valid;
  logic                     walk_first;
  logic [3:0]               walk_stamp;
  logic [1:0]               walk_drawn;
  logic signed [12:0]       walk_tile_u;
  logic signed [13:0]       walk_tile_v;
  logic [3:0][5:0]          walk_index;
  logic [3:0][2:0]          walk_tag;
  logic [3:0]               walk_need;

  svc_remap_point #(
    .INFO (5)
  ) u_walk_point (
    .clk         (gclk),
    .rst_n       (rst_n),
    .enable      (~hold),
    .flush       (walk_flush),
    .in_valid    (gen_on_q),
    .in_info     ({walk_row_q[3:0], gen_col_q == 7'd0}),
    .u0          (gen_u_q),
    .v0          (gen_v_q),
    .cos_q       (walk_cos),
    .sin_q       (walk_sin),
    .limit_u     (walk_limit_u),
    .limit_v     (walk_limit_v),
    .out_valid   (walk_valid),
    .out_info    ({walk_stamp, walk_first}),
    .drawn       (walk_drawn),
    .umin_low    (),
    .vmin_low    (),
    .du1         (),
    .dv0         (),
    .dv1         (),
    .fu0         (),
    .fv0         (),
    .fu1         (),
    .fv1         (),
    .tile_u      (walk_tile_u),
    .tile_v      (walk_tile_v),
    .need0       (),
    .need1       (),
    .group_index (walk_index),
    .group_tag   (walk_tag),
    .group_need  (walk_need)
  );

  // WALKER: TILE ROW TRACKERS
  // The block's tile row moves by at most one between neighbouring beats and between the first beats of
  // neighbouring rows, so tile_row * width is kept by adding or subtracting the width. Each tracker holds
  // the products for its row and the rows above and below, which keeps one adder per path.
  logic signed [13:0] row_tv_q;
  logic [25:0]        row_mid_q;
  logic [25:0]        row_up_q;
  logic [25:0]        row_dn_q;
  logic signed [13:0] beat_tv_q;
  logic [25:0]        beat_mid_q;
  logic [25:0]        beat_up_q;
  logic [25:0]        beat_dn_q;
  logic signed [13:0] ref_tv;
  logic [25:0]        ref_mid;
  logic [25:0]        ref_up;
  logic [25:0]        ref_dn;
  logic               move_up;
  logic               move_dn;
  logic [25:0]        new_mid;
  logic [25:0]        new_up;
  logic [25:0]        new_dn;
  logic               track;

  assign track   = walk_valid & ~hold;
  assign ref_tv  = walk_first ? row_tv_q  : beat_tv_q;
  assign ref_mid = walk_first ? row_mid_q : beat_mid_q;
  assign ref_up  = walk_first ? row_up_q  : beat_up_q;
  assign ref_dn  = walk_first ? row_dn_q  : beat_dn_q;
  assign move_up = (walk_tile_v == ref_tv + 14'sd1);
  assign move_dn = (walk_tile_v == ref_tv - 14'sd1);

  always_comb begin
    new_mid = ref_mid;
    new_up  = ref_up;
    new_dn  = ref_dn;
    if (move_up) begin
      new_dn  = ref_mid;
      new_mid = ref_up;
      new_up  = ref_up + width_step;
    end else if (move_dn) begin
      new_up  = ref_mid;
      new_mid = ref_dn;
      new_dn  = ref_dn - width_step;
    end
  end

  always_ff @(posedge gclk) begin
    if (frame_q == F_SETUP && step_q == 6'd31) begin
      row_tv_q <= first_tile_v;
    end else if (frame_q == F_SETUP && step_q == 6'd46) begin
      row_mid_q <= acc_u_q[25:0];
    end else if (frame_q == F_SETUP && step_q == 6'd47) begin
      row_up_q <= acc_u_q[25:0];
      row_dn_q <= acc_v_q[25:0];
    end else if (track && walk_first) begin
      row_tv_q  <= walk_tile_v;
      row_mid_q <= new_mid;
      row_up_q  <= new_up;
      row_dn_q  <= new_dn;
    end
    if (track) begin
      beat_tv_q  <= walk_tile_v;
      beat_mid_q <= new_mid;
      beat_up_q  <= new_up;
      beat_dn_q  <= new_dn;
    end
  end

  // WALKER: TILE ADDRESS
  logic               w3_valid_q;
  logic [25:0]        w3_row_q;
  logic signed [12:0] w3_tile_u_q;
  logic               w3_v0_q;
  logic [3:0][5:0]    w3_index_q;
  logic [3:0][2:0]    w3_tag_q;
  logic [3:0]         w3_need_q;
  logic [3:0]         w3_stamp_q;
  logic               w4_valid_q;
  logic [25:0]        w4_addr_q;
  logic               w4_u0_q;
  logic               w4_v0_q;
  logic [3:0][5:0]    w4_index_q;
  logic [3:0][2:0]    w4_tag_q;
  logic [3:0]         w4_need_q;
  logic [3:0]         w4_stamp_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      w3_valid_q <= 1'b0;
      w4_valid_q <= 1'b0;
    end else if (walk_flush) begin
      w3_valid_q <= 1'b0;
      w4_valid_q <= 1'b0;
    end else if (!hold) begin
      w3_valid_q <= walk_valid & (walk_drawn != 2'b00);
      w4_valid_q <= w3_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (!hold) begin
      w3_row_q    <= new_mid;
      w3_tile_u_q <= walk_tile_u;
      w3_v0_q     <= walk_tile_v[0];
      w3_index_q  <= walk_index;
      w3_tag_q    <= walk_tag;
      w3_need_q   <= walk_need;
      w3_stamp_q  <= walk_stamp;
      w4_addr_q   <= map_base + w3_row_q + 26'(w3_tile_u_q);
      w4_u0_q     <= w3_tile_u_q[0];
      w4_v0_q     <= w3_v0_q;
      w4_index_q  <= w3_index_q;
      w4_tag_q    <= w3_tag_q;
      w4_need_q   <= w3_need_q;
      w4_stamp_q  <= w3_stamp_q;
    end
  end

  // WALKER: MISS DECISION
  // Every missing tile of a beat is marked pending at once, one per group, and then sent one at a time.
  logic [3:0]      walk_miss;
  logic [3:0]      walk_busy;
  logic [3:0][6:0] walk_key;
  logic [3:0][5:0] walk_entry;
  logic [3:0]      walk_set;
  logic [3:0]      walk_touch;
  logic            decide;
  logic [25:0]     serial_addr_q;
  logic            serial_u0_q;
  logic            serial_v0_q;
  logic [3:0][5:0] serial_index_q;
  logic [1:0]      serial_pick;
  logic            request_fire;
  logic            serial_load;
  logic [25:0]     request_addr_q;
  logic [7:0]      request_slot_q;

  // The whole walker waits while the port is stopped. A beat dropped there would leave the tile row
  // trackers behind, because they follow only moves of one tile row between the beats they see. A
  // frame past its start of frame also waits for a free entry, which the reader's next row step gives.
  logic busy_wait;

  assign busy_wait = w4_valid_q & ~early_q & ((w4_need_q & walk_busy) != 4'd0);
  assign hold      = ~port_ready | (w4_valid_q & (serial_mask_q != 4'd0)) | busy_wait;
  assign decide    = w4_valid_q & (serial_mask_q == 4'd0) & port_ready & ~busy_wait;
  assign walk_set   = decide ? (w4_need_q & walk_miss) : 4'd0;
  assign walk_touch = decide ? (w4_need_q & ~walk_miss & ~walk_busy) : 4'd0;

  always_comb begin
    serial_pick = 2'd0;
    for (int g = 3; g >= 0; g--) begin
      if (serial_mask_q[g]) begin
        serial_pick = 2'(g);
      end
    end
  end

  assign req_valid    = request_q & ~stop_fetch;
  assign request_fire = req_valid & req_ready;
  assign serial_load  = (serial_mask_q != 4'd0) & (~request_q | request_fire);

  // Requests not yet sent when the tags are cleared are dropped with them, because a request sent later
  // would find its entry free to be taken by another tile before its fill returns.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      serial_mask_q <= 4'd0;
      request_q     <= 1'b0;
    end else if (start_now || clear_tags || !port_ready) begin
      serial_mask_q <= 4'd0;
      request_q     <= 1'b0;
    end else begin
      if (decide) begin
        serial_mask_q <= walk_set;
      end else if (serial_load) begin
        serial_mask_q[serial_pick] <= 1'b0;
      end
      if (serial_load) begin
        request_q <= 1'b1;
      end else if (request_fire) begin
        request_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (decide) begin
      serial_addr_q  <= w4_addr_q;
      serial_u0_q    <= w4_u0_q;
      serial_v0_q    <= w4_v0_q;
      serial_index_q <= walk_entry;
    end
    if (serial_load) begin
      request_addr_q <= serial_addr_q + 26'(serial_pick[0] ^ serial_u0_q)
                      + ((serial_pick[1] ^ serial_v0_q) ? width_step : 26'd0);
      request_slot_q <= {serial_pick, serial_index_q[serial_pick]};
    end
  end

  assign req_addr = request_addr_q;
  assign req_slot = request_slot_q;

  // WALKER: RETRY
  // A tile that finds every entry of its group taken is left for a second walk. An early frame walks
  // its first rows again while a whole walk of them still fits before its start of frame, and from
  // then on goes ahead, since a walk from the first row again would cost the rows of lead that the
  // later rows need. A walk restarts at setup step 31, which reloads the tile row trackers.
  logic       retry_q;
  logic [2:0] walk_idle_q;
  logic       walk_idle;
  logic       clear_other;
  logic [9:0] early_left_q;       // cycles to the early frame's output start of frame
  logic [9:0] rewalk_cycles;      // a walk of the rows above row 4 with every tile present
  logic [6:0] row_cycles;

  assign row_cycles = 7'(col_span_q) + 7'd8;

  assign walk_idle     = (walk_idle_q == 3'd4);
  always_comb begin
    case (set_row0[1:0])
      2'd0:    rewalk_cycles = {1'b0, row_cycles, 2'b00};
      2'd1:    rewalk_cycles = {2'b00, row_cycles, 1'b0} + {3'b000, row_cycles};
      2'd2:    rewalk_cycles = {2'b00, row_cycles, 1'b0};
      default: rewalk_cycles = {3'b000, row_cycles};
    endcase
  end
  assign restart       = early_q & ((frame_q == F_WALK) | (frame_q == F_OFF)) & ~gen_on_q & ~row_start & walk_idle
                       & retry_q & (early_left_q > rewalk_cycles) & ~sof_beat;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      retry_q     <= 1'b0;
      walk_idle_q <= 3'd0;
    end else begin
      if (walk_flush) begin
        retry_q <= 1'b0;
      end else if (decide && (w4_need_q & walk_busy) != 4'd0) begin
        retry_q <= 1'b1;
      end
      if (gen_on_q || walk_valid || w3_valid_q || w4_valid_q || hold) begin
        walk_idle_q <= 3'd0;
      end else if (!walk_idle) begin
        walk_idle_q <= walk_idle_q + 3'd1;
      end
    end
  end

  // OUTSTANDING TILES
  // Fills return in request order, so the bursts outstanding when the tags are cleared are exactly the
  // next stale_q bursts to arrive. Their beats are taken and dropped. At an early launch the bursts
  // outstanding belong to the frame before, which keeps them until it leaves the cache.
  logic       fill_take;
  logic       fill_done;
  logic       fill_bad_q;
  logic [8:0] outstanding_next;
  logic [8:0] stale_q;
  logic [8:0] stale_next;
  logic [8:0] earlier_q;       // bursts owed to the frame before an early frame
  logic [8:0] earlier_next;
  logic       earlier_fill;
  logic       fill_stale;
  logic       launch_share;

  assign outstanding_next = outstanding_q + 9'(request_fire) - 9'(fill_done);
  assign fill_stale       = (stale_q != 9'd0);
  assign earlier_fill     = fill_done & ~fill_stale & (earlier_q != 9'd0);
  assign stale_next       = stale_q - 9'(fill_done & fill_stale);
  assign earlier_next     = earlier_q - 9'(earlier_fill);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding_q <= 9'd0;
      stale_q       <= 9'd0;
      earlier_q     <= 9'd0;
    end else if (!port_ready) begin
      outstanding_q <= 9'd0;
      stale_q       <= 9'd0;
      earlier_q     <= 9'd0;
    end else begin
      outstanding_q <= outstanding_next;
      if (clear_tags) begin
        stale_q   <= outstanding_next;
        earlier_q <= 9'd0;
      end else if (clear_other) begin
        stale_q   <= stale_next + earlier_next;
        earlier_q <= 9'd0;
      end else if (launch_share) begin
        stale_q   <= stale_next;
        earlier_q <= outstanding_next - stale_next;
      end else begin
        stale_q   <= stale_next;
        earlier_q <= earlier_next;
      end
    end
  end

  // READER: WINDOW
  // Each overlay row after the first steps the row accumulator at its column 0, so a row without
  // a window beat still moves the next row down. The row after the last one steps too, which frees
  // the last row's tiles. The start-of-frame beat lies in the window when its frame's set has OR0 and
  // OC0 at 0, read from the bus by a normal start and from the copy by an early frame.
  logic       sof_in;
  logic       in_rows;
  logic       in_cols;
  logic       in_window;
  logic       row_step;
  logic       s1_valid_q;
  logic       s1_step_q;
  logic       s1_parity_q;

  assign sof_in    = early_q ? ((set_row0 == 12'd0) & (set_col0 == 12'd0))
                             : ((next_output[132:121] == 12'd0) & (next_output[108:97] == 12'd0));
  assign in_rows   = (pre_row >= win_row0_q) & (pre_row <= win_row1_q);
  assign in_cols   = ({2'b00, pre_col} >= win_col0_q) & ({2'b00, pre_col} <= win_col1_q);
  assign in_window = pre_valid & (sof_beat ? sof_in : (in_rows & in_cols));
  assign row_step  = pre_valid & ~sof_beat & (pre_row > win_row0_q) & ({1'b0, pre_row} <= ({1'b0, win_row1_q} + 13'd1))
                   & (pre_col == 10'd0);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_parity_q <= 1'b0;
      s1_valid_q     <= 1'b0;
      s1_step_q      <= 1'b0;
      s1_parity_q    <= 1'b0;
      drain_q        <= 6'd0;
    end else begin
      if (sof_beat) begin
        frame_parity_q <= ~frame_parity_q;
      end
      s1_valid_q  <= in_window;
      s1_step_q   <= row_step;
      s1_parity_q <= frame_parity_q ^ sof_beat;
      if (s1_valid_q) begin
        drain_q <= 6'(LEAD + 4);
      end else if (drain_q != 6'd0) begin
        drain_q <= drain_q - 6'd1;
      end
    end
  end

  // READER: ALIGNMENT DELAY
  logic [2:0] delay_q [DELAY];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY; i++) begin
        delay_q[i] <= 3'd0;
      end
    end else begin
      delay_q[0] <= {s1_valid_q, s1_step_q, s1_parity_q};
      for (int i = 1; i < DELAY; i++) begin
        delay_q[i] <= delay_q[i-1];
      end
    end
  end

  // READER: FRAME ENABLE
  // A frame is read from the cycle its start position and angle are set. A frame set up after one of
  // its window beats has passed this point is read from its next row step, and one set up after a row
  // step is not read. The window beats of a drawn frame that pass unread leave as the tractor map and
  // count both pixels as underruns. An early frame is set up before its start of frame flips the
  // parity, so it enables the other one.
  logic       d_valid;
  logic       d_step;
  logic       d_parity;
  logic       d_now;
  logic       passed_q;
  logic       stepped_q;
  logic [1:0] reader_on_q;
  logic [1:0] late_q;
  logic       acc_take;
  logic       step_take;

  assign {d_valid, d_step, d_parity} = delay_q[DELAY-1];
  assign d_now = (d_parity == frame_parity_q);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      passed_q    <= 1'b0;
      stepped_q   <= 1'b0;
      reader_on_q <= 2'b00;
      late_q      <= 2'b00;
    end else begin
      if (sof_beat) begin
        passed_q  <= 1'b0;
        stepped_q <= 1'b0;
      end else begin
        if (d_valid && d_now) begin
          passed_q <= 1'b1;
        end
        if (d_step && d_now) begin
          stepped_q <= 1'b1;
        end
      end
      if (step_take) begin
        late_q[d_parity] <= 1'b0;
      end
      if ((sof_beat && !early_q) || launch) begin
        reader_on_q[~frame_parity_q] <= 1'b0;
        late_q[~frame_parity_q]      <= 1'b0;
      end else if (setup_start_ready && early_q) begin
        reader_on_q[~frame_parity_q] <= 1'b1;
      end else if (setup_start_ready && !stepped_q && !(d_step && d_now)) begin
        reader_on_q[frame_parity_q] <= 1'b1;
        late_q[frame_parity_q]      <= passed_q | (d_valid & d_now);
      end
    end
  end

  // EARLY FRAME
  // An overlay that starts in rows 0 to 3 needs its prefetch before the output start of frame. Each
  // input start of frame queues its cycle number, and the oldest queued start belongs to the next frame
  // at the output, whose set is the oldest queued one or, with the queue empty, the active one. That
  // frame is armed EARLY_COUNT cycles after its input start of frame or, while the frame before has not
  // yet started at the output, just after that start. Arming samples the angle and the frame
  // conditions. Every frame's set is fixed at that moment, the early frame's or not: one sampled with
  // the queue empty keeps the active set, and the configuration unit leaves a copy queued after the
  // sampling for the frame after. The frame is launched once the walker has finished the frame before, and shares the
  // tile cache with it until that frame has left the reader. Rows of at least 200 beats put at most 11
  // input starts within SOF_LEAD. A start leaves the queue at its frame's output start of frame, or once
  // it is too old for one after a reset. The counts run on the free clock.
  localparam int STARTS    = 12;
  localparam int KEPT_LAG  = 2;                          // start of frame here to its kept start
  localparam int HEAD_LEAD = SOF_LEAD - KEPT_LAG;        // kept start to the start-of-frame beat here
  localparam int ARM_AGE   = EARLY_COUNT - KEPT_LAG;
  localparam int FIRST_AGE = HEAD_LEAD - 8;    // an output start of frame earlier than this is not the head's
  localparam int LOST_AGE  = HEAD_LEAD + 16;   // a start whose frame never reached the output

  logic [10:0] cycle_q;
  logic [10:0] start_q [STARTS];
  logic [3:0]  start_head_q;
  logic [3:0]  start_tail_q;
  logic [3:0]  start_count_q;
  logic [10:0] head_age;
  logic        head_valid;
  logic        head_armed_q;
  logic        start_push;
  logic        start_pop;
  logic        early_arm;
  logic        sample;
  logic        head_sampled_q;
  logic        sampled_active_q;
  logic        launch_ready_q;

  assign head_valid = (start_count_q != 4'd0);
  assign head_age   = cycle_q - start_q[start_head_q];
  assign start_push = start_kept & (start_count_q != 4'(STARTS));
  assign start_pop  = head_valid & ((sof_beat & (head_age >= 11'(FIRST_AGE))) | (head_age == 11'(LOST_AGE)));
  assign early_arm  = head_valid & ~head_armed_q & (head_age >= 11'(ARM_AGE)) & next_early
                    & ~sof_beat & ~start_pop;
  assign sample      = head_valid & ~head_sampled_q & (head_age >= 11'(ARM_AGE)) & ~sof_beat & ~start_pop;
  assign keep_active = head_sampled_q & sampled_active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q       <= 11'd0;
      start_head_q  <= 4'd0;
      start_tail_q  <= 4'd0;
      start_count_q <= 4'd0;
      head_armed_q     <= 1'b0;
      head_sampled_q   <= 1'b0;
      sampled_active_q <= 1'b0;
    end else begin
      cycle_q       <= cycle_q + 11'd1;
      if (start_push) begin
        start_tail_q <= (start_tail_q == 4'(STARTS - 1)) ? 4'd0 : start_tail_q + 4'd1;
      end
      if (start_pop) begin
        start_head_q <= (start_head_q == 4'(STARTS - 1)) ? 4'd0 : start_head_q + 4'd1;
      end
      start_count_q <= start_count_q + 4'(start_push) - 4'(start_pop);
      if (start_pop) begin
        head_armed_q <= 1'b0;
      end else if (early_arm) begin
        head_armed_q <= 1'b1;
      end
      if (start_pop) begin
        head_sampled_q <= 1'b0;
      end else if (sample) begin
        head_sampled_q   <= 1'b1;
        sampled_active_q <= next_active;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_push) begin
      start_q[start_tail_q] <= cycle_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_window_q <= 1'b0;
      early_angle_q  <= 11'sd0;
      early_ok_q     <= 1'b0;
      early_left_q   <= 10'd0;
    end else begin
      if (early_arm) begin
        early_window_q <= 1'b1;
        early_angle_q  <= $signed(hitch_angle);
        early_ok_q     <= template_valid & hitch_valid;
      end else if (sof_beat || launch) begin
        early_window_q <= 1'b0;
      end
      if (early_arm) begin
        early_left_q <= 10'(11'(HEAD_LEAD) - head_age);
      end else if (sof_beat) begin
        early_left_q <= 10'd0;
      end else if (early_left_q != 10'd0) begin
        early_left_q <= early_left_q - 10'd1;
      end
    end
  end

  // The walker is free once it has finished the frame before and its pipeline is empty, and the
  // frames before have left the reader (an undrawn frame ends its walk at its start of frame, while
  // the beats of the frame before it may still be read). The flag is registered on the free clock to keep
  // the walker's state off the tag clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_ready_q <= 1'b0;
    end else begin
      launch_ready_q <= (frame_q == F_OFF) & walk_idle & (sof_guard_q == 6'd0) & (other_guard_q == 6'd0) & ~early_q;
    end
  end

  // The cache is shared only while the frame at the output may still read it. An early frame with the
  // same output set and angle as that frame uses its tiles too. Tags name a tile only by its column mod
  // 32 and row mod 16, which is unique within 13 overlay rows of one mapping but not across two
  // mappings, so the frames must map alike and end within row 7.
  assign launch       = early_window_q & launch_ready_q & ~early_q & ~sof_beat;
  assign launch_share = launch & win_blend_q & reader_on_q[frame_parity_q]
                      & ~((out_row_q > win_row1_q) & (drain_q == 6'd0));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      same_map_q <= 1'b0;
    end else if (launch) begin
      same_map_q <= launch_share & (next_output == set_q) & (early_angle_q == angle_q) & (set_row1 < 12'd8);
    end else if (sof_beat) begin
      same_map_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      early_q       <= 1'b0;
      other_guard_q <= 6'd0;
    end else begin
      if (sof_beat) begin
        early_q <= 1'b0;
      end else if (launch) begin
        early_q <= 1'b1;
      end
      if (sof_beat && early_q) begin
        other_guard_q <= 6'(SOF_GUARD);
      end else if (other_guard_q != 6'd0) begin
        other_guard_q <= other_guard_q - 6'd1;
      end
    end
  end

  // READER: ACCUMULATORS
  // Each parity has its own row accumulator, which takes the start of the frame's first overlay row at
  // setup step 30 and steps at each later overlay row. The first window beat after either takes the
  // row's position.
  logic               acc_valid_q;
  logic [1:0]         row_fresh_q;
  logic signed [29:0] acc_row_u_q [2];
  logic signed [29:0] acc_row_v_q [2];
  logic signed [29:0] acc_u_beat_q;
  logic signed [29:0] acc_v_beat_q;
  logic signed [16:0] d_cos;
  logic signed [16:0] d_sin;
  logic signed [29:0] row_u_next;
  logic signed [29:0] row_v_next;
  logic               acc_parity_q;
  logic               point_parity_q;
  logic [3:0]         read_row_q [2];   // overlay row at the reader, for the tag kill

  assign d_cos      = frame_cos_q[d_parity];
  assign d_sin      = frame_sin_q[d_parity];
  assign acc_take   = d_valid & reader_on_q[d_parity] & ~late_q[d_parity];
  assign step_take  = d_step & reader_on_q[d_parity];
  assign row_u_next = acc_row_u_q[d_parity] + 30'(d_sin);
  assign row_v_next = acc_row_v_q[d_parity] + 30'(d_cos);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid_q    <= 1'b0;
      acc_parity_q   <= 1'b0;
      point_parity_q <= 1'b0;
      row_fresh_q    <= 2'b00;
      read_row_q[0]  <= 4'd0;
      read_row_q[1]  <= 4'd0;
    end else begin
      acc_valid_q    <= acc_take;
      acc_parity_q   <= d_parity;
      point_parity_q <= acc_parity_q;
      for (int p = 0; p < 2; p++) begin
        if (setup_start_ready && walk_parity == 1'(p)) begin
          row_fresh_q[p] <= 1'b1;
          read_row_q[p]  <= set_row0[3:0];
        end else if (step_take && d_parity == 1'(p)) begin
          row_fresh_q[p] <= ~acc_take;
          read_row_q[p]  <= read_row_q[p] + 4'd1;
        end else if (acc_take && d_parity == 1'(p)) begin
          row_fresh_q[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int p = 0; p < 2; p++) begin
      if (setup_start_ready && walk_parity == 1'(p)) begin
        acc_row_u_q[p] <= acc_u_q;
        acc_row_v_q[p] <= acc_v_q;
      end else if (step_take && d_parity == 1'(p)) begin
        acc_row_u_q[p] <= row_u_next;
        acc_row_v_q[p] <= row_v_next;
      end
    end
    if (step_take) begin
      acc_u_beat_q <= row_u_next;
      acc_v_beat_q <= row_v_next;
    end else if (acc_take && row_fresh_q[d_parity]) begin
      acc_u_beat_q <= acc_row_u_q[d_parity];
      acc_v_beat_q <= acc_row_v_q[d_parity];
    end else if (acc_take) begin
      acc_u_beat_q <= acc_u_beat_q + 30'(d_cos <<< 1);
      acc_v_beat_q <= acc_v_beat_q - 30'(d_sin <<< 1);
    end
  end

  // READER: TILE BLOCK
  logic            read_valid;
  logic [1:0]      read_drawn;
  logic [2:0]      read_umin;
  logic [1:0]      read_vmin;
  logic [1:0]      read_du1;
  logic            read_dv0;
  logic            read_dv1;
  logic [15:0]     read_frac;
  logic [12:0]     read_tile_u;
  logic [13:0]     read_tile_v;
  logic [3:0]      read_need0;
  logic [3:0]      read_need1;
  logic [3:0][5:0] read_index;
  logic [3:0][2:0] read_tag;
  logic [3:0][6:0] read_key;
  logic [3:0][5:0] read_entry;
  logic            read_parity;

  svc_remap_point #(
    .INFO (1)
  ) u_read_point (
    .clk         (gclk),
    .rst_n       (rst_n),
    .enable      (1'b1),
    .flush       (1'b0),
    .in_valid    (acc_valid_q),
    .in_info     (acc_parity_q),
    .u0          (acc_u_beat_q),
    .v0          (acc_v_beat_q),
    .cos_q       (frame_cos_q[acc_parity_q]),
    .sin_q       (frame_sin_q[acc_parity_q]),
    .limit_u     (frame_limit_u_q[point_parity_q]),
    .limit_v     (frame_limit_v_q[point_parity_q]),
    .out_valid   (read_valid),
    .out_info    (read_parity),
    .drawn       (read_drawn),
    .umin_low    (read_umin),
    .vmin_low    (read_vmin),
    .du1         (read_du1),
    .dv0         (read_dv0),
    .dv1         (read_dv1),
    .fu0         (read_frac[3:0]),
    .fv0         (read_frac[7:4]),
    .fu1         (read_frac[11:8]),
    .fv1         (read_frac[15:12]),
    .tile_u      (read_tile_u),
    .tile_v      (read_tile_v),
    .need0       (read_need0),
    .need1       (read_need1),
    .group_index (read_index),
    .group_tag   (read_tag),
    .group_need  ()
  );

  // TAGS
  // Every tag is cleared once a frame when the previous frame's last beat has left the reader, and while
  // memory BIST runs. An early frame clears only its own parity's entries at its launch, and the frame
  // before keeps its entries until it has left the reader. A beat read before its own frame's clear finds
  // no tile. An entry is freed when the reader steps past the last row whose walk needed it, a few
  // cycles after the step, once the last beat of that row has looked up its tiles.
  localparam int KILL_STAGES = 5;

  logic [3:0] read_hit;
  logic       clear_all_frame;
  logic       clear_own;
  logic [1:0] fresh_q;
  logic       read_fresh;
  logic       kill_valid_q [KILL_STAGES];
  logic       kill_owner_q [KILL_STAGES];
  logic [3:0] kill_row_q   [KILL_STAGES];

  logic       tag_fill;
  logic [7:0] tag_fill_slot;
  logic       tag_fill_ok;

  assign clear_all_frame = ((sof_guard_q == 6'd1) & ~sof_beat) | (launch & ~launch_share);
  assign clear_tags      = clear_all_frame | bist_en;
  assign clear_own       = launch_share;
  assign clear_other     = (other_guard_q == 6'd1) & ~sof_beat;
  assign read_fresh      = fresh_q[read_parity];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_q <= 2'b00;
    end else if (clear_all_frame) begin
      fresh_q[frame_parity_q ^ launch]  <= 1'b1;
      fresh_q[~frame_parity_q ^ launch] <= 1'b0;
    end else if (clear_own) begin
      fresh_q[~frame_parity_q] <= 1'b1;
    end else if (clear_other) begin
      fresh_q[~frame_parity_q] <= 1'b0;
    end else if (start_now) begin
      fresh_q[~frame_parity_q] <= 1'b0;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < KILL_STAGES; i++) begin
        kill_valid_q[i] <= 1'b0;
      end
    end else begin
      kill_valid_q[0] <= step_take;
      for (int i = 1; i < KILL_STAGES; i++) begin
        kill_valid_q[i] <= kill_valid_q[i-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    kill_owner_q[0] <= d_parity;
    kill_row_q[0]   <= read_row_q[d_parity];
    for (int i = 1; i < KILL_STAGES; i++) begin
      kill_owner_q[i] <= kill_owner_q[i-1];
      kill_row_q[i]   <= kill_row_q[i-1];
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_key
    assign read_key[g] = {read_tag[g][0], read_index[g]};
    assign walk_key[g] = {w4_tag_q[g][0], w4_index_q[g]};
  end

  svc_tile_tags u_tags (
    .clk           (gclk),
    .rst_n         (rst_n),
    .clear_all     (clear_tags),
    .clear_frame   (clear_own | clear_other),
    .clear_owner   (~frame_parity_q),
    .clear_lent    (clear_other),
    .age_all       (start_push),
    .clear_pending (~port_ready),
    .kill          (kill_valid_q[KILL_STAGES-1]),
    .kill_owner    (kill_owner_q[KILL_STAGES-1]),
    .kill_row      (kill_row_q[KILL_STAGES-1]),
    .read_owner    (read_parity),
    .read_key      (read_key),
    .read_hit      (read_hit),
    .read_entry    (read_entry),
    .walk_owner    (walk_parity),
    .walk_other    (same_map_q & early_q),
    .walk_row      (w4_stamp_q),
    .walk_key      (walk_key),
    .walk_miss     (walk_miss),
    .walk_busy     (walk_busy),
    .walk_entry    (walk_entry),
    .walk_set      (walk_set),
    .walk_touch    (walk_touch),
    .fill_done     (tag_fill),
    .fill_slot     (tag_fill_slot),
    .fill_ok       (tag_fill_ok),
    .reserved      (owed_valid_q),
    .reserved_slot (owed_slot_q)
  );

  // READER: UNREAD BEATS
  localparam int UNREAD_STAGES = 5;

  logic unread_q [UNREAD_STAGES];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < UNREAD_STAGES; i++) begin
        unread_q[i] <= 1'b0;
      end
    end else begin
      unread_q[0] <= d_valid & want_q[d_parity] & (~reader_on_q[d_parity] | late_q[d_parity]);
      for (int i = 1; i < UNREAD_STAGES; i++) begin
        unread_q[i] <= unread_q[i-1];
      end
    end
  end

  // READER: BANK READS
  // Bank 2 * (v & 3) + half holds the half row of the block that lies in that row class; at most six
  // banks are read for one beat, and a fill beat waits in its holding register while its bank is read.
  logic [7:0]      bank_read;
  logic [7:0][7:0] bank_slot;
  logic            block_cross;

  assign block_cross = (3'(read_umin[1:0]) + 3'(read_du1) + 3'd1) >= 3'd4;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [1:0] row_class;
      logic       half;
      logic [1:0] k;
      logic       dv;
      logic       du;
      logic [1:0] g;
      row_class = 2'(b >> 1);
      half      = b[0];
      k         = row_class - read_vmin;
      dv        = (3'(read_vmin) + 3'(k)) >= 3'd4;
      du        = (half == read_umin[2]) ? 1'b0 : read_umin[2];
      g         = {dv ^ read_tile_v[0], du ^ read_tile_u[0]};
      bank_read[b] = read_valid & (read_drawn != 2'b00) & (k != 2'd3)
                   & ((half == read_umin[2]) | block_cross);
      bank_slot[b] = {g, read_entry[g]};
    end
  end

  // READER: LOOKUP RESULT
  logic            l_valid_q;
  logic [1:0]      l_drawn_q;
  logic [3:0]      l_hit_q;
  logic [3:0]      l_need0_q;
  logic [3:0]      l_need1_q;
  logic            l_u0_q;
  logic            l_v0_q;
  logic [7:0]      bank_read_q;
  logic [7:0][7:0] bank_slot_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      l_valid_q   <= 1'b0;
      bank_read_q <= 8'd0;
    end else begin
      l_valid_q   <= read_valid;
      bank_read_q <= bist_en ? 8'd0 : bank_read;
    end
  end

  always_ff @(posedge gclk) begin
    l_drawn_q   <= read_drawn;
    l_hit_q     <= read_fresh ? read_hit : 4'd0;
    l_need0_q   <= read_need0;
    l_need1_q   <= read_need1;
    l_u0_q      <= read_tile_u[0];
    l_v0_q      <= read_tile_v[0];
    bank_slot_q <= bank_slot;
  end

  // READER: DRAW OR UNDERRUN
  logic [3:0] block_present;
  logic [1:0] missing;
  logic [1:0] draw;
  logic [1:0] under;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      block_present[t] = l_hit_q[{t[1] ^ l_v0_q, t[0] ^ l_u0_q}];
    end
  end

  assign missing[0] = |(l_need0_q & ~block_present);
  assign missing[1] = |(l_need1_q & ~block_present);
  assign draw       = {2{l_valid_q}} & l_drawn_q & ~missing;
  assign under      = ({2{l_valid_q}} & l_drawn_q & missing) | {2{unread_q[UNREAD_STAGES-1]}};

  // READER: SIDE DATA
  // Position bits go along with the SRAM latency, the flags go on to the output.
  localparam int SIDE = 25;
  localparam int MARK = 4;

  logic [SIDE-1:0] side_q [5];
  logic [MARK-1:0] mark_q [8];

  always_ff @(posedge gclk) begin
    side_q[0] <= {read_umin, read_vmin, read_du1, read_dv0, read_dv1, read_frac};
    for (int i = 1; i < 5; i++) begin
      side_q[i] <= side_q[i-1];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        mark_q[i] <= '0;
      end
    end else begin
      mark_q[0] <= {under, draw};
      for (int i = 1; i < 8; i++) begin
        mark_q[i] <= mark_q[i-1];
      end
    end
  end

  // TILE CACHE
  // Every fill beat enters its bank's holding register, which writes it in the next cycle that the
  // bank is not read, so a fill waits only for a bank that is read while its register is taken, and
  // the SRAM's write data comes from a register beside it. The next beat for a bank comes eight beats
  // later, and the reader reads one bank at most six cycles in a row.
  logic [7:0][63:0] bank_data;
  logic [7:0]       hold_free;     // a holding register is empty or writes in this cycle
  logic [7:0]       held_valid;    // a holding register still holds a word after this cycle
  logic [7:0][7:0]  held_slot;

  assign fill_take  = fill_valid & ~bist_en & (fill_stale | hold_free[fill_word]);
  assign fill_ready = fill_take;
  assign fill_done  = fill_take & fill_last;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bad_q <= 1'b0;
    end else if (fill_take) begin
      fill_bad_q <= ~fill_last & (fill_bad_q | fill_error);
    end
  end

  for (genvar b = 0; b < 8; b++) begin : u_cache
    logic        beat_here;
    logic        hold_write;
    logic        hold_take;
    logic        hold_valid_q;
    logic [7:0]  hold_slot_q;
    logic [63:0] hold_data_q;

    assign hold_valid[b] = hold_valid_q;
    assign beat_here     = fill_take & ~fill_stale & (fill_word == 3'(b));
    assign hold_write    = hold_valid_q & ~bank_read_q[b] & ~bist_en;
    assign hold_free[b]  = ~hold_valid_q | hold_write;
    assign hold_take     = beat_here;
    assign held_valid[b] = hold_take | (hold_valid_q & ~hold_write);
    assign held_slot[b]  = hold_take ? fill_slot : hold_slot_q;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid_q <= 1'b0;
      end else if (bist_en) begin
        hold_valid_q <= 1'b0;
      end else if (hold_take) begin
        hold_valid_q <= 1'b1;
      end else if (hold_write) begin
        hold_valid_q <= 1'b0;
      end
    end

    always_ff @(posedge gclk) begin
      if (hold_take) begin
        hold_slot_q <= fill_slot;
        hold_data_q <= fill_data;
      end
    end

    svc_sram_256x64 #(.MASKED(1'b0)) u_bank (
      .clk          (gclk),
      .rst_n        (rst_n),
      .req          (bank_read_q[b] | hold_write),
      .we           (hold_write),
      .addr         (bank_read_q[b] ? bank_slot_q[b] : hold_slot_q),
      .wdata        (hold_data_q),
      .wmask        ({64{1'b1}}),
      .rdata        (bank_data[b]),
      .bist_en      (bist_en),
      .bist_req     (bist_req),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_check   (bist_check),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[b])
    );
  end

  // TILE PRESENCE
  // A tile turns present only once every word of its burst is in the SRAM. A burst with a word still
  // held waits in the owed register, whose slot no new tile may take meanwhile. Each bank's word of a
  // burst leaves its register before the next burst's word for that bank is taken, so the owed burst
  // has left the registers by the cycle in which the next burst ends, and one register serves.
  logic       burst_done;
  logic       burst_ok;
  logic       burst_held;
  logic       owed_ok_q;
  logic       owed_free;

  assign burst_done = fill_done & ~fill_stale;
  assign burst_ok   = ~fill_bad_q & ~fill_error;

  always_comb begin
    burst_held = 1'b0;
    owed_free  = 1'b1;
    for (int b = 0; b < 8; b++) begin
      burst_held = burst_held | (held_valid[b] & (held_slot[b] == fill_slot));
      owed_free  = owed_free & ~(held_valid[b] & (held_slot[b] == owed_slot_q));
    end
  end

  assign tag_fill      = (owed_valid_q & owed_free) | (burst_done & ~burst_held);
  assign tag_fill_slot = (owed_valid_q & owed_free) ? owed_slot_q : fill_slot;
  assign tag_fill_ok   = (owed_valid_q & owed_free) ? owed_ok_q : burst_ok;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      owed_valid_q <= 1'b0;
    end else if (burst_done && (burst_held || (owed_valid_q && owed_free))) begin
      owed_valid_q <= 1'b1;
    end else if (owed_free) begin
      owed_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (burst_done) begin
      owed_slot_q <= fill_slot;
      owed_ok_q   <= burst_ok;
    end
  end

  // ASSERTIONS
  one_owed_burst: assert property (@(posedge gclk) disable iff (!rst_n)
    burst_done && owed_valid_q |-> owed_free)
    else $error("a burst ended while the owed burst still had a held word");

  // READER: PIXEL BLOCK
  // Three rows of four pixels around both pixels of the beat, taken from the words of the read banks.
  // Each pair of banks holds one row class, so each pair first picks its four pixels, and only these
  // 256 bits, not the eight banks' 512, meet at the block register.
  logic [2:0]  data_umin;
  logic [1:0]  data_vmin;
  logic [15:0] pair_pixel [4][4];
  logic [15:0] block_q [3][4];

  assign {data_umin, data_vmin} = side_q[3][SIDE-1:SIDE-5];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 4; j++) begin
        logic [2:0] lane;
        lane             = 3'(data_umin[1:0]) + 3'(j);
        pair_pixel[p][j] = bank_data[{2'(p), data_umin[2] ^ lane[2]}][16 * lane[1:0] +: 16];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 4; j++) begin
        block_q[k][j] <= pair_pixel[data_vmin + 2'(k)][j];
      end
    end
  end

  // READER: INTERPOLATION
  logic [1:0]  pick_du1;
  logic        pick_dv0;
  logic        pick_dv1;
  logic [15:0] pick_frac;
  logic [7:0]  even_y;
  logic [3:0]  even_u4;
  logic [3:0]  even_v4;
  logic [7:0]  odd_y;

  assign {pick_du1, pick_dv0, pick_dv1, pick_frac} = side_q[4][SIDE-6:0];

  svc_bilinear u_even (
    .clk (gclk),
    .a   (block_q[pick_dv0][0]),
    .b   (block_q[pick_dv0][1]),
    .c   (block_q[32'(pick_dv0) + 1][0]),
    .d   (block_q[32'(pick_dv0) + 1][1]),
    .fu  (pick_frac[3:0]),
    .fv  (pick_frac[7:4]),
    .y   (even_y),
    .u4  (even_u4),
    .v4  (even_v4)
  );

  svc_bilinear u_odd (
    .clk (gclk),
    .a   (block_q[pick_dv1][pick_du1]),
    .b   (block_q[pick_dv1][32'(pick_du1) + 1]),
    .c   (block_q[32'(pick_dv1) + 1][pick_du1]),
    .d   (block_q[32'(pick_dv1) + 1][32'(pick_du1) + 1]),
    .fu  (pick_frac[11:8]),
    .fv  (pick_frac[15:12]),
    .y   (odd_y),
    .u4  (),
    .v4  ()
  );

  // OUTPUT
  logic [1:0] out_draw;
  logic [1:0] out_under;

  assign {out_under, out_draw} = mark_q[7];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      trl_draw     <= 2'b00;
      trl_underrun <= 2'b00;
      trl_y0       <= 8'd0;
      trl_y1       <= 8'd0;
      trl_u        <= 8'd0;
      trl_v        <= 8'd0;
    end else begin
      trl_draw     <= out_draw;
      trl_underrun <= out_under;
      trl_y0       <= out_draw[0] ? even_y : 8'd0;
      trl_y1       <= out_draw[1] ? odd_y : 8'd0;
      trl_u        <= out_draw[0] ? {even_u4, even_u4} : 8'd0;
      trl_v        <= out_draw[0] ? {even_v4, even_v4} : 8'd0;
    end
  end

endmodule
