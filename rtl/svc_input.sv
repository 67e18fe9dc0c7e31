// Input stream slave that splits pixel and configuration beats and counts pixel positions.
module svc_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] in_tdata,
  input  logic        in_tvalid,
  output logic        in_tready,
  input  logic        in_tlast,
  input  logic [1:0]  in_tuser,

  output logic        cfg_valid,
  output logic [7:0]  cfg_addr,
  output logic [23:0] cfg_data,
  output logic        cfg_last,
  output logic        frame_start,

  input  logic [9:0]  input_frame_width,
  output logic        row_too_long,

  output logic        edge_valid,
  output logic [31:0] edge_data,
  output logic [9:0]  edge_col,
  output logic [11:0] edge_row,
  output logic        edge_sof,
  output logic        edge_last
);

  // READY
  // A flop of its own drives the port, so the scan bypass of the reset synchronizer stays off the output path.
  logic ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign in_tready = ready_q;

  // INPUT REGISTER
  // Data flops here and below carry no reset, because a valid flag beside them qualifies them
  logic        beat_valid_q;
  logic [31:0] beat_data_q;
  logic        beat_last_q;
  logic [1:0]  beat_user_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= in_tvalid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_data_q <= in_tdata;
    beat_last_q <= in_tlast;
    beat_user_q <= in_tuser;
  end

  // BEAT KINDS
  logic pixel;

  assign pixel       = beat_valid_q & ~beat_user_q[1];
  assign cfg_valid   = beat_valid_q & beat_user_q[1];
  assign cfg_addr    = beat_data_q[31:24];
  assign cfg_data    = beat_data_q[23:0];
  assign cfg_last    = beat_last_q;
  assign frame_start = pixel & beat_user_q[0];

  // PIXEL POSITION
  // The column wraps at 1,024 and a flag remembers the wrap for the row length check
  logic [9:0]  col_q;
  logic        col_wrap_q;
  logic [11:0] row_q;
  logic [9:0]  col;
  logic        col_wrap;
  logic [11:0] row;

  assign col      = frame_start ? 10'd0 : col_q;
  assign col_wrap = frame_start ? 1'b0 : col_wrap_q;
  assign row      = frame_start ? 12'd0 : row_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_q      <= 10'd0;
      col_wrap_q <= 1'b0;
      row_q      <= 12'd0;
    end else if (pixel) begin
      if (beat_last_q) begin
        col_q      <= 10'd0;
        col_wrap_q <= 1'b0;
        row_q      <= row + 12'd1;
      end else begin
        col_q      <= col + 10'd1;
        col_wrap_q <= col_wrap | (&col);
        row_q      <= row;
      end
    end
  end

  // EDGE BEAT REGISTER
  logic edge_wrap_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_sof   <= 1'b0;
      edge_last  <= 1'b0;
    end else begin
      edge_valid <= pixel;
      edge_sof   <= frame_start;
      edge_last  <= pixel & beat_last_q;
    end
  end

  always_ff @(posedge clk) begin
    edge_data   <= beat_data_q;
    edge_col    <= col;
    edge_row    <= row;
    edge_wrap_q <= col_wrap;
  end

  // ROW LENGTH CHECK
  // The active width changes in the cycle in which the start-of-frame beat sits here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_too_long <= 1'b0;
    end else begin
      row_too_long <= edge_valid & (edge_wrap_q | (edge_col >= input_frame_width));
    end
  end

endmodule
