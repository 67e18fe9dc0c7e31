// Always-on guard of the AXI read port: owed beats counted at the clamped pins and the AXI clamp enable.
module svc_port_guard (
  input  logic clk_fabric,
  input  logic rst_n,           // fabric_rst_n, synchronized
  input  logic pwr_trl_good,    // pin, no clock
  input  logic trl_on,          // clk_core, sequencer on or draining
  input  logic power_down,      // clk_core, sequencer shut the domain

  input  logic axi_arvalid,
  input  logic axi_arready,
  input  logic axi_rvalid,
  input  logic axi_rready,

  output logic axi_closed,
  output logic clamp_axi,
  output logic owed_idle
);

  // SEQUENCER LEVELS
  logic on_fabric;
  logic down_fabric;

  svc_sync u_on_sync (
    .clk   (clk_fabric),
    .rst_n (rst_n),
    .d     (trl_on),
    .q     (on_fabric)
  );

  svc_sync u_down_sync (
    .clk   (clk_fabric),
    .rst_n (rst_n),
    .d     (power_down),
    .q     (down_fabric)
  );

  // LOSS CAPTURE
  // The AXI clamps close on a clk_fabric edge, so the slave and the count below always see
  // the same handshakes. A single stage is used because a second would close the clamps later
  // than the two clk_core periods for which the chip keeps VDD_TRL valid after power-good
  // falls. The stage has the rest of the period, less the pins' output budget, to settle.
  logic lost_q;

  always_ff @(posedge clk_fabric or negedge rst_n) begin
    if (!rst_n) begin
      lost_q <= 1'b1;
    end else begin
      lost_q <= ~pwr_trl_good;
    end
  end

  // OWED BEATS
  logic       address;
  logic       beat;
  logic [6:0] owed_q;
  logic [6:0] owed_next;

  assign address   = axi_arvalid & axi_arready;
  assign beat      = axi_rvalid & axi_rready;
  assign owed_next = owed_q + (address ? 7'd8 : 7'd0) - (beat ? 7'd1 : 7'd0);

  // An address still waiting for axi_arready counts as owed beats for the sequencer.
  always_ff @(posedge clk_fabric or negedge rst_n) begin
    if (!rst_n) begin
      owed_q    <= 7'd0;
      owed_idle <= 1'b1;
    end else begin
      owed_q    <= owed_next;
      owed_idle <= (owed_next == 7'd0) & ~axi_arvalid;
    end
  end

  // CLAMP ENABLE
  // A stale on level can reopen the clamps for a few cycles after a short dip of power-good.
  // Nothing is owed then, and the port's fabric side leaves reset in its flush state.
  logic closed_q;

  always_ff @(posedge clk_fabric or negedge rst_n) begin
    if (!rst_n) begin
      closed_q <= 1'b1;
    end else if (lost_q || down_fabric) begin
      closed_q <= 1'b1;
    end else if (on_fabric && owed_q == 7'd0) begin
      closed_q <= 1'b0;
    end
  end

  assign axi_closed = closed_q;
  assign clamp_axi  = closed_q | lost_q;

  // ASSERTIONS
  owed_bound: assert property (@(posedge clk_fabric) disable iff (!rst_n)
    owed_q <= 7'd64)
    else $error("more than 8 bursts owed at the AXI pins");

  owed_floor: assert property (@(posedge clk_fabric) disable iff (!rst_n)
    beat |-> owed_q != 7'd0 || address)
    else $error("AXI beat with none owed");

endmodule
