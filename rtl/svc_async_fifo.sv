// Asynchronous FIFO with Gray-coded pointers and a synchronous clear on each side.
module svc_async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 2,
  parameter int WR_STAGES  = 2    // stages that bring the write pointer to the read side, 2 or 3
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_clear,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_space,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_clear,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR   = DEPTH_LOG2 + 1;

  // STORAGE
  logic [WIDTH-1:0] store_q [DEPTH];

  // POINTERS
  logic [PTR-1:0] wr_bin_q;
  logic [PTR-1:0] wr_gray_q;
  logic [PTR-1:0] wr_bin_next;
  logic [PTR-1:0] rd_gray_sync;
  logic [PTR-1:0] rd_bin_sync;
  logic           wr_push;
  logic [PTR-1:0] rd_bin_q;
  logic [PTR-1:0] rd_gray_q;
  logic [PTR-1:0] rd_bin_next;
  logic [PTR-1:0] wr_gray_sync;
  logic [PTR-1:0] wr_gray_synced;
  logic           rd_pop;

  // WRITE SIDE

  assign wr_push     = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin_q + PTR'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (wr_clear) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (wr_push) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      store_q[wr_bin_q[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  for (genvar i = 0; i < PTR; i++) begin : g_rd_sync
    svc_sync u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray_q[i]),
      .q     (rd_gray_sync[i])
    );
  end

  always_comb begin
    rd_bin_sync[PTR-1] = rd_gray_sync[PTR-1];
    for (int i = PTR - 2; i >= 0; i--) begin
      rd_bin_sync[i] = rd_bin_sync[i+1] ^ rd_gray_sync[i];
    end
  end

  assign wr_space = PTR'(DEPTH) - (wr_bin_q - rd_bin_sync);
  assign wr_full  = (wr_gray_q == {~rd_gray_sync[PTR-1:PTR-2], rd_gray_sync[PTR-3:0]});

  // READ SIDE

  assign rd_pop      = rd_en & ~rd_empty;
  assign rd_bin_next = rd_bin_q + PTR'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (rd_clear) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (rd_pop) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  for (genvar i = 0; i < PTR; i++) begin : g_wr_sync
    svc_sync u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray_q[i]),
      .q     (wr_gray_synced[i])
    );
  end

  if (WR_STAGES == 3) begin : g_wr_stage3
    logic [PTR-1:0] stage3_q;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        stage3_q <= '0;
      end else begin
        stage3_q <= wr_gray_synced;
      end
    end

    assign wr_gray_sync = stage3_q;
  end else begin : g_wr_stage2
    assign wr_gray_sync = wr_gray_synced;
  end

  assign rd_empty = (rd_gray_q == wr_gray_sync);
  assign rd_data  = store_q[rd_bin_q[DEPTH_LOG2-1:0]];

endmodule
