// Testbench of the vectoring CORDIC and the polar binning against the integer algorithm.
`timescale 1ns / 1ps

module test_search_cordic;

  localparam int LATENCY = 16;     // 13 CORDIC stages and 3 binning stages
  localparam int VECTORS = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic               in_valid;
  logic signed [12:0] in_x;
  logic signed [12:0] in_y;
  logic [11:0]        radius_floor;
  logic [2:0]         radius_shift;
  logic               cordic_valid;
  logic [15:0]        cordic_x;
  logic signed [16:0] cordic_z;
  logic               used;
  logic [8:0]         bin;
  logic [5:0]         bit_index;

  svc_cordic_vector u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_x      (in_x),
    .in_y      (in_y),
    .out_valid (cordic_valid),
    .out_x     (cordic_x),
    .out_z     (cordic_z)
  );

  svc_polar_bin u_bin (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (cordic_valid),
    .in_x         (cordic_x),
    .in_z         (cordic_z),
    .radius_floor (radius_floor),
    .radius_shift (radius_shift),
    .out_used     (used),
    .out_bin      (bin),
    .out_bit      (bit_index)
  );

  `include "search_model.svh"

  // REFERENCE, WRITTEN FROM THE STEPS OF THE SPECIFICATION
  typedef struct {
    int x;
    int z;
    int used;
    int bin;
    int bit_index;
  } result_t;

  function automatic result_t reference(input int big_x, input int big_y, input int floor_value,
                                        input int shift);
    result_t result;
    bit      in_range;
    polar_model(big_x, big_y, floor_value, shift, result.x, result.z, result.bin, result.bit_index,
                in_range);
    result.used = int'(in_range);
    return result;
  endfunction

  // CHECKER
  int      errors = 0;
  int      checked = 0;
  int      used_count = 0;
  int      sent_x [$];
  int      sent_y [$];
  result_t expected [$];
  int      cordic_expected_x [$];
  int      cordic_expected_z [$];

  always_ff @(posedge clk) begin
    if (cordic_valid) begin
      int ex;
      int ez;
      ex = cordic_expected_x.pop_front();
      ez = cordic_expected_z.pop_front();
      if ((int'(cordic_x) != ex) || (int'(cordic_z) != ez)) begin
        $error("CORDIC x %0d z %0d, expected x %0d z %0d", cordic_x, cordic_z, ex, ez);
        errors++;
      end
    end
  end

  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (valid_pipe[LATENCY-1]) begin
      result_t e;
      int      vx;
      int      vy;
      e  = expected.pop_front();
      vx = sent_x.pop_front();
      vy = sent_y.pop_front();
      checked++;
      if (int'(used) != e.used) begin
        $error("X %0d Y %0d: used %0d, expected %0d (expected bin %0d bit %0d)", vx, vy, used, e.used, e.bin, e.bit_index);
        errors++;
      end else if (used && ((int'(bin) != e.bin) || (int'(bit_index) != e.bit_index))) begin
        $error("X %0d Y %0d: bin %0d bit %0d, expected bin %0d bit %0d", vx, vy, bin, bit_index,
               e.bin, e.bit_index);
        errors++;
      end
      used_count += int'(used);
    end
  end

  // STIMULUS
  task automatic send(input int big_x, input int big_y);
    result_t e;
    e = reference(big_x, big_y, int'(radius_floor), int'(radius_shift));
    expected.push_back(e);
    cordic_expected_x.push_back(e.x);
    cordic_expected_z.push_back(e.z);
    sent_x.push_back(big_x);
    sent_y.push_back(big_y);
    in_valid = 1'b1;
    in_x     = 13'(big_x);
    in_y     = 13'(big_y);
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  initial begin
    in_valid     = 1'b0;
    in_x         = '0;
    in_y         = '0;
    radius_floor = 12'd128;
    radius_shift = 3'd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // corners and axes of the 13-bit range
    for (int i = -1; i <= 1; i++) begin
      for (int j = -1; j <= 1; j++) begin
        send(i * 4095, j * 4095);
        send(i * 4096 + (i > 0 ? -1 : 0), j);
        send(i, j * 4096 + (j > 0 ? -1 : 0));
        send(i, j);
      end
    end
    send(-4096, -4096);
    send(-4096, 4095);
    send(4095, -4096);

    // a ring just inside and outside the smallest radius floor
    for (int a = 0; a < 4000; a++) begin
      send($rtoi(129.0 * $cos(a * 0.00157)), $rtoi(129.0 * $sin(a * 0.00157)));
    end

    // random vectors with random radius settings
    for (int n = 0; n < VECTORS; n++) begin
      if ((n % 1000) == 0) begin
        // the radius settings are read at the end of the pipeline, so let it drain first
        repeat (LATENCY + 1) @(negedge clk);
        radius_floor = 12'(128 + $urandom_range(700));
        radius_shift = 3'($urandom_range(7));
      end
      if ($urandom_range(1) == 1) begin
        send(int'($signed(13'($urandom))), int'($signed(13'($urandom))));
      end else begin
        send(int'($urandom_range(2000)) - 1000, int'($urandom_range(2000)) - 1000);
      end
    end

    repeat (LATENCY + 4) @(negedge clk);
    $display("%0d vectors checked, %0d used", checked, used_count);
    if ((errors == 0) && (checked > VECTORS) && (expected.size() == 0)) begin
      $display("PASS test_search_cordic");
    end else begin
      $display("FAIL test_search_cordic: %0d errors", errors);
    end
    $finish;
  end

endmodule
