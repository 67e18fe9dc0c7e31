// Peak unit: running maximum over the hitch scores, parabolic refinement and the search result.
module svc_peak (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        region_end,     // cycle after the region's last beat on edge_*
  input  logic        search_start,

  input  logic        score_valid,
  input  logic        score_pair,
  input  logic [13:0] score_high,
  input  logic [13:0] score_low,
  input  logic        score_last,

  output logic        hitch_done,
  output logic [10:0] hitch_angle,
  output logic [13:0] peak_score,
  output logic        hitch_valid,
  output logic [10:0] hitch_cycles,
  output logic        search_busy
);

  localparam logic [7:0] TOP_CANDIDATE = 8'd240;

  // SCORE INPUT REGISTERS
  logic        in_valid_q;
  logic        in_pair_q;
  logic        in_last_q;
  logic [13:0] in_high_q;
  logic [13:0] in_low_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_pair_q  <= 1'b0;
      in_last_q  <= 1'b0;
    end else begin
      in_valid_q <= score_valid;
      in_pair_q  <= score_valid && score_pair;
      in_last_q  <= score_valid && score_last;
    end
  end

  always_ff @(posedge clk) begin
    in_high_q <= score_high;
    in_low_q  <= score_low;
  end

  // CANDIDATE COUNTER
  // Scores arrive from k = 240 down to 0, one or two a cycle.
  logic [7:0] k_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_q <= TOP_CANDIDATE;
    end else if (in_valid_q) begin
      if (in_last_q) begin
        k_q <= TOP_CANDIDATE;
      end else begin
        k_q <= k_q - (in_pair_q ? 8'd2 : 8'd1);
      end
    end
  end

  // RUNNING MAXIMUM
  // Ties go to the lower k, which arrives later, so every compare is greater-or-equal.
  logic        first;
  logic        high_wins;
  logic        low_wins;
  logic [13:0] best_q;
  logic [7:0]  best_k_q;
  logic [13:0] above_q;               // S[k* + 1]
  logic [13:0] below_q;               // S[k* - 1]
  logic        want_below_q;
  logic [13:0] previous_q;

  assign first     = (k_q == TOP_CANDIDATE);
  assign high_wins = first || (in_high_q >= best_q);
  assign low_wins  = in_pair_q && (in_low_q >= in_high_q) && (first || (in_low_q >= best_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      want_below_q <= 1'b0;
    end else if (in_valid_q) begin
      if (low_wins) begin
        want_below_q <= 1'b1;
      end else if (high_wins) begin
        want_below_q <= !in_pair_q;
      end else begin
        want_below_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      previous_q <= in_pair_q ? in_low_q : in_high_q;
      if (low_wins) begin
        best_q   <= in_low_q;
        best_k_q <= k_q - 8'd1;
        above_q  <= in_high_q;
      end else if (high_wins) begin
        best_q   <= in_high_q;
        best_k_q <= k_q;
        above_q  <= previous_q;
        below_q  <= in_low_q;
      end else if (want_below_q) begin
        below_q  <= in_high_q;
      end
    end
  end

  // REFINEMENT PIPELINE
  logic [3:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 4'd0;
    end else begin
      stage_q <= {stage_q[2:0], in_valid_q && in_last_q};
    end
  end

  // Stage 1: n = S[k*+1] - S[k*-1] and d = 2 s0 - S[k*-1] - S[k*+1]
  logic signed [14:0] slope_q;
  logic        [14:0] curve_q;
  logic               skip_q;

  always_ff @(posedge clk) begin
    slope_q <= $signed({1'b0, above_q}) - $signed({1'b0, below_q});
    curve_q <= {best_q, 1'b0} - {1'b0, below_q} - {1'b0, above_q};
    skip_q  <= (best_k_q == 8'd0) || (best_k_q == TOP_CANDIDATE);
  end

  // Stage 2: 3d and the coarse angle 4 (k* - 120)
  logic signed [16:0] slope4_q;
  logic        [14:0] curve1_q;
  logic        [16:0] curve3_q;
  logic signed [10:0] coarse_q;
  logic               flat_q;

  always_ff @(posedge clk) begin
    slope4_q <= {slope_q, 2'b00};
    curve1_q <= curve_q;
    curve3_q <= {2'b00, curve_q} + {1'b0, curve_q, 1'b0};
    coarse_q <= $signed({1'b0, best_k_q, 2'b00}) - 11'sd480;
    flat_q   <= skip_q || (curve_q == 15'd0);
  end

  // Stage 3: quarter-bin offset m from the table of thresholds
  logic signed [18:0] over_high;
  logic signed [18:0] over_low;
  logic signed [18:0] under_low;
  logic signed [18:0] under_high;
  logic signed [2:0]  offset_q;
  logic signed [10:0] coarse2_q;

  assign over_high  = 19'(slope4_q) - $signed({2'b00, curve3_q});
  assign over_low   = 19'(slope4_q) - $signed({4'b0000, curve1_q});
  assign under_low  = 19'(slope4_q) + $signed({4'b0000, curve1_q});
  assign under_high = 19'(slope4_q) + $signed({2'b00, curve3_q});

  always_ff @(posedge clk) begin
    coarse2_q <= coarse_q;
    if (flat_q) begin
      offset_q <= 3'sd0;
    end else if (over_high >= 0) begin
      offset_q <= 3'sd2;
    end else if (over_low >= 0) begin
      offset_q <= 3'sd1;
    end else if (under_low > 0) begin
      offset_q <= 3'sd0;
    end else if (under_high > 0) begin
      offset_q <= -3'sd1;
    end else begin
      offset_q <= -3'sd2;
    end
  end

  // Stage 4: phi8. The clamp to +-480 is not built, because m is 0 at k* = 0 and k* = 240.
  logic signed [10:0] angle;

  assign angle = coarse2_q + 11'(offset_q);

  // HITCH TIME
  logic [10:0] cycles_q;
  logic [10:0] cycles_next;

  always_comb begin
    if (region_end) begin
      cycles_next = 11'd3;
    end else if (cycles_q == 11'd2047) begin
      cycles_next = cycles_q;
    end else begin
      cycles_next = cycles_q + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_q <= 11'd2047;
    end else begin
      cycles_q <= cycles_next;
    end
  end

  // RESULT
  logic        done_q;
  logic        valid_q;
  logic        busy_q;
  logic [10:0] angle_q;
  logic [13:0] score_q;
  logic [10:0] hitch_cycles_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q         <= 1'b0;
      valid_q        <= 1'b0;
      busy_q         <= 1'b0;
      angle_q        <= 11'd0;
      score_q        <= 14'd0;
      hitch_cycles_q <= 11'd0;
    end else begin
      done_q <= stage_q[3];
      if (stage_q[3]) begin
        valid_q        <= 1'b1;
        angle_q        <= angle;
        score_q        <= best_q;
        hitch_cycles_q <= cycles_next;
      end
      if (search_start) begin
        busy_q <= 1'b1;
      end else if (stage_q[3]) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign hitch_done   = done_q;
  assign hitch_valid  = valid_q;
  assign hitch_angle  = angle_q;
  assign peak_score   = score_q;
  assign hitch_cycles = hitch_cycles_q;
  assign search_busy  = busy_q;

  // ASSERTIONS
  angle_in_range: assert property (@(posedge clk) disable iff (!rst_n)
      stage_q[3] |-> ((angle >= -11'sd480) && (angle <= 11'sd480)))
    else $error("hitch angle outside +-480");

endmodule
