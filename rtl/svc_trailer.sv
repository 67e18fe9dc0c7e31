// Trailer power domain: edge unit, correlator, peak, remapper, tile port and their memory BIST.
module svc_trailer #(
  parameter int CORR_COLUMNS = 70
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_fabric,
  input  logic        fabric_rst_n,
  input  logic        test_mode,
  input  logic [11:0] scan_in_trl,
  output logic [11:0] scan_out_trl,

  // INPUT BEATS AND INPUT SET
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

  // TEMPLATE
  input  logic        tpl_write,
  input  logic [7:0]  tpl_index,
  input  logic [63:0] tpl_data,
  input  logic        tpl_active_sel,
  input  logic        template_valid,

  // OUTPUT TIMING AND OUTPUT SET
  input  logic        pre_valid,
  input  logic [9:0]  pre_col,
  input  logic [11:0] pre_row,
  input  logic        pre_sof,
  input  logic [144:0] next_output,
  input  logic        next_early,
  input  logic        next_active,
  input  logic        start_kept,
  output logic        keep_active,

  // CONTROL
  input  logic        stop_fetch,
  input  logic        mbist_start,

  // TRAILER PIXELS
  output logic [1:0]  trl_draw,
  output logic [7:0]  trl_y0,
  output logic [7:0]  trl_y1,
  output logic [7:0]  trl_u,
  output logic [7:0]  trl_v,
  output logic [1:0]  trl_underrun,

  // SEARCH RESULT AND EVENTS
  output logic [10:0] hitch_angle,
  output logic [13:0] peak_score,
  output logic        hitch_valid,
  output logic [10:0] hitch_cycles,
  output logic        polar_overflow,
  output logic        template_busy,
  output logic        axi_error,
  output logic        port_idle,
  output logic [27:0] mbist_result_trl,

  // AXI READ PORT
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  // MEMORY BIST
  logic        bist_en;
  logic        bist_req;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_pattern;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [3:0]  edge_bist_fail;
  logic [1:0]  corr_bist_fail;
  logic [7:0]  remap_bist_fail;

  svc_mbist #(
    .SRAMS (14)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (mbist_start),
    .busy         (),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         ({remap_bist_fail, corr_bist_fail, edge_bist_fail}),
    .result       (mbist_result_trl)
  );

  // SCAN OUTPUTS
  // The chains are stitched after synthesis, which replaces these ties.
  assign scan_out_trl = 12'd0;

  // FIRST FRAME
  // After a reset or a power-up the trailer starts at the next input start of frame, so the
  // edge unit takes no beat of a frame already under way, whose earlier rows its line buffers
  // never held.
  logic frame_seen_q;
  logic frame_start;
  logic edge_taken;

  assign frame_start = edge_valid && (edge_row == 12'd0) && (edge_col == 10'd0);
  assign edge_taken  = edge_valid && (frame_seen_q || frame_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen_q <= 1'b0;
    end else if (frame_start) begin
      frame_seen_q <= 1'b1;
    end
  end

  // REMAPPER AND TILE PORT
  logic        req_valid;
  logic        req_ready;
  logic [25:0] req_addr;
  logic [7:0]  req_slot;
  logic        fill_valid;
  logic        fill_ready;
  logic [63:0] fill_data;
  logic [7:0]  fill_slot;
  logic [2:0]  fill_word;
  logic        fill_last;
  logic        fill_error;
  logic        port_ready;

  svc_remap u_remap (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .pre_valid      (pre_valid),
    .pre_col        (pre_col),
    .pre_row        (pre_row),
    .pre_sof        (pre_sof),
    .next_output    (next_output),
    .next_early     (next_early),
    .next_active    (next_active),
    .start_kept     (start_kept),
    .keep_active    (keep_active),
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
    .bist_fail      (remap_bist_fail)
  );

  svc_tile_port u_tile_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .clk_fabric   (clk_fabric),
    .fabric_rst_n (fabric_rst_n),
    .test_mode    (test_mode),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_addr     (req_addr),
    .req_slot     (req_slot),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .fill_slot    (fill_slot),
    .fill_word    (fill_word),
    .fill_last    (fill_last),
    .fill_error   (fill_error),
    .port_ready   (port_ready),
    .axi_error    (axi_error),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .port_idle    (port_idle)
  );

  // EDGE UNIT
  logic        region_end;
  logic        search_start;
  logic        polar_read;
  logic [8:0]  polar_index;
  logic [63:0] polar_word;
  logic        polar_release;

  svc_edge u_edge (
    .clk            (clk),
    .rst_n          (rst_n),
    .edge_valid     (edge_taken),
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
    .bist_en        (bist_en),
    .bist_req       (bist_req),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (edge_bist_fail)
  );

  // CORRELATOR AND PEAK
  logic        score_valid;
  logic        score_pair;
  logic [13:0] score_high;
  logic [13:0] score_low;
  logic        score_last;

  svc_correlator #(
    .CORR_COLUMNS (CORR_COLUMNS)
  ) u_corr (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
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
    .bist_en        (bist_en),
    .bist_req       (bist_req),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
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
    .hitch_done   (),
    .hitch_angle  (hitch_angle),
    .peak_score   (peak_score),
    .hitch_valid  (hitch_valid),
    .hitch_cycles (hitch_cycles),
    .search_busy  ()
  );

endmodule
