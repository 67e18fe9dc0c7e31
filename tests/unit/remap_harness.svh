  // SETTINGS OF THE OVERLAY
  int ROW_BEATS   = 200;
  int FRAME_ROWS  = 72;
  int MAP_TILES_U = 40;
  int MAP_TILES_V = 40;

  logic        pre_valid = 1'b0;
  logic [9:0]  pre_col = '0;
  logic [11:0] pre_row = '0;
  logic        pre_sof = 1'b0;
  logic [11:0] overlay_row0 = 12'd12;
  logic [11:0] overlay_row1 = 12'd60;
  logic [11:0] overlay_col0 = 12'd20;
  logic [11:0] overlay_col1 = 12'd83;
  logic [11:0] rot_cx = 12'd104;
  logic [11:0] rot_cy = 12'd36;
  logic [11:0] map_ox = 12'd161;
  logic [11:0] map_oy = 12'd79;
  logic        blend_enable = 1'b1;
  logic [23:0] tile_base = 24'h01_2340;
  logic [11:0] map_width = 12'(MAP_TILES_U);
  logic [11:0] map_height = 12'(MAP_TILES_V);
  logic        template_valid = 1'b1;
  logic [10:0] hitch_angle = 11'sd120;
  logic        hitch_valid = 1'b1;
  logic        stop_fetch = 1'b0;

  // NEXT FRAME
  // Unless a test queues a set of its own, the queued set is the active one, and no input start of
  // frame arrives, so no frame starts early. As in the configuration unit, the bus shows the active
  // set in the cycle of the output start of frame.
  logic         input_sof = 1'b0;
  logic         next_queued = 1'b1;     // a test may hold the early flag low
  logic         next_active;
  bit           next_own = 0;
  logic [144:0] next_set = '0;
  logic [144:0] active_set;
  logic [144:0] queued_set;
  logic [144:0] next_output;
  logic         next_early;

  assign active_set  = {overlay_row1, overlay_row0, overlay_col1, overlay_col0, rot_cy, rot_cx, map_oy, map_ox,
                        blend_enable, tile_base, map_height, map_width};
  assign queued_set  = next_own ? next_set : active_set;
  assign next_output = pre_sof ? active_set : queued_set;
  assign next_early  = next_queued & queued_set[48] & (queued_set[132:121] < 12'd4);
  assign next_active = ~next_own;

  // REMAPPER
  logic [1:0]  trl_draw;
  logic [7:0]  trl_y0;
  logic [7:0]  trl_y1;
  logic [7:0]  trl_u;
  logic [7:0]  trl_v;
  logic [1:0]  trl_underrun;
  logic [7:0]  bist_fail;

  svc_remap u_remap (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .pre_valid      (pre_valid),
    .pre_col        (pre_col),
    .pre_row        (pre_row),
    .pre_sof        (pre_sof),
    .next_output    (next_output),
    .next_early     (next_early),
    .next_active    (next_active),
    .start_kept     (input_sof),
    .keep_active    (),
    .template_valid (template_valid),
    .hitch_angle    (hitch_angle),
    .hitch_valid    (hitch_valid),
    .stop_fetch     (stop_fetch),
    .trl_draw       (trl_draw),
    .trl_y0         (trl_y0),
    .trl_y1         (trl_y1),
    .trl_u          (trl_u),
    .trl_v          (trl_v),
    .trl_underrun   (trl_underrun),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_slot       (req_slot),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_slot      (fill_slot),
    .fill_word      (fill_word),
    .fill_last      (fill_last),
    .fill_error     (fill_error),
    .port_ready     (port_ready),
    .bist_en        (bist_en),
    .bist_req       (bist_req),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  // MEMORY BIST PORT
  logic        bist_en;
  logic        bist_req;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_pattern;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;

  // TRAILER MAP
  // The camera writes a new map at the same base for every generation. Tests that never change
  // map_generation see generation 0, whose pixels are those of a single map.
  int map_generation = 0;

  function automatic logic [15:0] map_pixel(input int u, input int v, input int generation);
    int h;
    h = (u * 7919 + v * 104729 + u * v * 31) ^ (u << 5) ^ (v << 9) ^ (generation * 40503);
    return 16'(h ^ (h >> 13));
  endfunction

  function automatic logic [63:0] map_word(input logic [31:0] byte_addr, input int generation);
    int index;
    int tu;
    int tv;
    int w;
    logic [63:0] word;
    index = int'((byte_addr - {tile_base, 8'd0}) >> 6);
    w     = int'(byte_addr[5:3]);
    tu    = index % int'(map_width);
    tv    = index / int'(map_width);
    for (int lane = 0; lane < 4; lane++) begin
      word[16 * lane +: 16] = map_pixel(8 * tu + 4 * (w & 1) + lane, 4 * tv + (w >> 1), generation);
    end
    return word;
  endfunction

  // AXI SLAVE MODEL
  int          latency_max = 64;
  bit          latency_fixed = 0;
  int          error_every = 0;
  int          bursts_accepted = 0;
  int          errors_sent = 0;
  int          axi_error_pulses = 0;
  int          most_outstanding = 0;
  logic [31:0] burst_addr [$];
  longint      burst_due [$];
  bit          burst_error [$];
  int          burst_generation [$];
  int          slave_beat = 0;
  longint      fabric_cycle = 0;

  always @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      burst_addr.delete();
      burst_due.delete();
      burst_error.delete();
      burst_generation.delete();
      slave_beat = 0;
      axi_rvalid  <= 1'b0;
      axi_rlast   <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      fabric_cycle++;
      if (axi_arvalid && axi_arready) begin
        int tiles;
        tiles = int'(map_width) * int'(map_height);
        if (axi_araddr < {tile_base, 8'd0} || axi_araddr >= {tile_base, 8'd0} + 32'(64 * tiles)) begin
          $display("ERROR request outside the map: %h", axi_araddr);
          errors++;
        end
        burst_addr.push_back(axi_araddr);
        burst_due.push_back(fabric_cycle + (latency_fixed ? latency_max : $urandom_range(1, latency_max)));
        burst_error.push_back(error_every != 0 && (bursts_accepted % error_every) == error_every - 1);
        burst_generation.push_back(map_generation);
        bursts_accepted++;
        if (burst_addr.size() > most_outstanding) begin
          most_outstanding = burst_addr.size();
        end
      end
      if (axi_rvalid && axi_rready) begin
        if (axi_rresp != 2'b00) begin
          errors_sent++;
        end
        slave_beat++;
        if (slave_beat == 8) begin
          slave_beat = 0;
          void'(burst_addr.pop_front());
          void'(burst_due.pop_front());
          void'(burst_error.pop_front());
          void'(burst_generation.pop_front());
        end
      end
      if (burst_addr.size() != 0 && fabric_cycle >= burst_due[0]) begin
        axi_rvalid <= 1'b1;
        axi_rdata  <= map_word(burst_addr[0] + 32'(8 * slave_beat), burst_generation[0]);
        axi_rresp  <= (burst_error[0] && slave_beat == 5) ? 2'b10 : 2'b00;
        axi_rlast  <= (slave_beat == 7);
      end else begin
        axi_rvalid <= 1'b0;
        axi_rlast  <= 1'b0;
      end
      axi_arready <= ($urandom_range(0, 99) < 80);
    end
  end

  // REFERENCE
  localparam int A [14] = '{11520, 6801, 3593, 1824, 916, 458, 229, 115, 57, 29, 14, 7, 4, 2};

  longint cos_ref;
  longint sin_ref;

  task automatic rotate_ref(input int phi8);
    longint x;
    longint y;
    longint z;
    longint xn;
    x = 9949;
    y = 0;
    z = phi8 * 32;
    for (int i = 0; i < 14; i++) begin
      if (z >= 0) begin
        xn = x - (y >>> i);
        y  = y + (x >>> i);
        z  = z - A[i];
      end else begin
        xn = x + (y >>> i);
        y  = y - (x >>> i);
        z  = z + A[i];
      end
      x = xn;
    end
    cos_ref = x;
    sin_ref = y;
  endtask

  function automatic int blend(input int a, input int b, input int c, input int d, input int fu, input int fv);
    return (a * (16 - fu) * (16 - fv) + b * fu * (16 - fv) + c * (16 - fu) * fv + d * fu * fv + 128) >> 8;
  endfunction

  // Returns {drawn, Y, U4, V4} of one output pixel.
  function automatic logic [16:0] pixel_ref(input int x, input int y);
    longint dx;
    longint dy;
    longint U;
    longint V;
    longint u16;
    longint v16;
    longint ui;
    longint vi;
    int fu;
    int fv;
    logic [15:0] p [4];
    int ch [3];
    dx  = x - int'(rot_cx);
    dy  = y - int'(rot_cy);
    U   = (longint'(map_ox) << 14) + cos_ref * dx + sin_ref * dy;
    V   = (longint'(map_oy) << 14) - sin_ref * dx + cos_ref * dy;
    u16 = U >>> 10;
    v16 = V >>> 10;
    ui  = u16 >>> 4;
    vi  = v16 >>> 4;
    fu  = int'(u16 & 15);
    fv  = int'(v16 & 15);
    if (!(ui >= 0 && ui + 1 < 8 * longint'(map_width) && vi >= 0 && vi + 1 < 4 * longint'(map_height))) begin
      return '0;
    end
    p[0] = map_pixel(int'(ui), int'(vi), map_generation);
    p[1] = map_pixel(int'(ui) + 1, int'(vi), map_generation);
    p[2] = map_pixel(int'(ui), int'(vi) + 1, map_generation);
    p[3] = map_pixel(int'(ui) + 1, int'(vi) + 1, map_generation);
    ch[0] = blend(p[0][7:0], p[1][7:0], p[2][7:0], p[3][7:0], fu, fv);
    ch[1] = blend(p[0][11:8], p[1][11:8], p[2][11:8], p[3][11:8], fu, fv);
    ch[2] = blend(p[0][15:12], p[1][15:12], p[2][15:12], p[3][15:12], fu, fv);
    return {1'b1, 8'(ch[0]), 4'(ch[1]), 4'(ch[2])};
  endfunction

  // CHECKER
  // Each beat is due on the output exactly 32 cycles after its pre_* cycle.
  typedef struct packed {
    longint     due;
    logic [1:0] drawn;
    logic [7:0] y0;
    logic [7:0] y1;
    logic [7:0] u;
    logic [7:0] v;
    logic       under_ok;
  } expect_t;

  expect_t expect_q [$];
  longint  cycle = 0;
  int      drawn_pixels = 0;
  int      checked_pixels = 0;
  int      underruns = 0;
  bit      allow_underrun = 0;
  int      underrun_ok_rows = 0;    // rows at the top of each frame that may underrun

  always @(posedge clk) begin
    expect_t e;
    logic [1:0] want;
    cycle++;
    e = '0;
    while (expect_q.size() != 0 && expect_q[0].due <= cycle) begin
      if (expect_q[0].due < cycle) begin
        $display("ERROR beat due in cycle %0d missed", expect_q[0].due);
        errors++;
      end
      e = expect_q.pop_front();
    end
    want = e.drawn;
    if ((trl_draw | trl_underrun) != want || (trl_draw & trl_underrun) != 2'b00) begin
      $display("ERROR cycle %0d: draw %b underrun %b, expected drawn %b", cycle, trl_draw, trl_underrun, want);
      errors++;
    end
    if (trl_underrun != 2'b00) begin
      underruns += int'(trl_underrun[0]) + int'(trl_underrun[1]);
      if (!allow_underrun && !e.under_ok) begin
        $display("ERROR cycle %0d: underrun %b", cycle, trl_underrun);
        errors++;
      end
    end
    if (trl_draw[0] && (trl_y0 != e.y0 || trl_u != e.u || trl_v != e.v)) begin
      $display("ERROR cycle %0d: even pixel %h %h %h, expected %h %h %h", cycle, trl_y0, trl_u, trl_v, e.y0, e.u, e.v);
      errors++;
    end
    if (trl_draw[1] && trl_y1 != e.y1) begin
      $display("ERROR cycle %0d: odd pixel %h, expected %h", cycle, trl_y1, e.y1);
      errors++;
    end
    checked_pixels += int'(trl_draw[0]) + int'(trl_draw[1]);
    if (axi_error) begin
      axi_error_pulses++;
    end
  end

  // STREAM DRIVER
  // Beats change on the falling edge, so the cycle count read here is the cycle in which the beat is valid.
  int short_row = -1;         // a row of short_row_beats within a frame
  int short_row_beats = 0;

  task automatic send_frame(input int phi8, input bit drawn_frame);
    rotate_ref(phi8);
    for (int row = 0; row < FRAME_ROWS; row++) begin
      for (int col = 0; col < ((row == short_row) ? short_row_beats : ROW_BEATS); col++) begin
        expect_t e;
        logic [16:0] p0;
        logic [16:0] p1;
        pre_valid <= 1'b1;
        pre_col   <= 10'(col);
        pre_row   <= 12'(row);
        pre_sof   <= (row == 0 && col == 0);
        e = '0;
        e.due = cycle + 33;
        e.under_ok = (row < underrun_ok_rows);
        if (drawn_frame && row >= int'(overlay_row0) && row <= int'(overlay_row1)
            && col >= int'(overlay_col0) && col <= int'(overlay_col1)) begin
          p0 = pixel_ref(2 * col, row);
          p1 = pixel_ref(2 * col + 1, row);
          e.drawn = {p1[16], p0[16]};
          e.y0 = p0[15:8];
          e.y1 = p1[15:8];
          e.u  = {p0[7:4], p0[7:4]};
          e.v  = {p0[3:0], p0[3:0]};
          drawn_pixels += int'(p0[16]) + int'(p1[16]);
        end
        expect_q.push_back(e);
        @(negedge clk);
      end
      // a short gap between rows
      pre_valid <= 1'b0;
      pre_sof   <= 1'b0;
      repeat (4) @(negedge clk);
    end
  endtask
