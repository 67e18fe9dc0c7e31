  localparam int LATENCY     = 2056;
  localparam int PRE_LEAD    = 38;
  localparam int QUEUE_DEPTH = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DESIGN
  logic [31:0] in_tdata;
  logic        in_tvalid;
  logic        in_tready;
  logic        in_tlast;
  logic [1:0]  in_tuser;

  logic        cfg_valid;
  logic [7:0]  cfg_addr;
  logic [23:0] cfg_data;
  logic        cfg_last;
  logic        frame_start;
  logic        row_too_long;

  logic        edge_valid;
  logic [31:0] edge_data;
  logic [9:0]  edge_col;
  logic [11:0] edge_row;
  logic        edge_sof;
  logic        edge_last;

  logic        tractor_valid;
  logic [31:0] tractor_data;
  logic        tractor_sof;
  logic        tractor_last;
  logic        pre_valid;
  logic [9:0]  pre_col;
  logic [11:0] pre_row;
  logic        pre_sof;
  logic        pre_sof_next;
  logic        queue_overflow;
  logic [3:0]  bist_fail;

  logic        blend_valid;
  logic [31:0] blend_data;
  logic        blend_sof;
  logic        blend_last;

  logic [31:0] out_tdata;
  logic        out_tvalid;
  logic        out_tlast;
  logic        out_tuser;

  svc_input u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_tdata          (in_tdata),
    .in_tvalid         (in_tvalid),
    .in_tready         (in_tready),
    .in_tlast          (in_tlast),
    .in_tuser          (in_tuser),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .cfg_last          (cfg_last),
    .frame_start       (frame_start),
    .input_frame_width (10'(FRAME_WIDTH)),
    .row_too_long      (row_too_long),
    .edge_valid        (edge_valid),
    .edge_data         (edge_data),
    .edge_col          (edge_col),
    .edge_row          (edge_row),
    .edge_sof          (edge_sof),
    .edge_last         (edge_last)
  );

  svc_delay u_delay (
    .clk            (clk),
    .rst_n          (rst_n),
    .edge_valid     (edge_valid),
    .edge_data      (edge_data),
    .edge_sof       (edge_sof),
    .edge_last      (edge_last),
    .tractor_valid  (tractor_valid),
    .tractor_data   (tractor_data),
    .tractor_sof    (tractor_sof),
    .tractor_last   (tractor_last),
    .pre_valid      (pre_valid),
    .pre_col        (pre_col),
    .pre_row        (pre_row),
    .pre_sof        (pre_sof),
    .pre_sof_next   (pre_sof_next),
    .queue_overflow (queue_overflow),
    .bist_en        (1'b0),
    .bist_req       (1'b0),
    .bist_we        (1'b0),
    .bist_addr      (8'd0),
    .bist_pattern   (1'b0),
    .bist_check     (1'b0),
    .bist_expect    (1'b0),
    .bist_clear     (1'b0),
    .bist_fail      (bist_fail)
  );

  svc_compositor u_compositor (
    .clk           (clk),
    .rst_n         (rst_n),
    .tractor_valid (tractor_valid),
    .tractor_data  (tractor_data),
    .tractor_sof   (tractor_sof),
    .tractor_last  (tractor_last),
    .trl_draw      (2'b00),
    .trl_y0        (8'd0),
    .trl_y1        (8'd0),
    .trl_u         (8'd0),
    .trl_v         (8'd0),
    .blend_alpha   (8'd128),
    .blend_valid   (blend_valid),
    .blend_data    (blend_data),
    .blend_sof     (blend_sof),
    .blend_last    (blend_last)
  );

  svc_output u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .blend_valid (blend_valid),
    .blend_data  (blend_data),
    .blend_sof   (blend_sof),
    .blend_last  (blend_last),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser)
  );

  // STIMULUS
  typedef struct packed {
    logic        valid;
    logic        config_beat;
    logic        sof;
    logic        last;
    logic [31:0] data;
  } beat_t;

  beat_t stimulus [$];

  task automatic idle(input int cycles);
    beat_t beat;
    beat = '0;
    repeat (cycles) stimulus.push_back(beat);
  endtask

  task automatic pixel(input logic sof, input logic last);
    beat_t beat;
    beat.valid       = 1'b1;
    beat.config_beat = 1'b0;
    beat.sof         = sof;
    beat.last        = last;
    beat.data        = $urandom;
    stimulus.push_back(beat);
  endtask

  task automatic row(input int beats, input logic sof, input logic last);
    for (int i = 0; i < beats; i++) begin
      pixel(sof && (i == 0), last && (i == beats - 1));
    end
  endtask

  task automatic flush();
    idle(LATENCY + 200);
  endtask

  // REFERENCE MODEL
  // Runs, queue occupancy and positions as the specification defines them
  typedef struct packed {
    logic        sof;
    logic        last;
    logic [31:0] data;
  } out_t;

  typedef struct packed {
    logic        sof;
    logic [9:0]  col;
    logic [11:0] row;
  } pre_t;

  out_t expect_out [int];
  pre_t expect_pre [int];
  pre_t expect_edge [int];
  bit   expect_long [int];
  int   run_release [$];
  int   expected_beats;
  int   dropped_runs;

  task automatic build_model();
    bit          prev_open;
    bit          dropping;
    bit          kept;
    int          current_run;
    int          col;
    int          row;
    bit          col_wrap;
    prev_open = 0;
    dropping  = 0;
    kept      = 0;
    col       = 0;
    row       = 0;
    col_wrap  = 0;
    current_run = -1;
    expected_beats = 0;
    dropped_runs   = 0;
    for (int t = 0; t < stimulus.size(); t++) begin
      beat_t beat;
      bit    pixel_beat;
      beat = stimulus[t];
      pixel_beat = beat.valid && !beat.config_beat;
      if (pixel_beat) begin
        if (!(prev_open && !beat.sof)) begin
          int busy;
          busy = 0;
          foreach (run_release[i]) begin
            if (run_release[i] >= t) begin
              busy++;
            end
          end
          kept = (busy < QUEUE_DEPTH) && (!dropping || beat.sof);
          if (!kept) begin
            dropping = 1;
            dropped_runs++;
          end else if (beat.sof) begin
            dropping = 0;
          end
          if (kept) begin
            run_release.push_back(32'h7fffffff);
            current_run = run_release.size() - 1;
          end
        end
        if (beat.sof) begin
          col = 0;
          row = 0;
          col_wrap = 0;
        end
        expect_edge[t + 2] = '{sof: beat.sof, col: 10'(col), row: 12'(row)};
        expect_long[t + 3] = col_wrap || (col >= FRAME_WIDTH);
        if (kept) begin
          expect_out[t + LATENCY] = '{sof: beat.sof, last: beat.last, data: beat.data};
          expect_pre[t + LATENCY - PRE_LEAD] = '{sof: beat.sof, col: 10'(col), row: 12'(row)};
          run_release[current_run] = t + LATENCY;
          expected_beats++;
        end
        if (beat.last) begin
          col = 0;
          col_wrap = 0;
          row++;
        end else begin
          col_wrap = col_wrap || (col == 1023);
          col = (col + 1) % 1024;
        end
        prev_open = !beat.last;
      end else begin
        prev_open = 0;
      end
      // Old runs are dropped from the list to keep the scan short
      while (run_release.size() > 64 && run_release[0] < t) begin
        void'(run_release.pop_front());
        current_run--;
      end
    end
  endtask

  // RUN
  int cycle;
  int errors;
  int checked;
  int reported;

  task automatic fail(input string message);
    errors++;
    if (reported < 20) begin
      $display("cycle %0d: %s", cycle, message);
      reported++;
    end
  endtask

  // DRIVER AND CHECKER
  task automatic drive_and_check();
    in_tvalid = 1'b0;
    in_tdata  = 32'd0;
    in_tlast  = 1'b0;
    in_tuser  = 2'd0;
    cycle     = 0;
    errors    = 0;
    checked   = 0;
    reported  = 0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    // in_tready comes from a register, one edge after the reset
    @(negedge clk);
    while (cycle < stimulus.size() + LATENCY + 10) begin
      if (in_tready !== 1'b1) begin
        fail("in_tready low after reset");
      end
      if (cycle < stimulus.size()) begin
        beat_t beat;
        beat = stimulus[cycle];
        in_tvalid = beat.valid;
        in_tdata  = beat.data;
        in_tlast  = beat.last;
        in_tuser  = {beat.config_beat, beat.sof};
      end else begin
        in_tvalid = 1'b0;
      end
      if (expect_out.exists(cycle)) begin
        out_t want;
        want = expect_out[cycle];
        checked++;
        if (!out_tvalid || out_tdata !== want.data || out_tuser !== want.sof || out_tlast !== want.last) begin
          fail($sformatf("output valid %b data %h sof %b last %b, expected data %h sof %b last %b",
                         out_tvalid, out_tdata, out_tuser, out_tlast, want.data, want.sof, want.last));
        end
      end else if (out_tvalid !== 1'b0) begin
        fail($sformatf("unexpected output beat %h", out_tdata));
      end
      if (expect_pre.exists(cycle)) begin
        pre_t want;
        want = expect_pre[cycle];
        if (!pre_valid || pre_sof !== want.sof || pre_col !== want.col || pre_row !== want.row) begin
          fail($sformatf("pre valid %b sof %b col %0d row %0d, expected sof %b col %0d row %0d",
                         pre_valid, pre_sof, pre_col, pre_row, want.sof, want.col, want.row));
        end
      end else if (pre_valid !== 1'b0) begin
        fail("unexpected pre_valid");
      end
      if (expect_edge.exists(cycle)) begin
        pre_t want;
        want = expect_edge[cycle];
        if (!edge_valid || edge_sof !== want.sof || edge_col !== want.col || edge_row !== want.row) begin
          fail($sformatf("edge valid %b sof %b col %0d row %0d, expected sof %b col %0d row %0d",
                         edge_valid, edge_sof, edge_col, edge_row, want.sof, want.col, want.row));
        end
      end else if (edge_valid !== 1'b0) begin
        fail("unexpected edge_valid");
      end
      if (row_too_long !== (expect_long.exists(cycle) && expect_long[cycle])) begin
        fail("row_too_long differs");
      end
      @(negedge clk);
      cycle++;
    end
  endtask
