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

  // MATCHING BITS, FOUR COUNTS OF SIXTEEN
  logic [63:0]          match;
  logic [3:0][7:0][1:0] pair_count;
  logic [3:0][3:0][2:0] quad_count;
  logic [3:0][1:0][3:0] octet_count;
  logic [3:0][4:0]      quarter_count;
  logic [3:0][4:0]      quarter_q;

  assign match = edge_q & template_word;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 8; i++) begin
        pair_count[q][i] = {1'b0, match[16*q + 2*i]} + {1'b0, match[16*q + 2*i + 1]};
      end
      for (int i = 0; i < 4; i++) begin
        quad_count[q][i] = {1'b0, pair_count[q][2*i]} + {1'b0, pair_count[q][2*i + 1]};
      end
      for (int i = 0; i < 2; i++) begin
        octet_count[q][i] = {1'b0, quad_count[q][2*i]} + {1'b0, quad_count[q][2*i + 1]};
      end
      quarter_count[q] = {1'b0, octet_count[q][0]} + {1'b0, octet_count[q][1]};
    end
  end

  always_ff @(posedge clk) begin
    quarter_q <= quarter_count;
  end

  // WORD COUNT
  logic [6:0] word_q;

  always_ff @(posedge clk) begin
    word_q <= ({2'b00, quarter_q[0]} + {2'b00, quarter_q[1]})
            + ({2'b00, quarter_q[2]} + {2'b00, quarter_q[3]});
  end

  // ACCUMULATOR
  logic [13:0] sum_q;

  always_ff @(posedge clk) begin
    sum_q <= (clear ? 14'd0 : sum_q) + {7'd0, word_q};
  end

  // SCORE CHAIN
  logic [13:0] score_q;

  always_ff @(posedge clk) begin
    score_q <= capture ? sum_q : score_in;
  end

  assign score_out = score_q;

endmodule
