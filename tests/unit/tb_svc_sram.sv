// Unit test of the 256x64 wrapper's read latency, write-to-read order and bit mask.
module tb_svc_sram;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic        req = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '0;
  logic [63:0] rdata;
  logic        bist_fail;

  svc_sram_256x64 u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (req),
    .we           (we),
    .addr         (addr),
    .wdata        (wdata),
    .wmask        (wmask),
    .rdata        (rdata),
    .bist_en      (1'b0),
    .bist_req     (1'b0),
    .bist_we      (1'b0),
    .bist_addr    (8'd0),
    .bist_pattern (1'b0),
    .bist_check   (1'b0),
    .bist_expect  (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (bist_fail)
  );

  int errors = 0;

  // Requests are driven at the falling edge, so the rising edge after it samples them.
  task automatic request(input logic write, input logic [7:0] address, input logic [63:0] data,
                         input logic [63:0] mask);
    req = 1'b1;
    we = write;
    addr = address;
    wdata = data;
    wmask = mask;
    @(negedge clk);
    req = 1'b0;
    we = 1'b0;
  endtask

  task automatic check(input logic [63:0] got, input logic [63:0] want, input string name);
    if (got !== want) begin
      $display("ERROR %s: got %h, wanted %h", name, got, want);
      errors++;
    end else begin
      $display("%s: %h", name, got);
    end
  endtask

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Write in cycle t, read of the same address in cycle t+1
    request(1'b1, 8'd10, 64'h1111_2222_3333_4444, '1);
    request(1'b0, 8'd10, '0, '0);
    repeat (2) @(negedge clk);
    check(rdata, 64'h1111_2222_3333_4444, "read issued right after the write");

    // Read latency: data of a read in cycle t is on rdata in cycle t+3, not earlier
    request(1'b1, 8'd11, 64'haaaa_bbbb_cccc_dddd, '1);
    @(negedge clk);
    request(1'b0, 8'd11, '0, '0);
    check(rdata, 64'h1111_2222_3333_4444, "rdata one cycle after the read");
    @(negedge clk);
    check(rdata, 64'h1111_2222_3333_4444, "rdata two cycles after the read");
    @(negedge clk);
    check(rdata, 64'haaaa_bbbb_cccc_dddd, "rdata three cycles after the read");

    // Bit mask: only the masked bits change
    request(1'b1, 8'd11, 64'h0000_0000_ffff_ffff, 64'h0000_ffff_ffff_0000);
    request(1'b0, 8'd11, '0, '0);
    repeat (2) @(negedge clk);
    check(rdata, 64'haaaa_0000_ffff_dddd, "masked write");

    // Back-to-back reads of two addresses
    request(1'b0, 8'd10, '0, '0);
    request(1'b0, 8'd11, '0, '0);
    @(negedge clk);
    check(rdata, 64'h1111_2222_3333_4444, "first of two reads");
    @(negedge clk);
    check(rdata, 64'haaaa_0000_ffff_dddd, "second of two reads");

    if (errors == 0) begin
      $display("PASS tb_svc_sram");
    end else begin
      $fatal(1, "FAIL tb_svc_sram: %0d errors", errors);
    end
    $finish;
  end

endmodule
