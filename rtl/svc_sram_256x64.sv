// Wrapper of one 256x64 single-port SRAM with registered inputs, registered read data and BIST compare.
module svc_sram_256x64 #(
  parameter bit MASKED = 1'b1        // 0: every write is a whole word
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,

  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int WIDTH = 64;

  // MACRO INPUT REGISTERS
  logic             men_q;
  logic             wen_q;
  logic             ren_q;
  logic [7:0]       addr_q;
  logic [WIDTH-1:0] din_q;
  logic [WIDTH-1:0] bm_q;
  logic             bist_en_q;
  logic             bist_men_q;
  logic             bist_wen_q;
  logic             bist_ren_q;
  logic [7:0]       bist_addr_q;
  logic             bist_din_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q      <= 1'b0;
      wen_q      <= 1'b0;
      ren_q      <= 1'b0;
      bist_en_q  <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      men_q      <= req;
      wen_q      <= req & we;
      ren_q      <= req & ~we;
      bist_en_q  <= bist_en;
      bist_men_q <= bist_req;
      bist_wen_q <= bist_req & bist_we;
      bist_ren_q <= bist_req & ~bist_we;
    end
  end

  // Address and data flops have no reset, because the enables above already keep the macro idle
  always_ff @(posedge clk) begin
    addr_q      <= addr;
    din_q       <= wdata;
    bist_addr_q <= bist_addr;
    bist_din_q  <= bist_pattern;
  end

  // WRITE MASK
  // A memory that only writes whole words gets its mask pins tied high, not
  // a register for each, since those wires crowd the channel at the pins.
  if (MASKED) begin : g_mask
    always_ff @(posedge clk) begin
      bm_q <= wmask;
    end
  end else begin : g_whole
    assign bm_q = {WIDTH{1'b1}};
  end

  // MACRO
  logic [WIDTH-1:0] macro_dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm_q),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({WIDTH{bist_din_q}}),
    .A_BIST_BM   ({WIDTH{1'b1}})
  );

  // READ DATA REGISTER
  // Nothing may sit between A_DOUT and this flop, because the macro's slow-corner clock-to-output leaves about 1 ns
  logic [WIDTH-1:0] dout_q;

  always_ff @(posedge clk) begin
    dout_q <= macro_dout;
  end

  assign rdata = dout_q;

  // BIST COMPARE
  logic [2:0] check_q;
  logic [2:0] expect_q;
  logic       clear_q;
  logic       fail_q;
  logic       mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q  <= 3'b000;
      expect_q <= 3'b000;
      clear_q  <= 1'b0;
    end else begin
      check_q  <= {check_q[1:0], bist_check};
      expect_q <= {expect_q[1:0], bist_expect};
      clear_q  <= bist_clear;
    end
  end

  assign mismatch = check_q[2] & (dout_q != {WIDTH{expect_q[2]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (clear_q) begin
      fail_q <= 1'b0;
    end else if (mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

  // ASSERTIONS
  no_request_during_bist: assert property (@(posedge clk) disable iff (!rst_n) !(req && bist_en))
    else $error("functional request while bist_en is high");

endmodule
