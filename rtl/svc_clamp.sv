// Isolation clamp of plain AND and OR gates for signals leaving the trailer domain.
module svc_clamp #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] IDLE  = '0
) (
  input  logic             clamp,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic clamp_n;

  // INVERTED CLAMP
  if (~&IDLE) begin : g_clamp_n
    sg13g2_inv_1 u_inv (
      .Y (clamp_n),
      .A (clamp)
    );
  end

  // ONE GATE PER BIT
  for (genvar i = 0; i < WIDTH; i++) begin : u_bit
    if (IDLE[i]) begin : g_or
      sg13g2_or2_1 u_cell (
        .X (q[i]),
        .A (d[i]),
        .B (clamp)
      );
    end else begin : g_and
      sg13g2_and2_1 u_cell (
        .X (q[i]),
        .A (d[i]),
        .B (clamp_n)
      );
    end
  end

endmodule
