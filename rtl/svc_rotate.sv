// Rotation-mode CORDIC that turns the hitch angle into the cosine and sine of the remapper.
module svc_rotate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [10:0] angle,     // 1/8 degree
  output logic               busy,
  output logic signed [16:0] cos_q,     // 14 fraction bits
  output logic signed [16:0] sin_q
);

  // ITERATION
  // Each step takes two cycles. The first shifts, picks the direction and negates the operands, so that
  // the second is a plain add of registers.
  logic [3:0]         step_q;
  logic               shift_phase_q;
  logic               busy_q;
  logic signed [17:0] x_q;
  logic signed [17:0] y_q;
  logic signed [17:0] z_q;
  logic signed [17:0] x_shift_q;
  logic signed [17:0] y_shift_q;
  logic signed [17:0] z_step_q;

  // ARCTANGENT TABLE
  // 1/256 degree
  logic signed [17:0] step_angle;

  always_comb begin
    case (step_q)
      4'd0:    step_angle = 18'sd11520;
      4'd1:    step_angle = 18'sd6801;
      4'd2:    step_angle = 18'sd3593;
      4'd3:    step_angle = 18'sd1824;
      4'd4:    step_angle = 18'sd916;
      4'd5:    step_angle = 18'sd458;
      4'd6:    step_angle = 18'sd229;
      4'd7:    step_angle = 18'sd115;
      4'd8:    step_angle = 18'sd57;
      4'd9:    step_angle = 18'sd29;
      4'd10:   step_angle = 18'sd14;
      4'd11:   step_angle = 18'sd7;
      4'd12:   step_angle = 18'sd4;
      default: step_angle = 18'sd2;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q        <= 1'b0;
      step_q        <= 4'd0;
      shift_phase_q <= 1'b1;
      x_q           <= 18'sd0;
      y_q           <= 18'sd0;
      z_q           <= 18'sd0;
      x_shift_q     <= 18'sd0;
      y_shift_q     <= 18'sd0;
      z_step_q      <= 18'sd0;
    end else if (start) begin
      busy_q        <= 1'b1;
      step_q        <= 4'd0;
      shift_phase_q <= 1'b1;
      x_q           <= 18'sd9949;
      y_q           <= 18'sd0;
      z_q           <= 18'(angle) <<< 5;
    end else if (busy_q) begin
      if (shift_phase_q) begin
        if (!z_q[17]) begin
          x_shift_q <= -(y_q >>> step_q);
          y_shift_q <= x_q >>> step_q;
          z_step_q  <= -step_angle;
        end else begin
          x_shift_q <= y_q >>> step_q;
          y_shift_q <= -(x_q >>> step_q);
          z_step_q  <= step_angle;
        end
        shift_phase_q <= 1'b0;
      end else begin
        x_q           <= x_q + x_shift_q;
        y_q           <= y_q + y_shift_q;
        z_q           <= z_q + z_step_q;
        shift_phase_q <= 1'b1;
        step_q        <= step_q + 4'd1;
        busy_q        <= (step_q != 4'd13);
      end
    end
  end

  assign busy  = busy_q;
  assign cos_q = x_q[16:0];
  assign sin_q = y_q[16:0];

endmodule
