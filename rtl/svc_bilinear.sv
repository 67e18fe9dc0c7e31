// Bilinear interpolator of one pixel for the luma and both 4-bit chroma channels.
module svc_bilinear (
  input  logic        clk,
  input  logic [15:0] a,      // (ui, vi), Y in 7:0, U4 in 11:8, V4 in 15:12
  input  logic [15:0] b,      // (ui + 1, vi)
  input  logic [15:0] c,      // (ui, vi + 1)
  input  logic [15:0] d,      // (ui + 1, vi + 1)
  input  logic [3:0]  fu,
  input  logic [3:0]  fv,
  output logic [7:0]  y,
  output logic [3:0]  u4,
  output logic [3:0]  v4
);

  // The weights are applied one axis at a time, which gives the same integer as the four-product sum.
  logic signed [8:0]  right_q  [3];
  logic signed [8:0]  bottom_q [3];
  logic [7:0]         a_q      [3];
  logic [7:0]         c_q      [3];
  logic [3:0]         fu_q;
  logic [3:0]         fv_q;
  logic [3:0]         fv2_q;
  logic [3:0]         fv3_q;
  logic signed [13:0] top_q    [3];
  logic signed [13:0] low_q    [3];
  logic signed [13:0] top2_q   [3];
  logic signed [14:0] slope_q  [3];
  logic [17:0]        sum_q    [3];
  logic [7:0]         ch_a     [3];
  logic [7:0]         ch_b     [3];
  logic [7:0]         ch_c     [3];
  logic [7:0]         ch_d     [3];

  assign ch_a[0] = a[7:0];
  assign ch_b[0] = b[7:0];
  assign ch_c[0] = c[7:0];
  assign ch_d[0] = d[7:0];
  assign ch_a[1] = {4'd0, a[11:8]};
  assign ch_b[1] = {4'd0, b[11:8]};
  assign ch_c[1] = {4'd0, c[11:8]};
  assign ch_d[1] = {4'd0, d[11:8]};
  assign ch_a[2] = {4'd0, a[15:12]};
  assign ch_b[2] = {4'd0, b[15:12]};
  assign ch_c[2] = {4'd0, c[15:12]};
  assign ch_d[2] = {4'd0, d[15:12]};

  // WEIGHTS
  always_ff @(posedge clk) begin
    fu_q  <= fu;
    fv_q  <= fv;
    fv2_q <= fv_q;
    fv3_q <= fv2_q;
  end

  for (genvar ch = 0; ch < 3; ch++) begin : g_channel

    // HORIZONTAL DIFFERENCES
    always_ff @(posedge clk) begin
      right_q[ch]  <= $signed({1'b0, ch_b[ch]}) - $signed({1'b0, ch_a[ch]});
      bottom_q[ch] <= $signed({1'b0, ch_d[ch]}) - $signed({1'b0, ch_c[ch]});
      a_q[ch]      <= ch_a[ch];
      c_q[ch]      <= ch_c[ch];
    end

    // HORIZONTAL BLEND
    always_ff @(posedge clk) begin
      top_q[ch] <= $signed({2'b0, a_q[ch], 4'd0}) + right_q[ch] * $signed({1'b0, fu_q});
      low_q[ch] <= $signed({2'b0, c_q[ch], 4'd0}) + bottom_q[ch] * $signed({1'b0, fu_q});
    end

    // VERTICAL DIFFERENCE
    always_ff @(posedge clk) begin
      slope_q[ch] <= 15'(low_q[ch]) - 15'(top_q[ch]);
      top2_q[ch]  <= top_q[ch];
    end

    // VERTICAL BLEND AND ROUNDING
    always_ff @(posedge clk) begin
      sum_q[ch] <= 18'($signed({top2_q[ch], 4'd0}) + slope_q[ch] * $signed({1'b0, fv3_q}) + 18'sd128);
    end

  end

  assign y  = sum_q[0][15:8];
  assign u4 = sum_q[1][11:8];
  assign v4 = sum_q[2][11:8];

endmodule
