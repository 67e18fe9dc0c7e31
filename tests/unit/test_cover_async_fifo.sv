// Directed test of the asynchronous FIFO at the tile port's two depths, with unrelated clocks and many pointer wraps.
module test_cover_async_fifo;

  logic done_small;
  logic done_large;
  int   errors_small;
  int   errors_large;

  fifo_check #(.DEPTH_LOG2 (2), .WR_HALF (3.5), .RD_HALF (2.65), .SEED (11)) u_small (
    .done   (done_small),
    .errors (errors_small)
  );

  fifo_check #(.DEPTH_LOG2 (4), .WR_HALF (2.3), .RD_HALF (3.35), .SEED (29)) u_large (
    .done   (done_large),
    .errors (errors_large)
  );

  initial begin
    wait (done_small && done_large);
    if (errors_small + errors_large != 0) begin
      $fatal(1, "FAIL test_cover_async_fifo: %0d errors", errors_small + errors_large);
    end
    $display("PASS test_cover_async_fifo");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL test_cover_async_fifo: timed out");
  end

endmodule

module fifo_check #(
  parameter int  DEPTH_LOG2 = 2,
  parameter real WR_HALF    = 3.5,
  parameter real RD_HALF    = 2.5,
  parameter int  SEED       = 1
) (
  output logic done,
  output int   errors
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_rst_n = 1'b0;
  logic rd_rst_n = 1'b0;
  logic wr_clear = 1'b0;
  logic rd_clear = 1'b0;
  logic wr_en = 1'b0;
  logic rd_en = 1'b0;
  logic [15:0] wr_data = '0;
  logic [15:0] rd_data;
  logic wr_full;
  logic rd_empty;
  logic [DEPTH_LOG2:0] wr_space;

  always #(WR_HALF * 1ns) wr_clk = ~wr_clk;
  always #(RD_HALF * 1ns) rd_clk = ~rd_clk;

  svc_async_fifo #(
    .WIDTH      (16),
    .DEPTH_LOG2 (DEPTH_LOG2)
  ) u_fifo (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_clear (wr_clear),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .wr_space (wr_space),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_clear (rd_clear),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_empty (rd_empty)
  );

  // SCOREBOARD
  logic [15:0] queue[$];
  int written = 0;
  int read = 0;

  always @(posedge wr_clk) begin
    if (wr_rst_n && !wr_clear && wr_en && !wr_full) begin
      queue.push_back(wr_data);
      written++;
    end
    // The space counts from a stale read pointer while the write side clears, and the tile
    // port ignores it then, so it is checked outside a clear only.
    if (wr_rst_n && !wr_clear && int'(wr_space) > DEPTH) begin
      $display("ERROR depth %0d: space %0d at %0t", DEPTH, wr_space, $time);
      errors++;
    end
  end

  always @(posedge rd_clk) begin
    if (rd_rst_n && !rd_clear && rd_en && !rd_empty) begin
      if (queue.size() == 0) begin
        $display("ERROR depth %0d: read from an empty FIFO", DEPTH);
        errors++;
      end else begin
        if (rd_data !== queue[0]) begin
          $display("ERROR depth %0d: read %h, wanted %h", DEPTH, rd_data, queue[0]);
          errors++;
        end
        void'(queue.pop_front());
      end
      read++;
    end
  end

  // STEPS
  // Both sides idle long enough for each pointer to cross, then the flags must match the content.
  task automatic settle(string step);
    wr_en = 1'b0;
    rd_en = 1'b0;
    repeat (8) @(negedge wr_clk);
    repeat (8) @(negedge rd_clk);
    if (int'(wr_space) != DEPTH - queue.size() || wr_full != (queue.size() == DEPTH)
        || rd_empty != (queue.size() == 0)) begin
      $display("ERROR depth %0d, %s: %0d held, space %0d full %b empty %b", DEPTH, step,
               queue.size(), wr_space, wr_full, rd_empty);
      errors++;
    end
  endtask

  task automatic write_until_full();
    automatic int cycles = 0;
    @(negedge wr_clk);
    while (!wr_full && cycles < 4 * DEPTH) begin
      wr_en = 1'b1;
      wr_data = 16'($urandom);
      @(negedge wr_clk);
      cycles++;
    end
    wr_en = 1'b0;
  endtask

  task automatic read_until_empty();
    automatic int cycles = 0;
    @(negedge rd_clk);
    while (!rd_empty && cycles < 4 * DEPTH) begin
      rd_en = 1'b1;
      @(negedge rd_clk);
      cycles++;
    end
    rd_en = 1'b0;
  endtask

  initial begin
    automatic int seed = SEED;
    done = 1'b0;
    errors = 0;
    void'($urandom(seed));

    repeat (3) @(negedge wr_clk);
    repeat (3) @(negedge rd_clk);
    if (!rd_empty || wr_full || int'(wr_space) != DEPTH) begin
      $display("ERROR depth %0d: reset flags empty %b full %b space %0d", DEPTH, rd_empty, wr_full, wr_space);
      errors++;
    end
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    settle("after reset");

    // Fill, drain, and again, so that both pointers wrap.
    for (int round = 0; round < 3; round++) begin
      write_until_full();
      settle("full");
      read_until_empty();
      settle("empty");
    end

    // Random pushes and pops on both sides for many wraps.
    fork
      repeat (3000) begin
        @(negedge wr_clk);
        wr_en = ($urandom_range(0, 99) < 60);
        wr_data = 16'($urandom);
      end
      repeat (3000) begin
        @(negedge rd_clk);
        rd_en = ($urandom_range(0, 99) < 55);
      end
    join
    settle("after random traffic");

    // A clear on both sides empties a FIFO that holds data.
    write_until_full();
    settle("full before the clear");
    @(negedge wr_clk) wr_clear = 1'b1;
    @(negedge rd_clk) rd_clear = 1'b1;
    repeat (3) @(negedge wr_clk);
    repeat (3) @(negedge rd_clk);
    wr_clear = 1'b0;
    rd_clear = 1'b0;
    queue.delete();
    settle("after the clear");

    // Half a FIFO across the clear's pointers, then a reset of each side.
    for (int n = 0; n < DEPTH / 2 + 1; n++) begin
      @(negedge wr_clk) wr_en = 1'b1;
      wr_data = 16'(n);
    end
    settle("half full");
    read_until_empty();
    settle("empty after the clear");
    write_until_full();
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    queue.delete();
    repeat (2) @(negedge wr_clk);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    settle("after a reset with data held");

    $display("depth %0d: %0d written, %0d read", DEPTH, written, read);
    if (written < 1000) begin
      $display("ERROR depth %0d: only %0d written", DEPTH, written);
      errors++;
    end
    done = 1'b1;
  end

endmodule
