  localparam int PASSES      = (241 + CORR_COLUMNS - 1) / CORR_COLUMNS;
  localparam int LAST_WIDTH  = 241 - (PASSES - 1) * CORR_COLUMNS;
  localparam int PASS_CYCLES = (PASSES - 1) * (160 + CORR_COLUMNS) + 160 + LAST_WIDTH;
  localparam int BOUND       = PASS_CYCLES + 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // CORRELATOR AND PEAK UNIT
  logic        search_start;
  logic        region_end;
  logic        polar_read;
  logic [8:0]  polar_index;
  logic [63:0] polar_word;
  logic        polar_release;
  logic        tpl_write;
  logic [7:0]  tpl_index;
  logic [63:0] tpl_data;
  logic        tpl_active_sel;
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
  logic [1:0]  corr_bist_fail;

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

  int errors = 0;

  `include "search_model.svh"
