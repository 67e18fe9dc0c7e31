// Unit test of the TAP: IDCODE, BYPASS, MBIST start, snapshot readout, and both across a core reset.
module tb_svc_tap;

  logic tck = 1'b0;
  logic clk = 1'b0;
  logic trst_n = 1'b0;
  logic rst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  // TCK stops at 0 while tck_run is low.
  logic tck_run = 1'b1;

  always #25 tck = tck_run & ~tck;
  always #3.2258 clk = ~clk;

  // DUT AND ONE MBIST ENGINE
  logic        tdo;
  logic        mbist_start;
  logic [35:0] mbist_result;
  logic [63:0] status;
  logic [33:0] result_upper;

  logic        bist_en;
  logic        bist_req;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_pattern;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic        bist_fail;
  logic        busy;
  logic [1:0]  engine_result;
  logic [31:0] rdata;

  assign mbist_result = {result_upper, engine_result};

  svc_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_start  (mbist_start),
    .mbist_result (mbist_result),
    .status       (status)
  );

  svc_mbist #(
    .SRAMS (1)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (mbist_start),
    .busy         (busy),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (bist_fail),
    .result       (engine_result)
  );

  svc_sram_256x32 u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (1'b0),
    .we           (1'b0),
    .addr         (8'd0),
    .wdata        ('0),
    .wmask        ('0),
    .rdata        (rdata),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // START PULSE MONITOR
  int start_pulses = 0;
  int start_width = 0;

  always @(posedge clk) begin
    if (mbist_start) begin
      start_pulses++;
      start_width++;
    end else if (start_width > 1) begin
      $display("ERROR mbist_start was high for %0d cycles", start_width);
      errors++;
      start_width = 0;
    end else begin
      start_width = 0;
    end
  end

  // TAP HOST
  // TMS and TDI change on the falling edge of TCK, and TDO is sampled on the rising edge.
  int errors = 0;

  task automatic clock_tms(input logic value);
    @(negedge tck);
    tms = value;
    @(posedge tck);
  endtask

  task automatic reset_to_idle();
    repeat (5) clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    clock_tms(1'b1);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    for (int i = 0; i < 4; i++) begin
      @(negedge tck);
      tms = (i == 3);
      tdi = code[i];
      @(posedge tck);
      captured[i] = tdo;
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  // Scan a data register from Run-Test/Idle
  task automatic shift_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    data_out = '0;
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      tms = (i == length - 1);
      tdi = data_in[i];
      @(posedge tck);
      data_out[i] = tdo;
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured !== 4'b0001) begin
      $display("ERROR IR capture %b, wanted 0001", captured);
      errors++;
    end
  endtask

  task automatic check(input logic [127:0] got, input logic [127:0] want, input string name);
    if (got !== want) begin
      $display("ERROR %s: got %h, wanted %h", name, got, want);
      errors++;
    end else begin
      $display("%s: %h", name, got);
    end
  endtask

  // Select a snapshot register and capture it at once, before the acknowledge can return
  task automatic early_capture(input logic [3:0] code, input int length, output logic [127:0] data_out);
    logic [3:0] captured;
    clock_tms(1'b1);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    for (int i = 0; i < 4; i++) begin
      @(negedge tck);
      tms = (i == 3);
      tdi = code[i];
      @(posedge tck);
      captured[i] = tdo;
    end
    clock_tms(1'b1);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      tms = (i == length - 1);
      tdi = 1'b0;
      @(posedge tck);
      data_out[i] = tdo;
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  initial begin
    logic [127:0] out;
    int pulses_before;

    result_upper = 34'h2_dead_beef;
    status = 64'h0123_4567_89ab_cdef;

    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    rst_n = 1'b1;
    repeat (3) @(posedge tck);

    // IDCODE after reset and after an explicit load
    reset_to_idle();
    shift_dr(32, '0, out);
    check(out, 128'h1D5C_0001, "IDCODE after reset");
    load_ir(4'b0001);
    shift_dr(32, '0, out);
    check(out, 128'h1D5C_0001, "IDCODE loaded");

    // BYPASS, and an unused code that falls back to it
    load_ir(4'b1111);
    shift_dr(9, 128'h1AB, out);
    check(out, 128'h156, "BYPASS");
    load_ir(4'b0011);
    shift_dr(9, 128'h0F5, out);
    check(out, 128'h1EA, "unused code as BYPASS");

    // Results before any MBIST run: not run
    load_ir(4'b0101);
    repeat (16) @(posedge tck);
    shift_dr(37, '0, out);
    check(out, {91'd0, result_upper, 2'b00, 1'b1}, "MBIST_RESULT before start");

    // A zero shifted into MBIST_START starts nothing
    load_ir(4'b0100);
    shift_dr(1, 128'h0, out);
    repeat (10) @(posedge tck);
    check(128'(start_pulses), 128'd0, "start pulses after writing 0");

    // Start MBIST and wait for the engine
    shift_dr(1, 128'h1, out);
    repeat (4) @(posedge tck);
    check(128'(start_pulses), 128'd1, "start pulses after writing 1");
    check(128'(busy), 128'd1, "MBIST busy");
    while (busy) begin
      @(posedge tck);
    end

    // Results after the run
    load_ir(4'b0101);
    repeat (16) @(posedge tck);
    shift_dr(37, '0, out);
    check(out, {91'd0, result_upper, 2'b01, 1'b1}, "MBIST_RESULT after pass");

    // Status snapshot, then a change of the live value that the snapshot must not follow
    load_ir(4'b0110);
    repeat (16) @(posedge tck);
    shift_dr(65, '0, out);
    check(out, {63'd0, status, 1'b1}, "STATUS");
    status = 64'hfeed_0000_1111_2222;
    shift_dr(65, '0, out);
    check(out, {63'd0, 64'h0123_4567_89ab_cdef, 1'b1}, "STATUS held");

    // Capture right after Update-IR reads ready low
    early_capture(4'b0110, 65, out);
    check(128'(out[0]), 128'd0, "ready bit of an early capture");
    repeat (16) @(posedge tck);
    shift_dr(65, '0, out);
    check(out, {63'd0, 64'hfeed_0000_1111_2222, 1'b1}, "STATUS after wait");

    // A second start is accepted once the first handshake has ended
    pulses_before = start_pulses;
    load_ir(4'b0100);
    shift_dr(1, 128'h1, out);
    repeat (4) @(posedge tck);
    check(128'(start_pulses - pulses_before), 128'd1, "second start pulse");

    // STATUS reads while clk_core is in reset are never ready, whatever the count of requests
    load_ir(4'b0110);
    repeat (16) @(posedge tck);
    shift_dr(65, '0, out);
    check(out, {63'd0, 64'hfeed_0000_1111_2222, 1'b1}, "STATUS before core reset");
    @(negedge clk);
    rst_n = 1'b0;
    status = 64'h5555_aaaa_0f0f_f0f0;
    for (int i = 0; i < 2; i++) begin
      load_ir(4'b0110);
      repeat (16) @(posedge tck);
      shift_dr(65, '0, out);
      check(128'(out[0]), 128'd0, $sformatf("ready bit of read %0d in core reset", i));
    end

    // After the release a snapshot is ready only if it was taken after the last request
    status = 64'h0bad_cafe_3c3c_c3c3;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(posedge tck);
    shift_dr(65, '0, out);
    if (out[0] === 1'b1) begin
      check(out, {63'd0, status, 1'b1}, "ready snapshot of a request made in core reset");
    end else begin
      check(128'(out[0]), 128'd0, "ready bit of a request made in core reset");
    end
    load_ir(4'b0110);
    repeat (16) @(posedge tck);
    shift_dr(65, '0, out);
    check(out, {63'd0, status, 1'b1}, "STATUS after core reset");

    // A core reset shorter than a tck period, just after Update-IR
    status = 64'h1111_2222_3333_4444;
    load_ir(4'b0110);
    repeat (16) @(posedge tck);
    shift_dr(65, '0, out);
    check(out, {63'd0, status, 1'b1}, "STATUS before a short core reset");
    status = 64'h7777_8888_9999_aaaa;
    load_ir(4'b0110);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    status = 64'hdddd_eeee_ffff_0000;
    repeat (16) @(posedge tck);
    shift_dr(65, '0, out);
    if (out[0] === 1'b1) begin
      check(out, {63'd0, status, 1'b1}, "ready snapshot after a short core reset");
    end else begin
      check(128'(out[0]), 128'd0, "ready bit after a short core reset");
    end
    load_ir(4'b0110);
    repeat (16) @(posedge tck);
    shift_dr(65, '0, out);
    check(out, {63'd0, status, 1'b1}, "STATUS after a short core reset");

    // TCK stopped in Run-Test/Idle right after a start, then a core reset once MBIST has passed
    pulses_before = start_pulses;
    load_ir(4'b0100);
    shift_dr(1, 128'h1, out);
    tck_run = 1'b0;
    repeat (10) @(posedge clk);
    check(128'(start_pulses - pulses_before), 128'd1, "start pulses with TCK stopped");
    while (busy) begin
      @(posedge clk);
    end
    repeat (2760) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (3000) @(posedge clk);
    check(128'(start_pulses - pulses_before), 128'd1, "start pulses after a core reset with TCK stopped");
    check(128'(busy), 128'd0, "MBIST busy after a core reset with TCK stopped");

    // Once TCK runs again the next start is taken
    tck_run = 1'b1;
    repeat (8) @(posedge tck);
    pulses_before = start_pulses;
    shift_dr(1, 128'h1, out);
    repeat (4) @(posedge tck);
    check(128'(start_pulses - pulses_before), 128'd1, "start after TCK runs again");

    if (errors == 0) begin
      $display("PASS tb_svc_tap");
    end else begin
      $fatal(1, "FAIL tb_svc_tap: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL tb_svc_tap: timeout");
  end

endmodule
