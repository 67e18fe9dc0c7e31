// One correlator column that scores one candidate angle over the template bins of a pass.
module svc_corr_column (
  input  logic        clk,
  input  logic [63:0] edge_in,
  output logic [63:0] edge_out,
  input  logic [63:0] template_word,
  input  logic        clear,          // first template bin of a pass
  input  logic        capture,        // accumulator complete
  input  logic [13:0] score_in,
  output logic [13:0] score_out
);

  // EDGE WORD CHAIN
  logic [63:0] edge_q;

  always_ff @(posedge clk) begin
    edge_q <= edge_in;
  end

  assign edge_out = edge_q;

  // MATCHING BITS, TWO COUNTS OF THIRTY-TWO
  logic [63:0]            match;
  logic [1:0][15:0][1:0]  pair_count;
  logic [1:0][7:0][2:0]   quad_count;
  logic [1:0][3:0][3:0]   octet_count;
  logic [1:0][1:0][4:0]   sixteen_count;
  logic [1:0][5:0]        half_count;
  logic [1:0][5:0]        half_q;

  assign match = edge_q & template_word;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 16; i++) begin
        pair_count[h][i] = {1'b0, match[32*h + 2*i]} + {1'b0, match[32*h + 2*i + 1]};
      end
      for (int i = 0; i < 8; i++) begin
        quad_count[h][i] = {1'b0, pair_count[h][2*i]} + {1'b0, pair_count[h][2*i + 1]};
      end
      for (int i = 0; i < 4; i++) begin
        octet_count[h][i] = {1'b0, quad_count[h][2*i]} + {1'b0, quad_count[h][2*i + 1]};
      end
      for (int i = 0; i < 2; i++) begin
        sixteen_count[h][i] = {1'b0, octet_count[h][2*i]} + {1'b0, octet_count[h][2*i + 1]};
      end
      half_count[h] = {1'b0, sixteen_count[h][0]} + {1'b0, sixteen_count[h][1]};
    end
  end

  always_ff @(posedge clk) begin
    half_q <= half_count;
  end

  // ACCUMULATOR
  logic [13:0] sum_q;

  always_ff @(posedge clk) begin
    sum_q <= (clear ? 14'd0 : sum_q) + {8'd0, half_q[0]} + {8'd0, half_q[1]};
  end

  // SCORE CHAIN
  logic [13:0] score_q;

  always_ff @(posedge clk) begin
    score_q <= capture ? sum_q : score_in;
  end

  assign score_out = score_q;

endmodule
