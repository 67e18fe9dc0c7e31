// Runs memory BIST through the TAP on the gate-level netlist and checks the result of every SRAM.
`timescale 1ns/1ps

module mbist_netlist_tb;
  localparam real CORE_NS = 6.4516;
  localparam real FABRIC_NS = 6.6667;
  localparam real TCK_NS = 50.0;
  localparam int  SRAMS = 18;
  localparam int  AON_SRAMS = 4;

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST_START = 4'b0100;
  localparam logic [3:0]  IR_MBIST_RESULT = 4'b0101;
  localparam logic [3:0]  IR_STATUS = 4'b0110;
  localparam logic [31:0] IDCODE = 32'h1D5C_0001;

  // March C- takes 2,560 cycles. The first read comes well inside it, and
  // results are polled from just after it until MARCH_LIMIT.
  localparam int RUNNING_READ = 1800;
  localparam int DONE_READ = 2600;
  localparam int MARCH_LIMIT = 20000;
  localparam int ACK_LIMIT = 2000;
  localparam realtime RUN_LIMIT = 2_000_000.0;

  // Result order of the MBIST_RESULT register, two bits each from bit 1 up
  localparam string NAMES [SRAMS] = '{
    "u_delay.g_bank[0].u_bank.u_macro",
    "u_delay.g_bank[1].u_bank.u_macro",
    "u_delay.g_bank[2].u_bank.u_macro",
    "u_delay.g_bank[3].u_bank.u_macro",
    "u_trl.u_edge.u_line0.u_macro",
    "u_trl.u_edge.u_line1.u_macro",
    "u_trl.u_edge.bank[0].u_polar.u_macro",
    "u_trl.u_edge.bank[1].u_polar.u_macro",
    "u_trl.u_corr.u_tpl0.u_macro",
    "u_trl.u_corr.u_tpl1.u_macro",
    "u_trl.u_remap.u_cache[0].u_bank.u_macro",
    "u_trl.u_remap.u_cache[1].u_bank.u_macro",
    "u_trl.u_remap.u_cache[2].u_bank.u_macro",
    "u_trl.u_remap.u_cache[3].u_bank.u_macro",
    "u_trl.u_remap.u_cache[4].u_bank.u_macro",
    "u_trl.u_remap.u_cache[5].u_bank.u_macro",
    "u_trl.u_remap.u_cache[6].u_bank.u_macro",
    "u_trl.u_remap.u_cache[7].u_bank.u_macro"
  };

  // PORTS OF THE DESIGN
  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic        pwr_trl_req = 1'b0;
  logic        pwr_trl_good = 1'b0;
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

  // CLOCKS
  // The three clocks are asynchronous, so they start at odd offsets.
  initial forever #(CORE_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #1.7;
    forever #(FABRIC_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  initial begin
    #11.3;
    forever #(TCK_NS / 2.0) tck = ~tck;
  end

  longint cycle = 0;

  always @(posedge clk_core) cycle++;

  // FAILURES
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) $display("MBIST FAIL %s (%0t)", message, $time);
    if (failures == 20) $display("MBIST further failures are counted but not printed");
  endfunction

  // TAP HOST
  // TMS and TDI change on the falling edge, TDO is taken on the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset;
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From and back to Run-Test/Idle
  task automatic tap_instruction(input logic [3:0] code);
    logic       unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("instruction register captured %b, the two low bits must be 01", captured));
  endtask

  task automatic tap_data(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic unused;
    data_out = 'x;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Capture-DR of a snapshot must follow Update-IR by 16 tck cycles at least.
  task automatic tap_snapshot(input logic [3:0] code, input int length, output logic [127:0] value, output bit ready);
    tap_instruction(code);
    tap_idle(16);
    tap_data(length, '0, value);
    ready = value[0] === 1'b1;
  endtask

  task automatic read_result(output logic [35:0] result, output bit ready);
    logic [127:0] value;
    tap_snapshot(IR_MBIST_RESULT, 37, value, ready);
    result = value[36:1];
  endtask

  function automatic bit all_done(input logic [35:0] result);
    for (int i = 0; i < SRAMS; i++)
      if (result[2*i +: 2] === 2'b00) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string meaning(input logic [1:0] code);
    case (code)
      2'b01:   return "passed";
      2'b10:   return "failed";
      2'b00:   return "not run";
      default: return "unreadable";
    endcase
  endfunction

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  // One line for every SRAM, also when no result could be read
  task automatic report(input logic [35:0] result, input bit readable);
    logic [1:0] code;
    string      verdict;
    for (int i = 0; i < SRAMS; i++) begin
      code = readable ? result[2*i +: 2] : 2'bxx;
      verdict = meaning(code);
      $display("MBIST SRAM %2d %s %s %b %s", i, padded(NAMES[i], 40),
               padded(i < AON_SRAMS ? "always-on" : "trailer", 9), code, verdict);
      if (code !== 2'b01) fail($sformatf("%s %s", NAMES[i], verdict));
    end
  endtask

  task automatic give_up(input string message);
    fail(message);
    report('x, 1'b0);
    $fatal(1, "MBIST FAIL %0d checks failed", failures);
  endtask

  initial begin
    #(RUN_LIMIT);
    give_up($sformatf("time-out at %0t", $time));
  end

  // SEQUENCE
  logic [127:0] value;
  logic [35:0]  result;
  bit           ready;
  longint       start;
  int           reads;

  initial begin
    // Resets
    repeat (20) @(negedge clk_core);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (8) @(negedge clk_core);

    // Trailer supply up
    pwr_trl_good = 1'b1;
    pwr_trl_req = 1'b1;
    start = cycle;
    while (pwr_trl_ack !== 1'b1) begin
      if (cycle > start + ACK_LIMIT) give_up($sformatf("pwr_trl_ack not high %0d cycles after the request", ACK_LIMIT));
      @(negedge clk_core);
    end
    $display("MBIST pwr_trl_ack high %0d cycles after the request", cycle - start);

    // Identification
    tap_reset();
    tap_data(32, '0, value);
    if (value[31:0] !== IDCODE) fail($sformatf("IDCODE %h, %h expected", value[31:0], IDCODE));
    else $display("MBIST IDCODE %h", value[31:0]);

    tap_snapshot(IR_STATUS, 65, value, ready);
    if (!ready) fail("STATUS snapshot not ready");
    else if (value[53:51] !== 3'd2) fail($sformatf("power_state %0d in STATUS, 2 (on) expected", value[53:51]));

    // Nothing has run yet.
    read_result(result, ready);
    if (!ready) fail("MBIST_RESULT snapshot not ready before the start");
    else if (result !== 36'd0) fail($sformatf("result %h before the start, every SRAM must read not run", result));

    // Start
    tap_instruction(IR_MBIST_START);
    tap_data(1, 128'd1, value);
    start = cycle;
    $display("MBIST started at cycle %0d", start);

    while (cycle < start + RUNNING_READ) @(posedge tck);
    read_result(result, ready);
    if (!ready) fail("MBIST_RESULT snapshot not ready while running");
    else if (result !== 36'd0) fail($sformatf("result %h while running, every SRAM must read not run", result));

    // Results
    while (cycle < start + DONE_READ) @(posedge tck);
    reads = 0;
    do begin
      read_result(result, ready);
      reads++;
    end while (!(ready && all_done(result)) && cycle < start + MARCH_LIMIT);
    $display("MBIST result %h after %0d cycles and %0d reads, snapshot %s", result, cycle - start, reads,
             ready ? "ready" : "not ready");
    if (!ready) fail("MBIST_RESULT snapshot never ready");
    else if (!all_done(result)) fail($sformatf("not every SRAM finished within %0d cycles", MARCH_LIMIT));

    report(result, ready);

    // A second read must give the same result.
    if (ready) begin
      read_result(value[35:0], ready);
      if (!ready) fail("second MBIST_RESULT snapshot not ready");
      else if (value[35:0] !== result) fail($sformatf("second read %h differs from %h", value[35:0], result));
    end

    if (failures != 0) $error("MBIST FAIL %0d checks failed", failures);
    else $display("MBIST PASS %0d SRAMs", SRAMS);
    $finish;
  end

endmodule
