// Angle bin and radius bit of one edge pixel from its CORDIC length and angle.
module svc_polar_bin (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic        [15:0] in_x,
  input  logic signed [16:0] in_z,
  input  logic        [11:0] radius_floor,
  input  logic        [2:0]  radius_shift,
  output logic               out_used,
  output logic        [8:0]  out_bin,
  output logic        [5:0]  out_bit
);

  // PRODUCT HALVES AND ANGLE BIN
  // 9949 = 9856 + 93, split so that each half is a sum of four or five shifted copies of x
  logic               product_valid_q;
  logic        [28:0] product_high_q;
  logic        [21:0] product_low_q;
  logic        [8:0]  product_bin_q;
  logic               product_bin_ok_q;
  logic signed [17:0] bin_offset;

  assign bin_offset = 18'(in_z) + 18'sd25600;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_high_q   <= 29'(in_x) * 29'd9856;
    product_low_q    <= 22'(in_x) * 22'd93;
    product_bin_q    <= bin_offset[15:7];
    product_bin_ok_q <= (bin_offset >= 18'sd0) && (bin_offset <= 18'sd51199);
  end

  // RADIUS
  logic        radius_valid_q;
  logic [12:0] radius_q;
  logic [8:0]  radius_bin_q;
  logic        radius_bin_ok_q;
  logic [28:0] product;

  assign product = product_high_q + {7'd0, product_low_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radius_valid_q <= 1'b0;
    end else begin
      radius_valid_q <= product_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    radius_q        <= product[28:16];
    radius_bin_q    <= product_bin_q;
    radius_bin_ok_q <= product_bin_ok_q;
  end

  // RADIUS BIT
  logic signed [13:0] above_floor;
  logic        [12:0] shifted;
  logic               used_q;
  logic        [8:0]  bin_q;
  logic        [5:0]  bit_q;

  assign above_floor = $signed({1'b0, radius_q}) - $signed({2'b00, radius_floor});
  assign shifted     = above_floor[12:0] >> radius_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_q <= 1'b0;
    end else begin
      used_q <= radius_valid_q && radius_bin_ok_q && !above_floor[13] && (shifted[12:6] == 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    bin_q <= radius_bin_q;
    bit_q <= shifted[5:0];
  end

  assign out_used = used_q;
  assign out_bin  = bin_q;
  assign out_bit  = bit_q;

endmodule
