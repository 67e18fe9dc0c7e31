// March C- memory BIST engine that drives the BIST ports of every SRAM wrapper in one domain.
module svc_mbist #(
  parameter int SRAMS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 busy,

  output logic                 bist_en,
  output logic                 bist_req,
  output logic                 bist_we,
  output logic [7:0]           bist_addr,
  output logic                 bist_pattern,
  output logic                 bist_check,
  output logic                 bist_expect,
  output logic                 bist_clear,
  input  logic [SRAMS-1:0]     fail,

  output logic [2*SRAMS-1:0]   result
);

  // Cycles from the last operation leaving this block to a settled bist_fail: the output
  // register, three edges of wrapper read latency, the wrapper compare register and two spare
  // cycles for a register stage the top may place on the fail wires.
  localparam int DRAIN_CYCLES = 7;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // SEQUENCER STATE
  logic       busy_q;
  logic       running_q;
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       second_q;
  logic [2:0] drain_q;

  logic       single_op;
  logic       element_done;
  logic       last_op;

  // Elements 0 (w0) and 5 (r0) have one operation, the others a read then a write
  assign single_op    = (element_q == 3'd0) || (element_q == LAST_ELEMENT);
  assign element_done = (single_op || second_q) && (address_q == 8'hff);
  assign last_op      = element_done && (element_q == LAST_ELEMENT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q    <= 1'b0;
      running_q <= 1'b0;
      element_q <= 3'd0;
      address_q <= 8'd0;
      second_q  <= 1'b0;
      drain_q   <= 3'd0;
    end else if (!busy_q) begin
      if (start) begin
        busy_q    <= 1'b1;
        running_q <= 1'b1;
        element_q <= 3'd0;
        address_q <= 8'd0;
        second_q  <= 1'b0;
        drain_q   <= 3'd0;
      end
    end else if (running_q) begin
      if (single_op || second_q) begin
        second_q  <= 1'b0;
        address_q <= address_q + 8'd1;
      end else begin
        second_q  <= 1'b1;
      end
      if (element_done) begin
        element_q <= element_q + 3'd1;
      end
      if (last_op) begin
        running_q <= 1'b0;
      end
    end else begin
      drain_q <= drain_q + 3'd1;
      if (drain_q == 3'(DRAIN_CYCLES - 1)) begin
        busy_q <= 1'b0;
      end
    end
  end

  // OPERATION DECODE
  logic       op_read;
  logic       op_down;
  logic       op_pattern;
  logic       op_expect;

  assign op_read    = (element_q == LAST_ELEMENT) || ((element_q != 3'd0) && !second_q);
  assign op_down    = (element_q == 3'd3) || (element_q == 3'd4);
  assign op_pattern = (element_q == 3'd1) || (element_q == 3'd3);
  assign op_expect  = (element_q == 3'd2) || (element_q == 3'd4);

  // BIST PORT REGISTERS
  logic       req_q;
  logic       we_q;
  logic [7:0] addr_q;
  logic       pattern_q;
  logic       check_q;
  logic       expect_q;
  logic       clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q     <= 1'b0;
      we_q      <= 1'b0;
      addr_q    <= 8'd0;
      pattern_q <= 1'b0;
      check_q   <= 1'b0;
      expect_q  <= 1'b0;
      clear_q   <= 1'b0;
    end else begin
      req_q     <= running_q;
      we_q      <= running_q & ~op_read;
      addr_q    <= op_down ? ~address_q : address_q;
      pattern_q <= op_pattern;
      check_q   <= running_q & op_read;
      expect_q  <= op_expect;
      clear_q   <= start & ~busy_q;
    end
  end

  assign busy         = busy_q;
  assign bist_en      = busy_q;
  assign bist_req     = req_q;
  assign bist_we      = we_q;
  assign bist_addr    = addr_q;
  assign bist_pattern = pattern_q;
  assign bist_check   = check_q;
  assign bist_expect  = expect_q;
  assign bist_clear   = clear_q;

  // RESULTS
  logic [2*SRAMS-1:0] result_q;
  logic               finish;

  assign finish = busy_q && !running_q && (drain_q == 3'(DRAIN_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_q <= '0;
    end else if (start && !busy_q) begin
      result_q <= '0;
    end else if (finish) begin
      for (int i = 0; i < SRAMS; i++) begin
        result_q[2*i +: 2] <= fail[i] ? 2'b10 : 2'b01;
      end
    end
  end

  assign result = result_q;

endmodule
