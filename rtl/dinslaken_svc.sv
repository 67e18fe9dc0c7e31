// Truck-and-trailer surround compositor: always-on stream path, trailer domain and its clamps.
module dinslaken_svc #(
  parameter int CORR_COLUMNS = 70
) (
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_fabric,
  input  logic        fabric_rst_n,

  // INPUT STREAM
  input  logic [31:0] in_tdata,
  input  logic        in_tvalid,
  output logic        in_tready,
  input  logic        in_tlast,
  input  logic [1:0]  in_tuser,

  // TILE PORT
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready,

  // OUTPUT STREAM
  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  output logic        out_tuser,

  // TEST ACCESS PORT
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // POWER HANDSHAKE
  input  logic        pwr_trl_req,
  input  logic        pwr_trl_good,
  output logic        pwr_trl_ack
);

  // ROOT CLOCK GATES
  logic clk_aon;
  logic clk_trl;
  logic trl_clk_en;

  svc_clock_gate u_cg_aon (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gclk        (clk_aon)
  );

  svc_clock_gate u_cg_trl (
    .clk         (clk_core),
    .enable      (trl_clk_en),
    .test_enable (test_mode),
    .gclk        (clk_trl)
  );

  // RESETS
  logic core_rst_sync_n;
  logic trl_rst_n;
  logic trl_core_rst_n;
  logic fabric_trl_rst_n;

  svc_reset_sync u_core_reset_sync (
    .clk       (clk_aon),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // In test mode the trailer follows the core reset pin, so scan controls it.
  assign trl_core_rst_n = test_mode ? core_rst_sync_n : (core_rst_sync_n & trl_rst_n);

  // The always-on count of owed beats and the AXI clamp enable follow fabric_rst_n alone.
  logic fabric_aon_rst_n;
  logic fabric_port_rst_n;
  logic axi_closed;
  logic clamp_axi;

  svc_reset_sync u_fabric_aon_reset_sync (
    .clk       (clk_fabric),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_aon_rst_n)
  );

  // The port's AXI side has a reset synchronizer of its own, at the top of its own reset tree.
  svc_reset_sync u_fabric_reset_sync (
    .clk       (clk_fabric),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_port_rst_n)
  );

  // The port's AXI side stays in reset while its clamps are closed, so a beat owed from
  // before a power loss drains at the pins and never enters the trailer. core_rst_n does
  // not reach it. In test mode scan controls it from the pins.
  assign fabric_trl_rst_n = test_mode ? fabric_port_rst_n : (fabric_port_rst_n & ~axi_closed);

  // CLAMP ENABLES
  logic iso_hold;
  logic clamp_en;
  logic clamp_scan;

  // The pin term closes the clamps within gate delays on an unexpected loss of power-good.
  // The AXI clamps close on clk_fabric instead (u_port_guard).
  assign clamp_en   = iso_hold | ~pwr_trl_good;
  // Scan outputs read 0 outside test mode, so functional data never reaches their pins.
  assign clamp_scan = ~test_mode;

  // INPUT PARSER
  logic        edge_valid;
  logic [31:0] edge_data;
  logic [9:0]  edge_col;
  logic [11:0] edge_row;
  logic        edge_sof;
  logic        edge_last;
  logic        config_valid;
  logic [7:0]  config_addr;
  logic [23:0] config_data;
  logic        config_last;
  logic        frame_start;
  logic [9:0]  input_frame_width;
  logic        row_too_long;

  // CONFIGURATION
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
  logic        tpl_write;
  logic [7:0]  tpl_index;
  logic [63:0] tpl_data;
  logic        tpl_active_sel;
  logic        template_valid;
  logic [7:0]  blend_alpha;
  logic [144:0] next_output;
  logic        next_early;
  logic        next_active;
  logic        start_kept;
  logic        keep_active_raw;
  logic        keep_active;
  logic [63:0] status;
  logic        queue_overflow;

  // DELAY LINE
  logic        pre_valid;
  logic [9:0]  pre_col;
  logic [11:0] pre_row;
  logic        pre_sof;
  logic        pre_sof_next;
  logic        tractor_valid;
  logic [31:0] tractor_data;
  logic        tractor_sof;
  logic        tractor_last;

  // POWER AND TEST
  logic        stop_fetch;
  logic        trl_ready;
  logic        power_lost;
  logic [2:0]  power_state;
  logic        mbist_start;
  logic        delay_bist_en;
  logic        delay_bist_req;
  logic        delay_bist_we;
  logic [7:0]  delay_bist_addr;
  logic        delay_bist_pattern;
  logic        delay_bist_check;
  logic        delay_bist_expect;
  logic        delay_bist_clear;
  logic [3:0]  delay_bist_fail;
  logic [7:0]  mbist_result_aon;

  // TRAILER OUTPUTS BEFORE AND AFTER THE CLAMPS
  logic [1:0]  trl_draw_raw;
  logic [7:0]  trl_y0_raw;
  logic [7:0]  trl_y1_raw;
  logic [7:0]  trl_u_raw;
  logic [7:0]  trl_v_raw;
  logic [1:0]  trl_underrun_raw;
  logic [10:0] hitch_angle_raw;
  logic [13:0] peak_score_raw;
  logic        hitch_valid_raw;
  logic [10:0] hitch_cycles_raw;
  logic        polar_overflow_raw;
  logic        template_busy_raw;
  logic        axi_error_raw;
  logic        port_idle_raw;
  logic [27:0] mbist_result_trl_raw;
  logic [31:0] axi_araddr_raw;
  logic [7:0]  axi_arlen_raw;
  logic        axi_arvalid_raw;
  logic        axi_rready_raw;
  logic [11:0] scan_out_trl_raw;

  logic [1:0]  trl_draw;
  logic [7:0]  trl_y0;
  logic [7:0]  trl_y1;
  logic [7:0]  trl_u;
  logic [7:0]  trl_v;
  logic [1:0]  trl_underrun;
  logic [10:0] hitch_angle;
  logic [13:0] peak_score;
  logic        hitch_valid;
  logic [10:0] hitch_cycles;
  logic        polar_overflow;
  logic        template_busy;
  logic        axi_error;
  logic        port_idle;
  logic [27:0] mbist_result_trl;
  logic [11:0] scan_out_trl;

  // ALWAYS-ON UNITS
  svc_input u_input (
    .clk               (clk_aon),
    .rst_n             (core_rst_sync_n),
    .in_tdata          (in_tdata),
    .in_tvalid         (in_tvalid),
    .in_tready         (in_tready),
    .in_tlast          (in_tlast),
    .in_tuser          (in_tuser),
    .cfg_valid         (config_valid),
    .cfg_addr          (config_addr),
    .cfg_data          (config_data),
    .cfg_last          (config_last),
    .frame_start       (frame_start),
    .input_frame_width (input_frame_width),
    .row_too_long      (row_too_long),
    .edge_valid        (edge_valid),
    .edge_data         (edge_data),
    .edge_col          (edge_col),
    .edge_row          (edge_row),
    .edge_sof          (edge_sof),
    .edge_last         (edge_last)
  );

  svc_config u_config (
    .clk               (clk_aon),
    .rst_n             (core_rst_sync_n),
    .cfg_valid         (config_valid),
    .cfg_addr          (config_addr),
    .cfg_data          (config_data),
    .cfg_last          (config_last),
    .frame_start       (frame_start),
    .pre_sof_next      (pre_sof_next),
    .template_busy     (template_busy),
    .input_frame_width (input_frame_width),
    .hitch_x0          (hitch_x0),
    .hitch_x1          (hitch_x1),
    .hitch_y0          (hitch_y0),
    .hitch_y1          (hitch_y1),
    .kingpin_x         (kingpin_x),
    .kingpin_y         (kingpin_y),
    .edge_threshold    (edge_threshold),
    .radius_floor      (radius_floor),
    .radius_shift      (radius_shift),
    .search_enable     (search_enable),
    .blend_alpha       (blend_alpha),
    .frame_width       (),
    .next_output       (next_output),
    .next_early        (next_early),
    .next_active       (next_active),
    .start_kept        (start_kept),
    .keep_active       (keep_active),
    .trl_ready         (trl_ready),
    .mbist_start       (mbist_start),
    .tpl_write         (tpl_write),
    .tpl_index         (tpl_index),
    .tpl_data          (tpl_data),
    .tpl_active_sel    (tpl_active_sel),
    .template_valid    (template_valid),
    .hitch_angle       (hitch_angle),
    .peak_score        (peak_score),
    .hitch_valid       (hitch_valid),
    .hitch_cycles      (hitch_cycles),
    .polar_overflow    (polar_overflow),
    .axi_error         (axi_error),
    .trl_underrun      (trl_underrun),
    .power_state       (power_state),
    .power_lost        (power_lost),
    .row_too_long      (row_too_long),
    .queue_overflow    (queue_overflow),
    .status            (status)
  );

  svc_delay u_delay (
    .clk            (clk_aon),
    .rst_n          (core_rst_sync_n),
    .edge_valid     (edge_valid),
    .edge_data      (edge_data),
    .edge_sof       (edge_sof),
    .edge_last      (edge_last),
    .pre_valid      (pre_valid),
    .pre_col        (pre_col),
    .pre_row        (pre_row),
    .pre_sof        (pre_sof),
    .pre_sof_next   (pre_sof_next),
    .tractor_valid  (tractor_valid),
    .tractor_data   (tractor_data),
    .tractor_sof    (tractor_sof),
    .tractor_last   (tractor_last),
    .queue_overflow (queue_overflow),
    .bist_en        (delay_bist_en),
    .bist_req       (delay_bist_req),
    .bist_we        (delay_bist_we),
    .bist_addr      (delay_bist_addr),
    .bist_pattern   (delay_bist_pattern),
    .bist_check     (delay_bist_check),
    .bist_expect    (delay_bist_expect),
    .bist_clear     (delay_bist_clear),
    .bist_fail      (delay_bist_fail)
  );

  logic        blend_valid;
  logic [31:0] blend_data;
  logic        blend_sof;
  logic        blend_last;

  svc_compositor u_comp (
    .clk           (clk_aon),
    .rst_n         (core_rst_sync_n),
    .tractor_valid (tractor_valid),
    .tractor_data  (tractor_data),
    .tractor_sof   (tractor_sof),
    .tractor_last  (tractor_last),
    .blend_alpha   (blend_alpha),
    .trl_draw      (trl_draw),
    .trl_y0        (trl_y0),
    .trl_y1        (trl_y1),
    .trl_u         (trl_u),
    .trl_v         (trl_v),
    .blend_valid   (blend_valid),
    .blend_data    (blend_data),
    .blend_sof     (blend_sof),
    .blend_last    (blend_last)
  );

  svc_output u_output (
    .clk         (clk_aon),
    .rst_n       (core_rst_sync_n),
    .blend_valid (blend_valid),
    .blend_data  (blend_data),
    .blend_sof   (blend_sof),
    .blend_last  (blend_last),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser)
  );

  // POWER SEQUENCER
  logic axi_down;
  logic owed_idle;

  svc_power u_power (
    .clk          (clk_aon),
    .rst_n        (core_rst_sync_n),
    .pwr_trl_req  (pwr_trl_req),
    .pwr_trl_good (pwr_trl_good),
    .port_idle    (port_idle),
    .owed_idle    (owed_idle),
    .axi_closed   (axi_closed),
    .pwr_trl_ack  (pwr_trl_ack),
    .iso_hold     (iso_hold),
    .trl_rst_n    (trl_rst_n),
    .trl_clk_en   (trl_clk_en),
    .stop_fetch   (stop_fetch),
    .trl_ready    (trl_ready),
    .power_lost   (power_lost),
    .axi_down     (axi_down),
    .state        (power_state)
  );

  svc_port_guard u_port_guard (
    .clk_fabric   (clk_fabric),
    .rst_n        (fabric_aon_rst_n),
    .pwr_trl_good (pwr_trl_good),
    .trl_on       (pwr_trl_ack),
    .power_down   (axi_down),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_closed   (axi_closed),
    .clamp_axi    (clamp_axi),
    .owed_idle    (owed_idle)
  );

  // TEST ACCESS AND MEMORY BIST
  svc_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .clk          (clk_aon),
    .rst_n        (core_rst_sync_n),
    .mbist_start  (mbist_start),
    .mbist_result ({mbist_result_trl, mbist_result_aon}),
    .status       (status)
  );

  svc_mbist #(
    .SRAMS (4)
  ) u_mbist (
    .clk          (clk_aon),
    .rst_n        (core_rst_sync_n),
    .start        (mbist_start),
    .busy         (),
    .bist_en      (delay_bist_en),
    .bist_req     (delay_bist_req),
    .bist_we      (delay_bist_we),
    .bist_addr    (delay_bist_addr),
    .bist_pattern (delay_bist_pattern),
    .bist_check   (delay_bist_check),
    .bist_expect  (delay_bist_expect),
    .bist_clear   (delay_bist_clear),
    .fail         (delay_bist_fail),
    .result       (mbist_result_aon)
  );

  // TRAILER DOMAIN
  svc_trailer #(
    .CORR_COLUMNS (CORR_COLUMNS)
  ) u_trl (
    .clk              (clk_trl),
    .rst_n            (trl_core_rst_n),
    .clk_fabric       (clk_fabric),
    .fabric_rst_n     (fabric_trl_rst_n),
    .test_mode        (test_mode),
    .scan_in_trl      (scan_in[15:4]),
    .scan_out_trl     (scan_out_trl_raw),
    .edge_valid       (edge_valid),
    .edge_data        (edge_data),
    .edge_col         (edge_col),
    .edge_row         (edge_row),
    .hitch_x0         (hitch_x0),
    .hitch_x1         (hitch_x1),
    .hitch_y0         (hitch_y0),
    .hitch_y1         (hitch_y1),
    .kingpin_x        (kingpin_x),
    .kingpin_y        (kingpin_y),
    .edge_threshold   (edge_threshold),
    .radius_floor     (radius_floor),
    .radius_shift     (radius_shift),
    .search_enable    (search_enable),
    .tpl_write        (tpl_write),
    .tpl_index        (tpl_index),
    .tpl_data         (tpl_data),
    .tpl_active_sel   (tpl_active_sel),
    .template_valid   (template_valid),
    .pre_valid        (pre_valid),
    .pre_col          (pre_col),
    .pre_row          (pre_row),
    .pre_sof          (pre_sof),
    .next_output      (next_output),
    .next_early       (next_early),
    .next_active      (next_active),
    .start_kept       (start_kept),
    .keep_active      (keep_active_raw),
    .stop_fetch       (stop_fetch),
    .mbist_start      (mbist_start),
    .trl_draw         (trl_draw_raw),
    .trl_y0           (trl_y0_raw),
    .trl_y1           (trl_y1_raw),
    .trl_u            (trl_u_raw),
    .trl_v            (trl_v_raw),
    .trl_underrun     (trl_underrun_raw),
    .hitch_angle      (hitch_angle_raw),
    .peak_score       (peak_score_raw),
    .hitch_valid      (hitch_valid_raw),
    .hitch_cycles     (hitch_cycles_raw),
    .polar_overflow   (polar_overflow_raw),
    .template_busy    (template_busy_raw),
    .axi_error        (axi_error_raw),
    .port_idle        (port_idle_raw),
    .mbist_result_trl (mbist_result_trl_raw),
    .axi_araddr       (axi_araddr_raw),
    .axi_arlen        (axi_arlen_raw),
    .axi_arvalid      (axi_arvalid_raw),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready_raw)
  );

  // CLAMPS
  svc_clamp #(
    .WIDTH (36),
    .IDLE  (36'd0)
  ) u_clamp_pixels (
    .clamp (clamp_en),
    .d     ({trl_underrun_raw, trl_draw_raw, trl_v_raw, trl_u_raw, trl_y1_raw, trl_y0_raw}),
    .q     ({trl_underrun, trl_draw, trl_v, trl_u, trl_y1, trl_y0})
  );

  svc_clamp #(
    .WIDTH (37),
    .IDLE  (37'd0)
  ) u_clamp_search (
    .clamp (clamp_en),
    .d     ({hitch_cycles_raw, hitch_valid_raw, peak_score_raw, hitch_angle_raw}),
    .q     ({hitch_cycles, hitch_valid, peak_score, hitch_angle})
  );

  svc_clamp #(
    .WIDTH (4),
    .IDLE  (4'd0)
  ) u_clamp_events (
    .clamp (clamp_en),
    .d     ({keep_active_raw, template_busy_raw, axi_error_raw, polar_overflow_raw}),
    .q     ({keep_active, template_busy, axi_error, polar_overflow})
  );

  svc_clamp #(
    .WIDTH (1),
    .IDLE  (1'b1)
  ) u_clamp_idle (
    .clamp (clamp_en),
    .d     (port_idle_raw),
    .q     (port_idle)
  );

  svc_clamp #(
    .WIDTH (28),
    .IDLE  (28'd0)
  ) u_clamp_mbist (
    .clamp (clamp_en),
    .d     (mbist_result_trl_raw),
    .q     (mbist_result_trl)
  );

  svc_clamp #(
    .WIDTH (41),
    .IDLE  (41'd0)
  ) u_clamp_axi_ar (
    .clamp (clamp_axi),
    .d     ({axi_arvalid_raw, axi_arlen_raw, axi_araddr_raw}),
    .q     ({axi_arvalid, axi_arlen, axi_araddr})
  );

  svc_clamp #(
    .WIDTH (1),
    .IDLE  (1'b1)
  ) u_clamp_axi_r (
    .clamp (clamp_axi),
    .d     (axi_rready_raw),
    .q     (axi_rready)
  );

  svc_clamp #(
    .WIDTH (12),
    .IDLE  (12'd0)
  ) u_clamp_scan (
    .clamp (clamp_scan),
    .d     (scan_out_trl_raw),
    .q     (scan_out_trl)
  );

  // SCAN OUTPUTS
  // Chains 0 to 3 are always-on, 4 to 15 trailer. The chains are stitched after
  // synthesis onto the clamps' tied inputs.
  logic [3:0] scan_out_aon;

  svc_clamp #(
    .WIDTH (4),
    .IDLE  (4'd0)
  ) u_clamp_scan_aon (
    .clamp (clamp_scan),
    .d     (4'b0000),
    .q     (scan_out_aon)
  );

  assign scan_out = {scan_out_trl, scan_out_aon};

endmodule
