// Maps the first pixel of a beat into the trailer map and finds the 2x2 tile block that both pixels read.
module svc_remap_point #(
  parameter int INFO = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic               flush,

  input  logic               in_valid,
  input  logic [INFO-1:0]    in_info,
  input  logic signed [29:0] u0,          // U of the even pixel
  input  logic signed [29:0] v0,
  input  logic signed [16:0] cos_q,
  input  logic signed [16:0] sin_q,
  input  logic signed [16:0] limit_u,     // 8 * width - 1
  input  logic signed [16:0] limit_v,     // 4 * height - 1

  output logic               out_valid,
  output logic [INFO-1:0]    out_info,
  output logic [1:0]         drawn,
  output logic [2:0]         umin_low,    // ui of the even pixel, bits 2:0
  output logic [1:0]         vmin_low,    // smaller vi of the two pixels, bits 1:0
  output logic [1:0]         du1,         // column of the odd pixel in the block
  output logic               dv0,
  output logic               dv1,
  output logic [3:0]         fu0,
  output logic [3:0]         fv0,
  output logic [3:0]         fu1,
  output logic [3:0]         fv1,
  output logic signed [12:0] tile_u,      // block origin in tiles
  output logic signed [13:0] tile_v,
  output logic [3:0]         need0,       // block tiles read by each pixel, bit dtv * 2 + dtu
  output logic [3:0]         need1,
  output logic [3:0][5:0]    group_index,
  output logic [3:0][2:0]    group_tag,
  output logic [3:0]         group_need
);

  // The odd pixel lies at most two columns right of the even one, because the cosine never exceeds 16386
  // and the hitch angle stays within 60 degrees, so the block is 4 columns by 3 rows.

  // STAGE A: ODD PIXEL
  logic               a_valid_q;
  logic [INFO-1:0]    a_info_q;
  logic signed [29:0] a_u0_q;
  logic signed [29:0] a_v0_q;
  logic signed [29:0] a_u1_q;
  logic signed [29:0] a_v1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
    end else if (flush) begin
      a_valid_q <= 1'b0;
    end else if (enable) begin
      a_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      a_info_q <= in_info;
      a_u0_q   <= u0;
      a_v0_q   <= v0;
      a_u1_q   <= u0 + 30'(cos_q);
      a_v1_q   <= v0 - 30'(sin_q);
    end
  end

  // STAGE B: INTEGER AND FRACTION, DRAWN TEST
  logic signed [15:0] ui0;
  logic signed [15:0] ui1;
  logic signed [15:0] vi0;
  logic signed [15:0] vi1;
  logic signed [15:0] vmin;
  logic               b_valid_q;
  logic [INFO-1:0]    b_info_q;
  logic [1:0]         b_drawn_q;
  logic signed [15:0] b_ui0_q;
  logic signed [15:0] b_vmin_q;
  logic [1:0]         b_du1_q;
  logic               b_dv0_q;
  logic               b_dv1_q;
  logic [3:0]         b_fu0_q;
  logic [3:0]         b_fv0_q;
  logic [3:0]         b_fu1_q;
  logic [3:0]         b_fv1_q;

  assign ui0  = a_u0_q[29:14];
  assign ui1  = a_u1_q[29:14];
  assign vi0  = a_v0_q[29:14];
  assign vi1  = a_v1_q[29:14];
  assign vmin = (vi1 < vi0) ? vi1 : vi0;

  function automatic logic inside_map(input logic signed [15:0] ui, input logic signed [15:0] vi,
                                      input logic signed [16:0] lim_u, input logic signed [16:0] lim_v);
    return !ui[15] && !vi[15] && (17'(ui) < lim_u) && (17'(vi) < lim_v);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else if (flush) begin
      b_valid_q <= 1'b0;
    end else if (enable) begin
      b_valid_q <= a_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      b_info_q  <= a_info_q;
      b_drawn_q <= {inside_map(ui1, vi1, limit_u, limit_v), inside_map(ui0, vi0, limit_u, limit_v)};
      b_ui0_q   <= ui0;
      b_vmin_q  <= vmin;
      b_du1_q   <= 2'(ui1 - ui0);
      b_dv0_q   <= (vi0 != vmin);
      b_dv1_q   <= (vi1 != vmin);
      b_fu0_q   <= a_u0_q[13:10];
      b_fv0_q   <= a_v0_q[13:10];
      b_fu1_q   <= a_u1_q[13:10];
      b_fv1_q   <= a_v1_q[13:10];
    end
  end

  // STAGE C: TILE BLOCK AND GROUP LOOKUPS
  logic [3:0]         tile_col;     // tile column of each block column
  logic [2:0]         tile_row;     // tile row of each block row
  logic [3:0]         pixel0_need;
  logic [3:0]         pixel1_need;
  logic signed [12:0] block_u;
  logic signed [13:0] block_v;

  assign block_u = b_ui0_q[15:3];
  assign block_v = b_vmin_q[15:2];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      tile_col[j] = (4'(b_ui0_q[2:0]) + 4'(j)) >= 4'd8;
    end
    for (int k = 0; k < 3; k++) begin
      tile_row[k] = (3'(b_vmin_q[1:0]) + 3'(k)) >= 3'd4;
    end
    pixel0_need = '0;
    pixel1_need = '0;
    for (int j = 0; j < 2; j++) begin
      for (int k = 0; k < 2; k++) begin
        pixel0_need[{tile_row[32'(b_dv0_q) + k], tile_col[j]}] = 1'b1;
        pixel1_need[{tile_row[32'(b_dv1_q) + k], tile_col[32'(b_du1_q) + j]}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (flush) begin
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= b_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      out_info <= b_info_q;
      drawn    <= b_drawn_q;
      umin_low <= b_ui0_q[2:0];
      vmin_low <= b_vmin_q[1:0];
      du1      <= b_du1_q;
      dv0      <= b_dv0_q;
      dv1      <= b_dv1_q;
      fu0      <= b_fu0_q;
      fv0      <= b_fv0_q;
      fu1      <= b_fu1_q;
      fv1      <= b_fv1_q;
      tile_u   <= block_u;
      tile_v   <= block_v;
      need0    <= pixel0_need;
      need1    <= pixel1_need;
      for (int g = 0; g < 4; g++) begin
        logic       du;
        logic       dv;
        logic [5:0] tu;
        logic [4:0] tv;
        du = g[0] ^ block_u[0];
        dv = g[1] ^ block_v[0];
        tu = block_u[5:0] + 6'(du);
        tv = block_v[4:0] + 5'(dv);
        group_index[g] <= {tv[2:1], tu[4:1]};
        group_tag[g]   <= {tu[5], tv[4:3]};
        group_need[g]  <= (b_drawn_q[0] & pixel0_need[{dv, du}]) | (b_drawn_q[1] & pixel1_need[{dv, du}]);
      end
    end
  end

endmodule
