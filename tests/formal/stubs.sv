// The remapper's clock gate always open, and the cache banks as words that read anything.
module svc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);
  assign gclk = clk;
endmodule

module svc_sram_256x64 #(
  parameter bit MASKED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,
  input  logic             bist_en,
  input  logic             bist_req,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_pattern,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             bist_fail
);
  (* anyseq *) logic [63:0] any_data;
  (* anyseq *) logic             any_fail;
  assign rdata     = any_data;
  assign bist_fail = any_fail;
endmodule
