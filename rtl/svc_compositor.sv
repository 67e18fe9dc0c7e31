// Alpha blend of the trailer pixels into the tractor beat, two pixels a cycle.
module svc_compositor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tractor_valid,
  input  logic [31:0] tractor_data,
  input  logic        tractor_sof,
  input  logic        tractor_last,

  input  logic [1:0]  trl_draw,
  input  logic [7:0]  trl_y0,
  input  logic [7:0]  trl_y1,
  input  logic [7:0]  trl_u,
  input  logic [7:0]  trl_v,

  input  logic [7:0]  blend_alpha,

  output logic        blend_valid,
  output logic [31:0] blend_data,
  output logic        blend_sof,
  output logic        blend_last
);

  // Channels follow the beat layout: Y0, U, Y1, V. Each is blended as
  // Ym + ((alpha * (Yt - Ym) + 128) >> 8), which equals the two-product form exactly.
  localparam int CHANNELS = 4;

  // FLAGS
  logic [4:0] valid_q;
  logic [4:0] sof_q;
  logic [4:0] last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 5'd0;
      sof_q   <= 5'd0;
      last_q  <= 5'd0;
    end else begin
      valid_q <= {valid_q[3:0], tractor_valid};
      sof_q   <= {sof_q[3:0], tractor_valid & tractor_sof};
      last_q  <= {last_q[3:0], tractor_valid & tractor_last};
    end
  end

  assign blend_valid = valid_q[4];
  assign blend_sof   = sof_q[4];
  assign blend_last  = last_q[4];

  // FRAME ALPHA
  // The output set changes 32 cycles ahead of its start-of-frame beat, so the value is taken
  // again when that beat arrives here and the previous frame keeps its own alpha
  logic [7:0] alpha_q;
  logic [7:0] alpha_s2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_q    <= 8'd128;
      alpha_s2_q <= 8'd128;
    end else begin
      if (tractor_valid & tractor_sof) begin
        alpha_q <= blend_alpha;
      end
      alpha_s2_q <= alpha_q;
    end
  end

  // INPUT STAGE
  // Data flops of the blend pipeline carry no reset, because the flags above qualify them
  logic [7:0] tractor_s1_q [CHANNELS];
  logic [7:0] trailer_s1_q [CHANNELS];
  logic [CHANNELS-1:0] draw_s1_q;

  always_ff @(posedge clk) begin
    tractor_s1_q[0] <= tractor_data[7:0];
    tractor_s1_q[1] <= tractor_data[15:8];
    tractor_s1_q[2] <= tractor_data[23:16];
    tractor_s1_q[3] <= tractor_data[31:24];
    trailer_s1_q[0] <= trl_y0;
    trailer_s1_q[1] <= trl_u;
    trailer_s1_q[2] <= trl_y1;
    trailer_s1_q[3] <= trl_v;
    draw_s1_q       <= {trl_draw[0], trl_draw[1], trl_draw[0], trl_draw[0]};
  end

  // BLEND PIPELINE
  // A channel that is not drawn gets a zero difference and passes unchanged. The product is
  // made of four two-bit slices of alpha, summed with the rounding in the next stage.
  logic signed [8:0]  diff_s2_q    [CHANNELS];
  logic [7:0]         tractor_s2_q [CHANNELS];
  logic signed [10:0] slice_s3_q   [CHANNELS][4];
  logic [7:0]         tractor_s3_q [CHANNELS];
  logic signed [8:0]  round_s4_q   [CHANNELS];
  logic [7:0]         tractor_s4_q [CHANNELS];
  logic [7:0]         result_s5_q  [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic signed [16:0] sum;

    assign sum = 17'(slice_s3_q[c][0])
               + 17'(slice_s3_q[c][1]) * 17'sd4
               + 17'(slice_s3_q[c][2]) * 17'sd16
               + 17'(slice_s3_q[c][3]) * 17'sd64
               + 17'sd128;

    always_ff @(posedge clk) begin
      diff_s2_q[c]    <= draw_s1_q[c] ? ($signed({1'b0, trailer_s1_q[c]}) - $signed({1'b0, tractor_s1_q[c]})) : 9'sd0;
      tractor_s2_q[c] <= tractor_s1_q[c];
      for (int k = 0; k < 4; k++) begin
        slice_s3_q[c][k] <= $signed({1'b0, alpha_s2_q[2*k +: 2]}) * diff_s2_q[c];
      end
      tractor_s3_q[c] <= tractor_s2_q[c];
      round_s4_q[c]   <= sum[16:8];
      tractor_s4_q[c] <= tractor_s3_q[c];
      result_s5_q[c]  <= tractor_s4_q[c] + round_s4_q[c][7:0];
    end
  end

  assign blend_data = {result_s5_q[3], result_s5_q[2], result_s5_q[1], result_s5_q[0]};

endmodule
