// Unit test of the clock gate, clamp and synchronizers on the kit's cell models.
module tb_svc_cells;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  int errors = 0;

  task automatic check(input int got, input int want, input string name);
    if (got != want) begin
      $display("ERROR %s: got %0d, wanted %0d", name, got, want);
      errors++;
    end else begin
      $display("%s: %0d", name, got);
    end
  endtask

  // CLOCK GATE
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gclk;
  int   gated_edges = 0;

  svc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always @(posedge gclk) gated_edges++;

  // CLAMP
  logic       clamp = 1'b1;
  logic [3:0] clamp_d = 4'b0101;
  logic [3:0] clamp_q;

  svc_clamp #(
    .WIDTH (4),
    .IDLE  (4'b0011)
  ) u_clamp (
    .clamp (clamp),
    .d     (clamp_d),
    .q     (clamp_q)
  );

  // SYNCHRONIZERS
  logic rst_in_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_out_n;
  logic sync_d = 1'b1;
  logic sync_q;

  svc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

  svc_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_out_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  initial begin
    int edges;

    // Clock gate: no edge while disabled, every edge while enabled or in test
    repeat (4) @(negedge clk);
    check(gated_edges, 0, "gated edges while disabled");
    enable = 1'b1;
    repeat (4) @(negedge clk);
    check(gated_edges, 4, "gated edges in four enabled cycles");
    @(posedge clk);
    #2 enable = 1'b0;
    #1 check(int'(gclk), 1, "gclk pulse kept when enable drops in the high phase");
    edges = gated_edges;
    repeat (4) @(negedge clk);
    check(gated_edges - edges, 0, "gated edges after disable");
    test_enable = 1'b1;
    repeat (3) @(negedge clk);
    check(gated_edges - edges, 3, "gated edges with test enable");

    // Clamp: idle value while clamped, data while open
    check(int'(clamp_q), int'(4'b0011), "clamped");
    clamp = 1'b0;
    #1 check(int'(clamp_q), int'(4'b0101), "open");
    clamp_d = 4'b1010;
    #1 check(int'(clamp_q), int'(4'b1010), "open after data change");

    // Reset synchronizer: release after two edges, immediate assertion, bypass in test mode
    check(int'(rst_out_n), 0, "reset out while in");
    check(int'(sync_q), 1, "synchronizer reset value");
    @(negedge clk);
    rst_in_n = 1'b1;
    @(negedge clk);
    check(int'(rst_out_n), 0, "reset out after one edge");
    @(negedge clk);
    check(int'(rst_out_n), 1, "reset out after two edges");
    sync_d = 1'b0;
    @(negedge clk);
    check(int'(sync_q), 1, "synchronizer after one edge");
    @(negedge clk);
    check(int'(sync_q), 0, "synchronizer after two edges");
    #1 rst_in_n = 1'b0;
    #1 check(int'(rst_out_n), 0, "reset out asserts without a clock");
    test_mode = 1'b1;
    #1 rst_in_n = 1'b1;
    #1 check(int'(rst_out_n), 1, "reset out follows the pin in test mode");

    if (errors == 0) begin
      $display("PASS tb_svc_cells");
    end else begin
      $fatal(1, "FAIL tb_svc_cells: %0d errors", errors);
    end
    $finish;
  end

endmodule
