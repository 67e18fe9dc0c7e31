// The configuration unit and a copy with a mutation of the template packet's open flag, on the
// same inputs, each writing its own model of the two template banks.
module template_open (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [23:0] cfg_data,
  input  logic        cfg_last,
  input  logic        frame_start,
  input  logic        pre_sof_next,
  input  logic        template_busy,
  input  logic        trl_ready,
  input  logic        mbist_start,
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
  input  logic        queue_overflow
);

  // COPIES
  logic [338:0] other0, other1;   // every output but the template port
  logic         write0, write1;
  logic [7:0]   index0, index1;
  logic [63:0]  data0, data1;
  logic         active0, active1;
  logic         valid0, valid1;

  svc_config original (
    .clk (clk), .rst_n (rst_n), .cfg_valid (cfg_valid), .cfg_addr (cfg_addr), .cfg_data (cfg_data),
    .cfg_last (cfg_last), .frame_start (frame_start), .pre_sof_next (pre_sof_next),
    .template_busy (template_busy),
    .input_frame_width (other0[9:0]),
    .hitch_x0 (other0[21:10]),
    .hitch_x1 (other0[33:22]),
    .hitch_y0 (other0[45:34]),
    .hitch_y1 (other0[57:46]),
    .kingpin_x (other0[69:58]),
    .kingpin_y (other0[81:70]),
    .edge_threshold (other0[92:82]),
    .radius_floor (other0[104:93]),
    .radius_shift (other0[107:105]),
    .search_enable (other0[108:108]),
    .blend_alpha (other0[116:109]),
    .next_output (other0[261:117]),
    .frame_width (other0[271:262]),
    .next_early (other0[336:336]),
    .next_active (other0[337:337]),
    .start_kept (other0[338:338]),
    .trl_ready (trl_ready), .mbist_start (mbist_start),
    .tpl_write (write0), .tpl_index (index0), .tpl_data (data0),
    .tpl_active_sel (active0), .template_valid (valid0),
    .hitch_angle (hitch_angle), .peak_score (peak_score), .hitch_valid (hitch_valid),
    .hitch_cycles (hitch_cycles), .polar_overflow (polar_overflow), .axi_error (axi_error),
    .trl_underrun (trl_underrun), .power_state (power_state), .power_lost (power_lost),
    .row_too_long (row_too_long), .queue_overflow (queue_overflow),
    .status (other0[335:272])
  );

  svc_config_mutant mutant (
    .clk (clk), .rst_n (rst_n), .cfg_valid (cfg_valid), .cfg_addr (cfg_addr), .cfg_data (cfg_data),
    .cfg_last (cfg_last), .frame_start (frame_start), .pre_sof_next (pre_sof_next),
    .template_busy (template_busy),
    .input_frame_width (other1[9:0]),
    .hitch_x0 (other1[21:10]),
    .hitch_x1 (other1[33:22]),
    .hitch_y0 (other1[45:34]),
    .hitch_y1 (other1[57:46]),
    .kingpin_x (other1[69:58]),
    .kingpin_y (other1[81:70]),
    .edge_threshold (other1[92:82]),
    .radius_floor (other1[104:93]),
    .radius_shift (other1[107:105]),
    .search_enable (other1[108:108]),
    .blend_alpha (other1[116:109]),
    .next_output (other1[261:117]),
    .frame_width (other1[271:262]),
    .next_early (other1[336:336]),
    .next_active (other1[337:337]),
    .start_kept (other1[338:338]),
    .trl_ready (trl_ready), .mbist_start (mbist_start),
    .tpl_write (write1), .tpl_index (index1), .tpl_data (data1),
    .tpl_active_sel (active1), .template_valid (valid1),
    .hitch_angle (hitch_angle), .peak_score (peak_score), .hitch_valid (hitch_valid),
    .hitch_cycles (hitch_cycles), .polar_overflow (polar_overflow), .axi_error (axi_error),
    .trl_underrun (trl_underrun), .power_state (power_state), .power_lost (power_lost),
    .row_too_long (row_too_long), .queue_overflow (queue_overflow),
    .status (other1[335:272])
  );

  // START AND INPUTS
  // Every register starts at 0, as at sign-off, and the run starts in a core reset. The input parser is held in the same reset, so no
  // configuration beat arrives during one.
  reg started_q = 1'b0;

  always @(posedge clk) started_q <= 1'b1;

  always @* begin
    if (!started_q) assume (!rst_n);
    if (!rst_n) assume (!cfg_valid);
  end

  // TEMPLATE BANKS
  // One word of each bank is kept, at an address below 160 chosen freely. A write goes to the
  // staged bank, the one that tpl_active_sel does not select. While the trailer is not ready
  // (off, in its reset or powering down) each copy's words may change to anything. MBIST
  // writes its own patterns, the same in both copies.
  (* anyconst *) reg [7:0]  address;
  (* anyseq *)   reg [63:0] noise00, noise01, noise10, noise11;
  reg [63:0] word00, word01, word10, word11;   // copy, bank

  always @* assume (address < 8'd160);

  always @(posedge clk) begin
    if (!trl_ready) begin
      word00 <= noise00;
      word01 <= noise01;
      word10 <= noise10;
      word11 <= noise11;
    end else if (mbist_start) begin
      word00 <= noise00;
      word01 <= noise01;
      word10 <= noise00;
      word11 <= noise01;
    end else begin
      if (write0 && index0 == address && active0) word00 <= data0;
      if (write0 && index0 == address && !active0) word01 <= data0;
      if (write1 && index1 == address && active1) word10 <= data1;
      if (write1 && index1 == address && !active1) word11 <= data1;
    end
  end

  // PROPERTIES
  // The open flag reaches no output but the template port, template_valid and the status bits
  // of template_valid and staged_complete (run.sh checks this cone). These agree, and while the
  // template is valid the word that a search reads from the active bank agrees too.
  always @(posedge clk) begin
    if (started_q) begin
      assert (other0[315:314] == other1[315:314]);
      assert (data0 == data1);
      assert (active0 == active1);
      assert (valid0 == valid1);
      if (valid0) assert ((active0 ? word01 : word00) == (active0 ? word11 : word10));
    end
  end

endmodule
