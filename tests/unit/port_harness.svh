  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic pwr_trl_req = 1'b0;
  logic pwr_trl_good = 1'b0;

  always #3.2258 clk_core = ~clk_core;
  always #3.3333 clk_fabric = ~clk_fabric;
  always #25 tck = ~tck;

  // DUT
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        pwr_trl_ack;

  dinslaken_svc dut (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .clk_fabric   (clk_fabric),
    .fabric_rst_n (fabric_rst_n),
    .in_tdata     (32'd0),
    .in_tvalid    (1'b0),
    .in_tready    (),
    .in_tlast     (1'b0),
    .in_tuser     (2'd0),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .out_tdata    (),
    .out_tvalid   (),
    .out_tlast    (),
    .out_tuser    (),
    .tck          (tck),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (),
    .trst_n       (1'b0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (),
    .pwr_trl_req  (pwr_trl_req),
    .pwr_trl_good (pwr_trl_good),
    .pwr_trl_ack  (pwr_trl_ack)
  );

  // AXI SLAVE
  logic       accept = 1'b1;
  logic       deliver = 1'b0;
  logic [7:0] epoch = 8'd1;
  int         bursts;
  int         beats;
  int         owed;
  int         slave_errors;

  test_port_slave u_slave (
    .clk         (clk_fabric),
    .rst_n       (fabric_rst_n),
    .accept      (accept),
    .deliver     (deliver),
    .epoch       (epoch),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .bursts      (bursts),
    .beats       (beats),
    .owed        (owed),
    .errors      (slave_errors)
  );

  // REMAPPER SIDE
  // The remapper is idle without a stream, so the test drives the port's request and fill handshakes itself.
  logic        req_valid = 1'b0;
  logic [25:0] req_addr = '0;
  logic [7:0]  req_slot = '0;
  logic        fill_ready = 1'b1;

  initial begin
    force dut.u_trl.u_tile_port.req_valid  = req_valid;
    force dut.u_trl.u_tile_port.req_addr   = req_addr;
    force dut.u_trl.u_tile_port.req_slot   = req_slot;
    force dut.u_trl.u_tile_port.fill_ready = fill_ready;
  end

  int errors = 0;

  // Inputs change 1 ns after a rising edge and handshakes are sampled at the falling edge.
  task automatic request(input logic [25:0] addr, input logic [7:0] slot);
    int cycles = 0;
    @(posedge clk_core);
    #1;
    req_valid = 1'b1;
    req_addr  = addr;
    req_slot  = slot;
    @(negedge clk_core);
    while (!dut.u_trl.u_tile_port.req_ready && cycles < 2000) begin
      @(negedge clk_core);
      cycles++;
    end
    if (cycles >= 2000) begin
      $display("ERROR request slot %0d never accepted", slot);
      errors++;
    end
    @(posedge clk_core);
    #1;
    req_valid = 1'b0;
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge clk_fabric);
    #1;
  endtask

  task automatic wait_ack(input logic level, input int limit, input string what);
    int cycles = 0;
    while (pwr_trl_ack !== level && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (pwr_trl_ack !== level) begin
      $display("ERROR %s: pwr_trl_ack not %b after %0d cycles", what, level, limit);
      errors++;
    end
    #1;
  endtask

  task automatic wait_port_ready(input int limit, input string what);
    int cycles = 0;
    while (dut.u_trl.u_tile_port.port_ready !== 1'b1 && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (dut.u_trl.u_tile_port.port_ready !== 1'b1) begin
      $display("ERROR %s: port not ready after %0d cycles", what, limit);
      errors++;
    end
    #1;
  endtask

  // DATA CHECK
  // A beat of an older epoch must never be written into the read FIFO, and every fill must
  // carry the epoch, slot and word of the oldest open request.
  int          stale_beats = 0;
  int          fills = 0;
  logic [31:0] expect_addr [$];
  logic [7:0]  expect_slot [$];

  always @(negedge clk_fabric) begin
    if (dut.u_trl.u_tile_port.fill_push && axi_rdata[55:48] != epoch) begin
      if (stale_beats < 4) begin
        $display("ERROR beat of epoch %0d (address %h word %0d) taken as data in epoch %0d at %t",
                 axi_rdata[55:48], axi_rdata[31:0], axi_rdata[34:32], epoch, $realtime);
      end
      stale_beats++;
    end
  end

  // Every address taken at the pins must be one that the remapper side asked for.
  bit requested [logic [31:0]];
  int unrequested = 0;

  always @(negedge clk_fabric) begin
    if (axi_arvalid && axi_arready && !requested.exists(axi_araddr)) begin
      $display("ERROR address %h taken at the pins was never requested at %t", axi_araddr, $realtime);
      unrequested++;
    end
  end

  always @(negedge clk_core) begin
    if (req_valid && dut.u_trl.u_tile_port.req_ready) begin
      expect_addr.push_back({req_addr, 6'd0});
      expect_slot.push_back(req_slot);
      requested[{req_addr, 6'd0}] = 1'b1;
    end
    if (dut.u_trl.u_tile_port.fill_valid && fill_ready) begin
      if (expect_addr.size() == 0) begin
        $display("ERROR fill slot %0d with no request open at %t", dut.u_trl.u_tile_port.fill_slot, $realtime);
        errors++;
      end else begin
        logic [63:0] data;
        data = dut.u_trl.u_tile_port.fill_data;
        if (data[31:0] != expect_addr[0] || data[55:48] != epoch
            || data[34:32] != dut.u_trl.u_tile_port.fill_word
            || dut.u_trl.u_tile_port.fill_slot != expect_slot[0]) begin
          $display("ERROR fill slot %0d word %0d data %h, expected slot %0d address %h epoch %0d at %t",
                   dut.u_trl.u_tile_port.fill_slot, dut.u_trl.u_tile_port.fill_word, data,
                   expect_slot[0], expect_addr[0], epoch, $realtime);
          errors++;
        end
        fills++;
        if (dut.u_trl.u_tile_port.fill_last) begin
          void'(expect_addr.pop_front());
          void'(expect_slot.pop_front());
        end
      end
    end
  end

  task automatic settle(input int expected_fills, input int limit, input string what);
    int cycles = 0;
    while ((fills < expected_fills || owed != 0) && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (fills < expected_fills || owed != 0) begin
      $display("ERROR %s: %0d of %0d fills, %0d beats owed after %0d cycles", what, fills, expected_fills, owed, limit);
      errors++;
    end
    #1;
  endtask

  // ACKNOWLEDGE CHECK
  // pwr_trl_ack rises only once no beat is owed at the pins.
  int      early_acks = 0;
  logic    ack_seen = 1'b0;
  realtime last_beat_time = 0;

  always @(negedge clk_fabric) begin
    if (axi_rvalid && axi_rready) last_beat_time = $realtime;
  end

  always @(negedge clk_core) begin
    if (pwr_trl_ack && !ack_seen && owed != 0) begin
      $display("ERROR pwr_trl_ack rose with %0d beats owed at %t", owed, $realtime);
      early_acks++;
    end
    ack_seen = pwr_trl_ack;
  end

  // Wait for the beats still owed, then for the acknowledge within 30 cycles of the last one.
  task automatic ack_after_beats(input string what);
    int cycles = 0;
    while (owed != 0 && cycles < 20000) begin
      @(posedge clk_core);
      cycles++;
    end
    wait_ack(1'b1, 300, what);
    cycles = int'(($realtime - last_beat_time) / 6.4516);
    if (cycles > 30) begin
      $display("ERROR %s: pwr_trl_ack rose %0d cycles after the last owed beat", what, cycles);
      errors++;
    end else begin
      $display("  pwr_trl_ack %0d cycles after the last owed beat", cycles);
    end
  endtask

  // POWER UP
  task automatic power_up();
    wait_fabric(20);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    wait_fabric(10);
    pwr_trl_good = 1'b1;
    pwr_trl_req  = 1'b1;
    wait_ack(1'b1, 200, "first power up");
    wait_port_ready(200, "first power up");
  endtask
