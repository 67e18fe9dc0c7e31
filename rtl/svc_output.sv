// Registered output stream master without TREADY.
module svc_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        blend_valid,
  input  logic [31:0] blend_data,
  input  logic        blend_sof,
  input  logic        blend_last,

  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  output logic        out_tuser
);

  // Data and flags read 0 between beats, so that the port never shows an unknown value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tdata  <= 32'd0;
      out_tvalid <= 1'b0;
      out_tlast  <= 1'b0;
      out_tuser  <= 1'b0;
    end else begin
      out_tdata  <= blend_valid ? blend_data : 32'd0;
      out_tvalid <= blend_valid;
      out_tlast  <= blend_valid & blend_last;
      out_tuser  <= blend_valid & blend_sof;
    end
  end

endmodule
