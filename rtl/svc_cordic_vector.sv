// Vectoring CORDIC of one edge pixel, one iteration a cycle, giving its scaled length and angle.
module svc_cordic_vector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [12:0] in_x,       // X = ky - y
  input  logic signed [12:0] in_y,       // Y = x - kx
  output logic               out_valid,
  output logic        [15:0] out_x,      // length times 4 and the CORDIC gain
  output logic signed [16:0] out_z       // angle in 1/256 degree
);

  localparam int ITERATIONS = 12;

  localparam logic signed [16:0] QUARTER = 17'sd23040;

  function automatic logic signed [16:0] arctan(input int i);
    case (i)
      0:       return 17'sd11520;
      1:       return 17'sd6801;
      2:       return 17'sd3593;
      3:       return 17'sd1824;
      4:       return 17'sd916;
      5:       return 17'sd458;
      6:       return 17'sd229;
      7:       return 17'sd115;
      8:       return 17'sd57;
      9:       return 17'sd29;
      10:      return 17'sd14;
      default: return 17'sd7;
    endcase
  endfunction

  // Width of y after stage i, from the largest magnitude over every 13-bit input
  function automatic int y_width(input int i);
    case (i)
      0:       return 16;
      1:       return 16;
      2:       return 15;
      3:       return 14;
      4:       return 13;
      5:       return 13;
      6:       return 12;
      7:       return 11;
      8:       return 10;
      9:       return 9;
      10:      return 8;
      default: return 7;
    endcase
  endfunction

  // FOLD INTO THE RIGHT HALF PLANE AND SCALE BY 4
  logic               fold_valid_q;
  logic        [14:0] fold_x_q;
  logic signed [15:0] fold_y_q;
  logic        [1:0]  fold_turn_q;       // 01: +90 degrees, 10: -90 degrees

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid_q <= 1'b0;
    end else begin
      fold_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!in_x[12]) begin
      fold_x_q    <= {in_x[12:0], 2'b00};
      fold_y_q    <= {in_y[12], in_y, 2'b00};
      fold_turn_q <= 2'b00;
    end else if (!in_y[12]) begin
      fold_x_q    <= {in_y[12:0], 2'b00};
      fold_y_q    <= 16'(-14'(in_x)) <<< 2;
      fold_turn_q <= 2'b01;
    end else begin
      fold_x_q    <= 15'(-14'(in_y)) << 2;
      fold_y_q    <= {in_x[12], in_x, 2'b00};
      fold_turn_q <= 2'b10;
    end
  end

  // ITERATIONS
  logic [ITERATIONS:0]                valid_chain;
  logic [ITERATIONS:0][15:0]          x_chain;
  logic [ITERATIONS:0][15:0]          y_chain;     // sign-extended from each stage's width
  logic [ITERATIONS:0][16:0]          z_chain;

  assign valid_chain[0] = fold_valid_q;
  assign x_chain[0]     = {1'b0, fold_x_q};
  assign y_chain[0]     = fold_y_q;
  always_comb begin
    case (fold_turn_q)
      2'b01:   z_chain[0] = QUARTER;
      2'b10:   z_chain[0] = -QUARTER;
      default: z_chain[0] = 17'sd0;
    endcase
  end

  for (genvar i = 0; i < ITERATIONS; i++) begin : iteration
    localparam int WIDTH = y_width(i + 1);

    logic signed [16:0] x_in;
    logic signed [16:0] y_in;
    logic signed [16:0] z_in;
    logic signed [16:0] x_step;
    logic signed [16:0] y_step;
    logic signed [16:0] x_next;
    logic signed [16:0] y_next;
    logic signed [16:0] z_next;
    logic               valid_q;
    logic        [15:0] x_q;
    logic signed [16:0] z_q;

    assign x_in   = {1'b0, x_chain[i]};
    assign y_in   = 17'($signed(y_chain[i]));
    assign z_in   = $signed(z_chain[i]);
    assign x_step = x_in >>> i;
    assign y_step = y_in >>> i;

    always_comb begin
      if (!y_in[16]) begin
        x_next = x_in + y_step;
        y_next = y_in - x_step;
        z_next = z_in + arctan(i);
      end else begin
        x_next = x_in - y_step;
        y_next = y_in + x_step;
        z_next = z_in - arctan(i);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid_chain[i];
      end
    end

    always_ff @(posedge clk) begin
      x_q <= x_next[15:0];
      z_q <= z_next;
    end

    assign valid_chain[i+1] = valid_q;
    assign x_chain[i+1]     = x_q;
    assign z_chain[i+1]     = z_q;

    // y is not needed after the last iteration
    if (i < ITERATIONS - 1) begin : g_y
      logic signed [WIDTH-1:0] y_q;

      always_ff @(posedge clk) begin
        y_q <= y_next[WIDTH-1:0];
      end

      assign y_chain[i+1] = 16'(y_q);
    end else begin : g_no_y
      assign y_chain[i+1] = 16'd0;
    end
  end

  assign out_valid = valid_chain[ITERATIONS];
  assign out_x     = x_chain[ITERATIONS];
  assign out_z     = $signed(z_chain[ITERATIONS]);

endmodule
