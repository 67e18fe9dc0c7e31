module test_aon_compositor;

  localparam int STAGES   = 5;
  localparam int LEAD     = 32;
  localparam int CYCLES   = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DESIGN
  logic        tractor_valid;
  logic [31:0] tractor_data;
  logic        tractor_sof;
  logic        tractor_last;
  logic [1:0]  trl_draw;
  logic [7:0]  trl_y0;
  logic [7:0]  trl_y1;
  logic [7:0]  trl_u;
  logic [7:0]  trl_v;
  logic [7:0]  blend_alpha;
  logic        blend_valid;
  logic [31:0] blend_data;
  logic        blend_sof;
  logic        blend_last;

  svc_compositor u_compositor (
    .clk           (clk),
    .rst_n         (rst_n),
    .tractor_valid (tractor_valid),
    .tractor_data  (tractor_data),
    .tractor_sof   (tractor_sof),
    .tractor_last  (tractor_last),
    .trl_draw      (trl_draw),
    .trl_y0        (trl_y0),
    .trl_y1        (trl_y1),
    .trl_u         (trl_u),
    .trl_v         (trl_v),
    .blend_alpha   (blend_alpha),
    .blend_valid   (blend_valid),
    .blend_data    (blend_data),
    .blend_sof     (blend_sof),
    .blend_last    (blend_last)
  );

  // STIMULUS
  // Frames of random length with gaps; the output set alpha changes LEAD cycles before each
  // start of frame, as the configuration unit does
  typedef struct packed {
    logic        valid;
    logic        sof;
    logic        last;
    logic [31:0] data;
    logic [1:0]  draw;
    logic [31:0] trailer;
    logic [7:0]  alpha;
  } beat_t;

  beat_t beats [CYCLES];
  logic [7:0] frame_alpha [CYCLES];

  function automatic logic [7:0] blend(input logic [7:0] alpha, input logic [7:0] trailer, input logic [7:0] tractor);
    int value;
    value = (int'(alpha) * int'(trailer) + (256 - int'(alpha)) * int'(tractor) + 128) >> 8;
    return 8'(value);
  endfunction

  function automatic logic [31:0] expected(input beat_t beat, input logic [7:0] alpha);
    logic [31:0] result;
    result = beat.data;
    if (beat.draw[0]) begin
      result[7:0]   = blend(alpha, beat.trailer[7:0], beat.data[7:0]);
      result[15:8]  = blend(alpha, beat.trailer[15:8], beat.data[15:8]);
      result[31:24] = blend(alpha, beat.trailer[31:24], beat.data[31:24]);
    end
    if (beat.draw[1]) begin
      result[23:16] = blend(alpha, beat.trailer[23:16], beat.data[23:16]);
    end
    return result;
  endfunction

  initial begin
    logic [7:0] alpha;
    logic [7:0] current;
    int         frame_left;
    void'($urandom(11));
    alpha = 8'd128;
    frame_left = 0;
    for (int t = 0; t < CYCLES; t++) begin
      beats[t] = '0;
      beats[t].valid   = ($urandom_range(0, 7) != 0);
      beats[t].data    = $urandom;
      beats[t].trailer = $urandom;
      beats[t].draw    = 2'($urandom);
      if (beats[t].valid) begin
        if (frame_left == 0) begin
          beats[t].sof = (t > LEAD);
          frame_left   = $urandom_range(1, 300);
        end
        frame_left--;
        beats[t].last = ($urandom_range(0, 20) == 0);
      end
    end
    // Extreme values first, then random ones
    current = 8'd128;
    for (int t = 0; t < CYCLES; t++) begin
      if (t + LEAD < CYCLES && beats[t + LEAD].sof) begin
        case ($urandom_range(0, 5))
          0:       alpha = 8'd0;
          1:       alpha = 8'd255;
          2:       alpha = 8'd1;
          default: alpha = 8'($urandom);
        endcase
      end
      beats[t].alpha = alpha;
      if (beats[t].valid && beats[t].sof) begin
        current = beats[t].alpha;
      end
      frame_alpha[t] = current;
    end
  end

  // RUN
  int errors;
  int checked;

  initial begin
    tractor_valid = 1'b0;
    tractor_data  = 32'd0;
    tractor_sof   = 1'b0;
    tractor_last  = 1'b0;
    trl_draw      = 2'd0;
    trl_y0        = 8'd0;
    trl_y1        = 8'd0;
    trl_u         = 8'd0;
    trl_v         = 8'd0;
    blend_alpha   = 8'd128;
    errors        = 0;
    checked       = 0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int t = 0; t < CYCLES + STAGES + 2; t++) begin
      if (t < CYCLES) begin
        tractor_valid = beats[t].valid;
        tractor_data  = beats[t].data;
        tractor_sof   = beats[t].sof;
        tractor_last  = beats[t].last;
        trl_draw      = beats[t].draw;
        trl_y0        = beats[t].trailer[7:0];
        trl_u         = beats[t].trailer[15:8];
        trl_y1        = beats[t].trailer[23:16];
        trl_v         = beats[t].trailer[31:24];
        blend_alpha   = beats[t].alpha;
      end else begin
        tractor_valid = 1'b0;
      end
      if (t >= STAGES && t - STAGES < CYCLES && beats[t - STAGES].valid) begin
        beat_t       beat;
        logic [31:0] want;
        beat = beats[t - STAGES];
        want = expected(beat, frame_alpha[t - STAGES]);
        checked++;
        if (!blend_valid || blend_data !== want || blend_sof !== beat.sof || blend_last !== beat.last) begin
          errors++;
          if (errors < 20) begin
            $display("cycle %0d: valid %b data %h sof %b last %b, expected %h sof %b last %b (alpha %0d draw %b)",
                     t, blend_valid, blend_data, blend_sof, blend_last, want, beat.sof, beat.last,
                     frame_alpha[t - STAGES], beat.draw);
          end
        end
      end else if (blend_valid !== 1'b0) begin
        errors++;
        $display("cycle %0d: unexpected blend_valid", t);
      end
      @(negedge clk);
    end
    $display("test_aon_compositor: %0d beats checked", checked);
    if (errors != 0) begin
      $display("%0d passed, %0d failed", 0, 1);
      $fatal(1, "test_aon_compositor: %0d errors", errors);
    end
    $display("%0d passed, %0d failed", 1, 0);
    $finish;
  end

endmodule
