// Directed test of the March C- engine at the top's two sizes, with failing SRAMs at every position.
module test_cover_mbist;

  localparam int AON_SRAMS = 4;
  localparam int TRL_SRAMS = 14;
  localparam int OPERATIONS = 256 * 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  always #5 clk = ~clk;

  // ENGINES
  logic                   aon_busy, aon_en, aon_req, aon_we, aon_pattern, aon_check, aon_expect, aon_clear;
  logic [7:0]             aon_addr;
  logic [AON_SRAMS-1:0]   aon_fail = '0;
  logic [2*AON_SRAMS-1:0] aon_result;

  logic                   trl_busy, trl_en, trl_req, trl_we, trl_pattern, trl_check, trl_expect, trl_clear;
  logic [7:0]             trl_addr;
  logic [TRL_SRAMS-1:0]   trl_fail = '0;
  logic [2*TRL_SRAMS-1:0] trl_result;

  svc_mbist #(
    .SRAMS (AON_SRAMS)
  ) u_aon (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .busy         (aon_busy),
    .bist_en      (aon_en),
    .bist_req     (aon_req),
    .bist_we      (aon_we),
    .bist_addr    (aon_addr),
    .bist_pattern (aon_pattern),
    .bist_check   (aon_check),
    .bist_expect  (aon_expect),
    .bist_clear   (aon_clear),
    .fail         (aon_fail),
    .result       (aon_result)
  );

  svc_mbist #(
    .SRAMS (TRL_SRAMS)
  ) u_trl (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .busy         (trl_busy),
    .bist_en      (trl_en),
    .bist_req     (trl_req),
    .bist_we      (trl_we),
    .bist_addr    (trl_addr),
    .bist_pattern (trl_pattern),
    .bist_check   (trl_check),
    .bist_expect  (trl_expect),
    .bist_clear   (trl_clear),
    .fail         (trl_fail),
    .result       (trl_result)
  );

  // EXPECTED OPERATIONS
  // Each entry holds we, addr, pattern, check and expect of one request.
  logic [11:0] expected [OPERATIONS];

  initial begin
    int n;
    n = 0;
    for (int element = 0; element < 6; element++) begin
      for (int a = 0; a < 256; a++) begin
        logic [7:0] addr;
        logic       pattern;
        logic       expect_one;
        addr       = (element == 3 || element == 4) ? ~8'(a) : 8'(a);
        pattern    = (element == 1 || element == 3);
        expect_one = (element == 2 || element == 4);
        if (element == 0) begin
          expected[n++] = {1'b1, addr, pattern, 1'b0, expect_one};
        end else if (element == 5) begin
          expected[n++] = {1'b0, addr, pattern, 1'b1, expect_one};
        end else begin
          expected[n++] = {1'b0, addr, pattern, 1'b1, expect_one};
          expected[n++] = {1'b1, addr, pattern, 1'b0, expect_one};
        end
      end
    end
  end

  // MONITOR
  int errors = 0;
  int aon_ops = 0;
  int trl_ops = 0;
  int aon_clears = 0;
  int trl_clears = 0;

  always @(posedge clk) begin
    if (aon_req) begin
      if (aon_ops >= OPERATIONS) begin
        $display("ERROR aon: request %0d past the end of the march", aon_ops);
        errors++;
      end else if ({aon_we, aon_addr, aon_pattern, aon_check, aon_expect} !== expected[aon_ops]) begin
        $display("ERROR aon: request %0d is %b, wanted %b", aon_ops,
                 {aon_we, aon_addr, aon_pattern, aon_check, aon_expect}, expected[aon_ops]);
        errors++;
      end
      aon_ops++;
    end
    if (trl_req) begin
      if (trl_ops < OPERATIONS &&
          {trl_we, trl_addr, trl_pattern, trl_check, trl_expect} !== expected[trl_ops]) begin
        $display("ERROR trl: request %0d differs", trl_ops);
        errors++;
      end
      trl_ops++;
    end
    if (aon_clear) aon_clears++;
    if (trl_clear) trl_clears++;
    if (aon_en !== aon_busy || trl_en !== trl_busy) begin
      $display("ERROR bist_en differs from busy");
      errors++;
    end
    if (rst_n && aon_busy && aon_result !== '0) begin
      $display("ERROR aon result %b while running", aon_result);
      errors++;
    end
  end

  // STEPS
  function automatic logic [2*AON_SRAMS-1:0] aon_want(logic [AON_SRAMS-1:0] fail);
    for (int i = 0; i < AON_SRAMS; i++) aon_want[2*i +: 2] = fail[i] ? 2'b10 : 2'b01;
  endfunction

  function automatic logic [2*TRL_SRAMS-1:0] trl_want(logic [TRL_SRAMS-1:0] fail);
    for (int i = 0; i < TRL_SRAMS; i++) trl_want[2*i +: 2] = fail[i] ? 2'b10 : 2'b01;
  endfunction

  // One march with the given fail flags, and a second start while it runs
  task automatic march(string name, logic [AON_SRAMS-1:0] aon_flags, logic [TRL_SRAMS-1:0] trl_flags);
    int cycles;
    aon_ops = 0;
    trl_ops = 0;
    aon_clears = 0;
    trl_clears = 0;
    aon_fail = '0;
    trl_fail = '0;

    @(negedge clk) start = 1'b1;
    @(negedge clk) start = 1'b0;
    if (!aon_busy || !trl_busy) begin
      $display("ERROR %s: not busy after start", name);
      errors++;
    end
    repeat (1000) @(negedge clk);
    start = 1'b1;
    @(negedge clk) start = 1'b0;

    // The wrappers' fail flags settle while the engine drains.
    aon_fail = aon_flags;
    trl_fail = trl_flags;
    cycles = 1002;
    while (aon_busy && cycles < 4000) begin
      @(negedge clk);
      cycles++;
    end

    if (aon_ops != OPERATIONS || trl_ops != OPERATIONS) begin
      $display("ERROR %s: %0d and %0d requests, wanted %0d", name, aon_ops, trl_ops, OPERATIONS);
      errors++;
    end
    if (aon_clears != 1 || trl_clears != 1) begin
      $display("ERROR %s: %0d and %0d clears, wanted 1", name, aon_clears, trl_clears);
      errors++;
    end
    if (cycles != OPERATIONS + 8 || trl_busy) begin
      $display("ERROR %s: busy for %0d cycles, wanted %0d", name, cycles, OPERATIONS + 8);
      errors++;
    end
    if (aon_result !== aon_want(aon_flags) || trl_result !== trl_want(trl_flags)) begin
      $display("ERROR %s: results %b %b, wanted %b %b", name, aon_result, trl_result,
               aon_want(aon_flags), trl_want(trl_flags));
      errors++;
    end
    $display("%s: results %b %b after %0d busy cycles", name, aon_result, trl_result, cycles);

    // The result holds until the next start.
    aon_fail = ~aon_fail;
    trl_fail = ~trl_fail;
    repeat (20) @(negedge clk);
    if (aon_result !== aon_want(aon_flags) || trl_result !== trl_want(trl_flags)) begin
      $display("ERROR %s: result changed after the march", name);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    if (aon_busy !== 1'b0 || aon_en !== 1'b0 || aon_result !== '0 || trl_result !== '0) begin
      $display("ERROR reset state: busy %b en %b results %b %b", aon_busy, aon_en, aon_result, trl_result);
      errors++;
    end
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    march("all pass", '0, '0);
    march("alternate", 4'b0101, 14'b10_1010_1010_1010);
    march("inverse", 4'b1010, 14'b01_0101_0101_0101);
    march("all fail", '1, '1);

    // A reset in the middle of a march stops it and clears the result.
    aon_ops = 0;
    trl_ops = 0;
    @(negedge clk) start = 1'b1;
    @(negedge clk) start = 1'b0;
    repeat (500) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (aon_busy || aon_req || aon_result !== '0 || trl_result !== '0) begin
      $display("ERROR reset during a march: busy %b req %b", aon_busy, aon_req);
      errors++;
    end
    rst_n = 1'b1;
    march("after reset", 4'b0001, 14'b10_0000_0000_0000);

    if (errors != 0) $fatal(1, "FAIL test_cover_mbist: %0d errors", errors);
    $display("PASS test_cover_mbist");
    $finish;
  end

endmodule
