// Shifts a pattern through every scan chain of the netlist and checks that it leaves each scan output after exactly the chain's length.
`timescale 1ns/1ps

module scan_tb;
  localparam int PORTS = 16;
  localparam int TAIL = 64;      // pattern bits checked after each chain fills
  localparam real PERIOD = 40.0;

  // PORTS OF THE DESIGN
  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic        pwr_trl_req = 1'b1;
  logic        pwr_trl_good = 1'b1;
  logic [31:0] in_tdata = '0;
  logic [1:0]  in_tuser = '0;
  logic        in_tlast = 1'b0;
  logic        in_tvalid = 1'b0;
  logic        axi_arready = 1'b0;
  logic [63:0] axi_rdata = '0;
  logic [1:0]  axi_rresp = '0;
  logic        axi_rlast = 1'b0;
  logic        axi_rvalid = 1'b0;
  wire  [15:0] scan_out;
  wire         tdo;
  wire         in_tready;
  wire  [31:0] out_tdata;
  wire         out_tlast;
  wire         out_tuser;
  wire         out_tvalid;
  wire  [31:0] axi_araddr;
  wire  [7:0]  axi_arlen;
  wire         axi_arvalid;
  wire         axi_rready;
  wire         pwr_trl_ack;

  dinslaken_svc dut (.*);

  // Both clocks shift together, so every chain moves one bit on each edge.
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_fabric = ~clk_fabric;

  // A fixed bit stream for each port, the same on every run
  function automatic logic pattern(int port, int shift);
    logic [31:0] state;
    state = 32'h9E37_79B9 * (shift + 1) ^ 32'h85EB_CA6B * (port + 1);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[7];
  endfunction

  int lengths [PORTS];
  string length_file;
  int longest;
  int errors [PORTS];
  int total_errors;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $fatal(1, "SCAN FAIL no +lengths file");
    end
    foreach (lengths[k]) lengths[k] = 0;
    $readmemh(length_file, lengths);
    longest = 0;
    foreach (lengths[k]) begin
      longest = (lengths[k] > longest) ? lengths[k] : longest;
      errors[k] = 0;
    end
    if (longest == 0) begin
      $fatal(1, "SCAN FAIL no chain lengths in %s", length_file);
    end

    // RESET AND FLUSH
    // Flops without a reset start unknown, so every chain is first filled
    // with zeros. A chain's output then stays 0 until the pattern fills it.
    repeat (4) @(negedge clk_core);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (longest + 2) @(negedge clk_core);

    // SHIFT
    for (int shift = 0; shift < longest + TAIL; shift++) begin
      for (int k = 0; k < PORTS; k++) begin
        logic expected;
        if (lengths[k] == 0 || shift >= lengths[k] + TAIL) continue;
        expected = (shift < lengths[k]) ? 1'b0 : pattern(k, shift - lengths[k]);
        if (scan_out[k] !== expected) begin
          if (errors[k] < 3) begin
            $display("SCAN MISMATCH scan_out[%0d] shift %0d: %b, %b expected", k, shift, scan_out[k], expected);
          end
          errors[k]++;
        end
        scan_in[k] = pattern(k, shift);
      end
      @(negedge clk_core);
    end

    // RESULT
    total_errors = 0;
    foreach (lengths[k]) begin
      if (lengths[k] == 0) continue;
      $display("scan_out[%0d] %0d flops %0d mismatches", k, lengths[k], errors[k]);
      total_errors += errors[k];
    end
    if (total_errors != 0) begin
      $error("SCAN FAIL %0d mismatches", total_errors);
    end else begin
      $display("SCAN PASS %0d shifts", longest + TAIL);
    end
    $finish;
  end
endmodule
