  logic clk = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #3.2258 clk = ~clk;
  always #3.3333 clk_fabric = ~clk_fabric;

  // TILE PORT
  logic        req_valid;
  logic        req_ready;
  logic [25:0] req_addr;
  logic [7:0]  req_slot;
  logic        fill_valid;
  logic        fill_ready;
  logic [63:0] fill_data;
  logic [7:0]  fill_slot;
  logic [2:0]  fill_word;
  logic        fill_last;
  logic        fill_error;
  logic        port_ready;
  logic        axi_error;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic        axi_arvalid;
  logic        axi_arready = 1'b0;
  logic [63:0] axi_rdata = '0;
  logic [1:0]  axi_rresp = '0;
  logic        axi_rlast = 1'b0;
  logic        axi_rvalid = 1'b0;
  logic        axi_rready;
  logic        port_idle;

  svc_tile_port u_tile_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .clk_fabric   (clk_fabric),
    .fabric_rst_n (fabric_rst_n),
    .test_mode    (1'b0),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_addr     (req_addr),
    .req_slot     (req_slot),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .fill_slot    (fill_slot),
    .fill_word    (fill_word),
    .fill_last    (fill_last),
    .fill_error   (fill_error),
    .port_ready   (port_ready),
    .axi_error    (axi_error),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .port_idle    (port_idle)
  );

  int errors = 0;
