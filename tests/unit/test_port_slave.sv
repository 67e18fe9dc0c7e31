// AXI read slave for the top-level tile port tests, tagging every beat with the epoch of its address.
module test_port_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,            // drives axi_arready
  input  logic        deliver,           // lets beats out
  input  logic [7:0]  epoch,
  input  logic [31:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output int          bursts,
  output int          beats,
  output int          owed,
  output int          errors
);

  logic [31:0] queue_addr [$];
  logic [7:0]  queue_epoch [$];
  int          beat_index;

  assign axi_arready = accept;
  assign axi_rresp   = 2'b00;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_addr.delete();
      queue_epoch.delete();
      beat_index = 0;
      bursts     = 0;
      beats      = 0;
      errors     = 0;
      axi_rvalid <= 1'b0;
      axi_rlast  <= 1'b0;
      axi_rdata  <= '0;
      owed       = 0;
    end else begin
      // ADDRESS
      if (axi_arvalid && axi_arready) begin
        if (axi_arlen != 8'd7) begin
          $display("ERROR slave: burst length %0d", axi_arlen + 1);
          errors++;
        end
        queue_addr.push_back(axi_araddr);
        queue_epoch.push_back(epoch);
        bursts++;
        if (queue_addr.size() > 8) begin
          $display("ERROR slave: %0d bursts outstanding", queue_addr.size());
          errors++;
        end
      end

      // DATA
      if (axi_rvalid && axi_rready) begin
        beats++;
        beat_index++;
        if (beat_index == 8) begin
          beat_index = 0;
          void'(queue_addr.pop_front());
          void'(queue_epoch.pop_front());
        end
      end
      if (queue_addr.size() != 0 && (deliver || (axi_rvalid && !axi_rready))) begin
        axi_rvalid <= 1'b1;
        axi_rlast  <= (beat_index == 7);
        axi_rdata  <= {8'hA5, queue_epoch[0], 13'd0, 3'(beat_index), queue_addr[0]};
      end else begin
        axi_rvalid <= 1'b0;
        axi_rlast  <= 1'b0;
      end
      owed = 8 * queue_addr.size() - beat_index;
    end
  end

endmodule
