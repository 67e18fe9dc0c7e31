// Unit test of the March C- engine on one 256x64 and one 256x32 wrapper with injected stuck bits.
module tb_svc_mbist;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic       busy;
  logic       bist_en;
  logic       bist_req;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_pattern;
  logic       bist_check;
  logic       bist_expect;
  logic       bist_clear;
  logic [1:0] fail;
  logic [3:0] result;

  svc_mbist #(
    .SRAMS (2)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .busy         (busy),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (fail),
    .result       (result)
  );

  logic [63:0] rdata64;
  logic [31:0] rdata32;

  svc_sram_256x64 u_sram64 (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (1'b0),
    .we           (1'b0),
    .addr         (8'd0),
    .wdata        ('0),
    .wmask        ('0),
    .rdata        (rdata64),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (fail[0])
  );

  svc_sram_256x32 u_sram32 (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (1'b0),
    .we           (1'b0),
    .addr         (8'd0),
    .wdata        ('0),
    .wmask        ('0),
    .rdata        (rdata32),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (fail[1])
  );

  // FAULT INJECTION
  // The stuck cell is rewritten after every clock edge, so each read of it sees the stuck value.
  logic stuck64_at_1 = 1'b0;
  logic stuck32_at_0 = 1'b0;
  logic late_flip64 = 1'b0;

  always @(negedge clk) begin
    if (stuck64_at_1) begin
      u_sram64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[17][5] = 1'b1;
    end
    if (stuck32_at_0) begin
      u_sram32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200][30] = 1'b0;
    end
  end

  // Flip a cell during the last element, so only the very last read of the run sees it
  // and the result depends on the drain covering the whole read latency.
  always @(negedge clk) begin
    if (late_flip64 && operations == 2400) begin
      u_sram64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[255][0] = 1'b1;
    end
  end

  // OPERATION CHECKER
  // Expected March C- sequence: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  int errors = 0;
  int operations = 0;
  int reads = 0;

  function automatic void expected_op(input int index, output logic we, output logic [7:0] addr,
                                      output logic value);
    int element;
    int offset;
    int step;
    int second;
    if (index < 256) begin
      element = 0;
      offset = index;
    end else if (index < 2304) begin
      element = 1 + (index - 256) / 512;
      offset = (index - 256) % 512;
    end else begin
      element = 5;
      offset = index - 2304;
    end
    if (element == 0 || element == 5) begin
      step = offset;
      second = (element == 0) ? 1 : 0;
    end else begin
      step = offset / 2;
      second = offset % 2;
    end
    addr = (element == 3 || element == 4) ? 8'(255 - step) : 8'(step);
    we = (second == 1);
    case (element)
      0: value = 1'b0;
      1: value = (second == 1) ? 1'b1 : 1'b0;
      2: value = (second == 1) ? 1'b0 : 1'b1;
      3: value = (second == 1) ? 1'b1 : 1'b0;
      4: value = (second == 1) ? 1'b0 : 1'b1;
      default: value = 1'b0;
    endcase
  endfunction

  always @(negedge clk) begin
    logic       exp_we;
    logic [7:0] exp_addr;
    logic       exp_value;
    if (rst_n && bist_en !== busy) begin
      $display("ERROR bist_en %b differs from busy %b", bist_en, busy);
      errors++;
    end
    if (rst_n && bist_req && !bist_en) begin
      $display("ERROR bist_req without bist_en");
      errors++;
    end
    if (rst_n && busy && result !== 4'b0000) begin
      $display("ERROR result %b while running", result);
      errors++;
    end
    if (rst_n && bist_req) begin
      expected_op(operations, exp_we, exp_addr, exp_value);
      if (bist_we !== exp_we || bist_addr !== exp_addr || bist_check !== !exp_we
          || (exp_we && bist_pattern !== exp_value) || (!exp_we && bist_expect !== exp_value)) begin
        if (errors < 10) begin
          $display("ERROR op %0d: we %b addr %0d pattern %b check %b expect %b, wanted we %b addr %0d value %b",
                   operations, bist_we, bist_addr, bist_pattern, bist_check, bist_expect,
                   exp_we, exp_addr, exp_value);
        end
        errors++;
      end
      operations++;
      if (!bist_we) begin
        reads++;
      end
    end
  end

  // RUN ONE TEST
  task automatic run_bist(input logic [3:0] want, input string name);
    int cycles;
    operations = 0;
    reads = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (!busy) begin
      $display("ERROR %s: busy did not rise", name);
      errors++;
    end
    cycles = 1;
    repeat (100) @(negedge clk);
    cycles += 100;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles++;
    while (busy && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    if (operations != 2560 || reads != 1280) begin
      $display("ERROR %s: %0d operations and %0d reads, wanted 2560 and 1280", name, operations, reads);
      errors++;
    end
    if (result !== want) begin
      $display("ERROR %s: result %b, wanted %b", name, result, want);
      errors++;
    end
    $display("%s: result %b after %0d busy cycles", name, result, cycles);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    if (result !== 4'b0000 || busy !== 1'b0 || bist_en !== 1'b0) begin
      $display("ERROR reset state: result %b busy %b bist_en %b", result, busy, bist_en);
      errors++;
    end
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    run_bist(4'b0101, "clean");

    stuck64_at_1 = 1'b1;
    run_bist(4'b0110, "256x64 address 17 bit 5 stuck at 1");
    stuck64_at_1 = 1'b0;

    stuck32_at_0 = 1'b1;
    run_bist(4'b1001, "256x32 address 200 bit 30 stuck at 0");
    stuck32_at_0 = 1'b0;

    late_flip64 = 1'b1;
    run_bist(4'b0110, "256x64 address 255 bit 0 flipped before the last read");
    late_flip64 = 1'b0;

    run_bist(4'b0101, "clean again");

    if (errors == 0) begin
      $display("PASS tb_svc_mbist");
    end else begin
      $fatal(1, "FAIL tb_svc_mbist: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL tb_svc_mbist: timeout");
  end

endmodule
