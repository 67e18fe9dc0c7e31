// Hitch correlator: template memories, pass sequencer, template broadcast and the chain of columns.
module svc_correlator #(
  parameter int CORR_COLUMNS = 70
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        search_start,
  output logic        polar_read,
  output logic [8:0]  polar_index,
  input  logic [63:0] polar_word,     // three cycles after polar_read
  output logic        polar_release,

  input  logic        tpl_write,
  input  logic [7:0]  tpl_index,
  input  logic [63:0] tpl_data,
  input  logic        tpl_active_sel,

  output logic        score_valid,
  output logic        score_pair,
  output logic [13:0] score_high,     // candidate k
  output logic [13:0] score_low,      // candidate k - 1
  output logic        score_last,

  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  localparam int COLUMNS    = CORR_COLUMNS;
  localparam int CANDIDATES = 241;
  localparam int BINS       = 160;
  localparam int PASSES     = (CANDIDATES + COLUMNS - 1) / COLUMNS;
  localparam int LAST_WIDTH = CANDIDATES - (PASSES - 1) * COLUMNS;
  localparam int GROUP      = 8;
  localparam int GROUPS     = (COLUMNS + GROUP - 1) / GROUP;

  // PASS SEQUENCER
  // Column j of a pass scores k = kmax - j. Edge words P[kmin] to P[kmax + 159] enter at
  // column 0 one a cycle, and T[b] is read n - 1 cycles after P[kmin + b], so every column
  // meets T[b] together with P[b + k].
  logic       running_q;
  logic [2:0] pass_q;
  logic [8:0] step_q;
  logic [7:0] kmin_q;
  logic       last_pass;
  logic [8:0] pass_width;
  logic       step_end;
  logic       polar_step;
  logic       template_step;

  assign last_pass     = (pass_q == 3'(PASSES - 1));
  assign pass_width    = last_pass ? 9'(LAST_WIDTH) : 9'(COLUMNS);
  assign step_end      = (step_q == pass_width + 9'(BINS - 1));
  assign polar_step    = running_q && (step_q < pass_width + 9'(BINS - 1));
  assign template_step = polar_step && (step_q >= pass_width - 9'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      pass_q    <= 3'd0;
      step_q    <= 9'd0;
      kmin_q    <= 8'd0;
    end else if (!running_q) begin
      if (search_start) begin
        running_q <= 1'b1;
        pass_q    <= 3'd0;
        step_q    <= 9'd0;
        kmin_q    <= 8'(CANDIDATES - COLUMNS);
      end
    end else if (step_end) begin
      step_q <= 9'd0;
      pass_q <= pass_q + 3'd1;
      kmin_q <= (pass_q == 3'(PASSES - 2)) ? 8'd0 : kmin_q - 8'(COLUMNS);
      if (last_pass) begin
        running_q <= 1'b0;
      end
    end else begin
      step_q <= step_q + 9'd1;
    end
  end

  // READ REQUESTS
  logic       polar_read_q;
  logic [8:0] polar_index_q;
  logic       release_q;
  logic       tpl_read_q;
  logic [7:0] tpl_read_index_q;
  logic       tpl_read_first_q;
  logic       tpl_read_last_q;
  logic       tpl_read_final_q;      // last bin of the last pass
  logic [8:0] template_bin;

  assign template_bin = step_q - (pass_width - 9'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      polar_read_q     <= 1'b0;
      polar_index_q    <= 9'd0;
      release_q        <= 1'b0;
      tpl_read_q       <= 1'b0;
      tpl_read_index_q <= 8'd0;
      tpl_read_first_q <= 1'b0;
      tpl_read_last_q  <= 1'b0;
      tpl_read_final_q <= 1'b0;
    end else begin
      polar_read_q     <= polar_step;
      polar_index_q    <= {1'b0, kmin_q} + step_q;
      release_q        <= running_q && last_pass && step_end;
      tpl_read_q       <= template_step;
      tpl_read_index_q <= template_bin[7:0];
      tpl_read_first_q <= template_step && (template_bin == 9'd0);
      tpl_read_last_q  <= template_step && (template_bin == 9'(BINS - 1));
      tpl_read_final_q <= template_step && (template_bin == 9'(BINS - 1)) && last_pass;
    end
  end

  assign polar_read    = polar_read_q;
  assign polar_index   = polar_index_q;
  assign polar_release = release_q;

  // TEMPLATE MEMORIES
  // The active memory is only read and the other only written, so the two never meet.
  logic        write_tpl0;
  logic        write_tpl1;
  logic [63:0] tpl0_rdata;
  logic [63:0] tpl1_rdata;

  assign write_tpl0 = tpl_write && tpl_active_sel;
  assign write_tpl1 = tpl_write && !tpl_active_sel;

  svc_sram_256x64 #(.MASKED(1'b0)) u_tpl0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          ((tpl_read_q && !tpl_active_sel) || write_tpl0),
    .we           (write_tpl0),
    .addr         (write_tpl0 ? tpl_index : tpl_read_index_q),
    .wdata        (tpl_data),
    .wmask        ({64{1'b1}}),
    .rdata        (tpl0_rdata),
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

  svc_sram_256x64 #(.MASKED(1'b0)) u_tpl1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          ((tpl_read_q && tpl_active_sel) || write_tpl1),
    .we           (write_tpl1),
    .addr         (write_tpl1 ? tpl_index : tpl_read_index_q),
    .wdata        (tpl_data),
    .wmask        ({64{1'b1}}),
    .rdata        (tpl1_rdata),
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

  logic [2:0] read_sel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sel_q <= 3'd0;
    end else begin
      read_sel_q <= {read_sel_q[1:0], tpl_active_sel};
    end
  end

  // COLUMN CONTROL TIMING
  // T[b] reaches the columns five cycles after its read and its count one cycle later, so
  // clear enters the broadcast tree four cycles after bin 0 is read and capture five cycles
  // after bin 159. Column 0 shows the first scores eight cycles after bin 159 is read.
  logic [3:0] first_pipe_q;
  logic [6:0] last_pipe_q;
  logic       final_hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pipe_q <= 4'd0;
      last_pipe_q  <= 7'd0;
      final_hold_q <= 1'b0;
    end else begin
      first_pipe_q <= {first_pipe_q[2:0], tpl_read_first_q};
      last_pipe_q  <= {last_pipe_q[5:0], tpl_read_last_q};
      if (tpl_read_last_q) begin
        final_hold_q <= tpl_read_final_q;
      end
    end
  end

  // SCORE DRAIN
  // Even and odd columns form two score chains, so a pass drains two scores a cycle.
  logic [7:0] drain_left_q;
  logic       drain_done;

  assign drain_done = final_hold_q && (drain_left_q != 8'd0) && (drain_left_q <= 8'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_left_q <= 8'd0;
    end else if (last_pipe_q[6]) begin
      drain_left_q <= final_hold_q ? 8'(LAST_WIDTH) : 8'(COLUMNS);
    end else if (drain_left_q >= 8'd2) begin
      drain_left_q <= drain_left_q - 8'd2;
    end else begin
      drain_left_q <= 8'd0;
    end
  end

  // CLOCK GATE
  logic gate_q;
  logic gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_q <= 1'b0;
    end else if (search_start && !running_q) begin
      gate_q <= 1'b1;
    end else if (drain_done) begin
      gate_q <= 1'b0;
    end
  end

  svc_clock_gate u_cg (
    .clk         (clk),
    .enable      (gate_q),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // BROADCAST ROOT AND EDGE FEED
  logic [63:0] template_root_q;
  logic        clear_root_q;
  logic        capture_root_q;
  logic [63:0] feed_q;

  always_ff @(posedge gclk) begin
    template_root_q <= read_sel_q[2] ? tpl1_rdata : tpl0_rdata;
    feed_q          <= polar_word;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      clear_root_q   <= 1'b0;
      capture_root_q <= 1'b0;
    end else begin
      clear_root_q   <= first_pipe_q[3];
      capture_root_q <= last_pipe_q[4];
    end
  end

  // BROADCAST LEAVES, ONE PER GROUP OF COLUMNS
  logic [GROUPS-1:0][63:0] template_leaf_q;
  logic [GROUPS-1:0]       clear_leaf_q;
  logic [GROUPS-1:0]       capture_leaf_q;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    always_ff @(posedge gclk) begin
      template_leaf_q[g] <= template_root_q;
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        clear_leaf_q[g]   <= 1'b0;
        capture_leaf_q[g] <= 1'b0;
      end else begin
        clear_leaf_q[g]   <= clear_root_q;
        capture_leaf_q[g] <= capture_root_q;
      end
    end
  end

  // COLUMN CHAIN
  logic [COLUMNS:0][63:0]   edge_chain;
  logic [COLUMNS+1:0][13:0] score_chain;

  assign edge_chain[0]         = feed_q;
  assign score_chain[COLUMNS]   = 14'd0;
  assign score_chain[COLUMNS+1] = 14'd0;

  for (genvar i = 0; i < COLUMNS; i++) begin : column
    svc_corr_column u_column (
      .clk           (gclk),
      .edge_in       (edge_chain[i]),
      .edge_out      (edge_chain[i+1]),
      .template_word (template_leaf_q[i / GROUP]),
      .clear         (clear_leaf_q[i / GROUP]),
      .capture       (capture_leaf_q[i / GROUP]),
      .score_in      (score_chain[i+2]),
      .score_out     (score_chain[i])
    );
  end

  // SCORES TO THE PEAK UNIT
  assign score_valid = (drain_left_q != 8'd0);
  assign score_pair  = (drain_left_q >= 8'd2);
  assign score_high  = score_chain[0];
  assign score_low   = score_chain[1];
  assign score_last  = drain_done;

  // ASSERTIONS
  column_count_in_range: assert property (@(posedge clk) (COLUMNS >= 40) && (COLUMNS <= 128))
    else $error("CORR_COLUMNS must lie between 40 and 128");

endmodule
