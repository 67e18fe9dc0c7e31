// Gate-level block for the testbench that takes the trailer domain's outputs and state to x while it is off.
`timescale 1ns/1ps

module dinslaken_svc (
  // CLOCKS AND RESETS
  input  wire        clk_core,
  input  wire        core_rst_n,
  input  wire        clk_fabric,
  input  wire        fabric_rst_n,

  // INPUT STREAM
  input  wire [31:0] in_tdata,
  input  wire        in_tvalid,
  output wire        in_tready,
  input  wire        in_tlast,
  input  wire [1:0]  in_tuser,

  // TILE PORT
  output wire [31:0] axi_araddr,
  output wire [7:0]  axi_arlen,
  output wire        axi_arvalid,
  input  wire        axi_arready,
  input  wire [63:0] axi_rdata,
  input  wire [1:0]  axi_rresp,
  input  wire        axi_rlast,
  input  wire        axi_rvalid,
  output wire        axi_rready,

  // OUTPUT STREAM
  output wire [31:0] out_tdata,
  output wire        out_tvalid,
  output wire        out_tlast,
  output wire        out_tuser,

  // TEST ACCESS PORT
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,
  input  wire        trst_n,

  // SCAN
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out,

  // POWER HANDSHAKE
  input  wire        pwr_trl_req,
  input  wire        pwr_trl_good,
  output wire        pwr_trl_ack
);

  // SUPPLY
  // The supply comes back before the chip raises power-good, so the gates see
  // power-good low for SUPPLY_LEAD after each power-up. That is longer than a
  // clk_fabric period, so the AXI side, whose reset follows the pin, is cleared
  // from its unknown start as it would be on a real supply ramp.
  localparam realtime SUPPLY_LEAD = 8.0;

  logic powered = 1'b0;
  logic settling = 1'b0;
  wire  pwr_trl_good_gates = pwr_trl_good & ~settling;

  // GATES
  dinslaken_svc_gates u_gates (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .clk_fabric   (clk_fabric),
    .fabric_rst_n (fabric_rst_n),
    .in_tdata     (in_tdata),
    .in_tvalid    (in_tvalid),
    .in_tready    (in_tready),
    .in_tlast     (in_tlast),
    .in_tuser     (in_tuser),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .out_tdata    (out_tdata),
    .out_tvalid   (out_tvalid),
    .out_tlast    (out_tlast),
    .out_tuser    (out_tuser),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pwr_trl_req  (pwr_trl_req),
    .pwr_trl_good (pwr_trl_good_gates),
    .pwr_trl_ack  (pwr_trl_ack)
  );

  `include "power_lists.svh"

  // FAILURES
  // +power_stop ends the run a few cycles after the first failure.
  int failures = 0;
  int unknown_samples = 0;
  bit stop_on_failure = 1'b0;

  initial stop_on_failure = $test$plusargs("power_stop");

  function automatic void fail(input string message);
    failures++;
    if (failures <= 200) $display("POWER FAIL %s (%0t)", message, $time);
    if (failures == 200) $display("POWER further failures are counted but not printed");
  endfunction

  always @(negedge clk_core) begin
    if (stop_on_failure && failures != 0) begin
      repeat (4) @(negedge clk_core);
      $display("POWER stopped after the first failure");
      $finish;
    end
  end

  // POWER STATE
  int      losses = 0;
  int      good_losses = 0;
  int      power_ups = 0;
  logic    phase = 1'b0;
  realtime off_since = 0.0;
  realtime off_total = 0.0;

  task automatic power_off(input string cause);
    powered = 1'b0;
    losses++;
    off_since = $realtime;
    force_trailer_outputs();
    $display("POWER off at %0t: %s, %0d bursts outstanding", $time, cause, svc_tb.owed_bursts);
  endtask

  // Every state element turns unknown as the supply returns, while power-good
  // still reads low at the gates. +power_keep_memories leaves the trailer's
  // SRAM words as they were.
  task automatic power_on;
    powered = 1'b1;
    power_ups++;
    off_total += $realtime - off_since;
    settling = 1'b1;
    phase = ~phase;
    scramble_trailer_state(phase);
    if (!$test$plusargs("power_keep_memories")) scramble_trailer_memories();
    release_trailer_outputs();
    $display("POWER on at %0t", $time);
    #(SUPPLY_LEAD) settling = 1'b0;
  endtask

  // The domain starts without power.
  initial force_trailer_outputs();

  // After a loss the supply lasts GOOD_HOLD, the two clk_core periods for which
  // the chip keeps VDD_TRL valid after lowering power-good, less a margin. The
  // AXI clamps close at a clk_fabric edge within that time.
  localparam realtime GOOD_HOLD = 12.5;

  always @(negedge pwr_trl_good) begin
    if (powered) begin
      good_losses++;
      #(GOOD_HOLD);
      if (powered)
        power_off(pwr_trl_req === 1'b1 ? "power-good fell with the request high" : "power-good fell");
    end
  end

  // The controller may take the supply away once the sequencer has lowered
  // pwr_trl_ack after a request fell. The x arrives half a cycle later, away
  // from the clock edge on which the acknowledge fell, so that no flop of
  // that edge races it. A core reset also lowers the acknowledge, but with
  // the request and power-good high the supply stays, as the AXI side keeps
  // draining through it.
  // +power_off_delay_ns=N waits N ns more, to find which later failures
  // remain. It is for diagnosis and never for a passing run.
  real off_delay_ns = 0.0;

  initial void'($value$plusargs("power_off_delay_ns=%f", off_delay_ns));

  always @(negedge pwr_trl_ack) begin
    if (powered && pwr_trl_req !== 1'b1) begin
      @(negedge clk_core);
      #(off_delay_ns);
      if (powered) power_off("the sequencer switched the domain off");
    end
  end

  // Power returns with power-good, or with the next request where the
  // sequencer switched the domain off and power-good stayed high.
  always @(posedge pwr_trl_good) begin
    if (!powered) power_on();
  end

  always @(posedge pwr_trl_req) begin
    if (!powered && pwr_trl_good === 1'b1) power_on();
  end

  // CHECKS
  // Checking starts once all three resets have been released. A flop with a
  // reset must never read unknown from then on. A flop without one is storage
  // (the configuration's copy queue, the delay line's data), which may take
  // an unknown value from a slot never written, so it is only noted, from its
  // first known value on. Each name is reported the first time it turns
  // unknown, and every unknown sample counts.
  // The AXI address and length are checked while axi_arvalid is high only,
  // unless +power_strict_outputs is given, because the address FIFO's storage
  // has no reset.
  bit                   checking = 1'b0;
  bit [AON_FLOPS-1:0]   known_once = '0;
  bit [AON_FLOPS-1:0]   flop_reported = '0;
  int                   storage_noted = 0;
  bit [OUTPUT_BITS-1:0] output_reported = '0;
  bit [OUTPUT_BITS-1:0] payload = '0;
  int                   samples = 0;
  string                flop_names [];
  string                output_names [];

  initial begin
    string lists;
    lists = ".";
    void'($value$plusargs("power_lists=%s", lists));
    read_names({lists, "/aon_flops.txt"}, AON_FLOPS, flop_names);
    read_names({lists, "/outputs.txt"}, OUTPUT_BITS, output_names);
    if (!$test$plusargs("power_strict_outputs"))
      foreach (output_names[i])
        payload[i] = output_names[i].substr(0, 9) == "axi_araddr" || output_names[i].substr(0, 8) == "axi_arlen";
    wait (core_rst_n === 1'b0 && fabric_rst_n === 1'b0 && trst_n === 1'b0);
    wait (core_rst_n === 1'b1 && fabric_rst_n === 1'b1 && trst_n === 1'b1);
    checking = 1'b1;
  end

  // The first word of each line is the name.
  task automatic read_names(input string path, input int count, ref string names []);
    int    fd;
    string line;
    string name;
    names = new[count];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot read ", path});
      return;
    end
    for (int i = 0; i < count; i++) begin
      if ($fgets(line, fd) == 0) break;
      if ($sscanf(line, "%s", name) == 1) names[i] = name;
    end
    $fclose(fd);
  endtask

  // Known bits read 1. The cast to two states takes x and z to 0.
  function automatic bit [AON_FLOPS-1:0] known_flops(input logic [AON_FLOPS-1:0] state);
    return ~(state ^ state);
  endfunction

  function automatic bit [OUTPUT_BITS-1:0] known_outputs(input logic [OUTPUT_BITS-1:0] state);
    return ~(state ^ state);
  endfunction

  function automatic string domain_state;
    return powered ? "trailer on" : "trailer off";
  endfunction

  // Flops hold each value for a whole period of their clock, and clk_core has
  // the shortest, so one sample a clk_core cycle sees every value.
  always @(negedge clk_core) begin
    bit [AON_FLOPS-1:0]   known;
    bit [AON_FLOPS-1:0]   lost;
    bit [OUTPUT_BITS-1:0] unknown;
    #1.0;
    if (checking) begin
      samples++;
      known = known_flops(aon_state());
      lost = known_once & ~known;
      known_once |= known;
      unknown = ~known_outputs(output_state());
      if (axi_arvalid !== 1'b1) unknown &= ~payload;

      if ((lost & AON_RESET) != '0 || unknown != '0) unknown_samples++;
      if (lost != '0 || unknown != '0) begin
        for (int i = 0; i < AON_FLOPS; i++) begin
          if (lost[i] && !flop_reported[i] && AON_RESET[i])
            fail($sformatf("always-on flop %s unknown, %s", flop_names[i], domain_state()));
          if (lost[i] && !flop_reported[i] && !AON_RESET[i]) begin
            storage_noted++;
            if (storage_noted <= 20)
              $display("POWER NOTE always-on storage flop %s unknown, %s (%0t)", flop_names[i], domain_state(), $time);
          end
        end
        for (int i = 0; i < OUTPUT_BITS; i++) begin
          if (unknown[i] && !output_reported[i])
            fail($sformatf("output %s unknown, %s", output_names[i], domain_state()));
        end
        flop_reported |= lost;
        output_reported |= unknown;
      end
    end
  end

  // FIGURES
  final begin
    int never_known;
    never_known = AON_FLOPS - $countones(known_once);
    if (!powered) off_total += $realtime - off_since;
    $display("POWER FIGURE trailer_nets_forced %0d", TRAILER_NETS);
    $display("POWER FIGURE trailer_state_scrambled %0d", TRAILER_STATE);
    $display("POWER FIGURE trailer_memories_scrambled %0d", TRAILER_MEMORIES);
    $display("POWER FIGURE aon_flops_watched %0d", AON_FLOPS);
    $display("POWER FIGURE aon_flops_with_reset %0d", $countones(AON_RESET));
    $display("POWER FIGURE aon_storage_turned_unknown %0d", storage_noted);
    $display("POWER FIGURE output_bits_watched %0d", OUTPUT_BITS);
    $display("POWER FIGURE aon_flops_never_known %0d", never_known);
    $display("POWER FIGURE power_losses %0d", losses);
    $display("POWER FIGURE power_good_losses %0d", good_losses);
    $display("POWER FIGURE power_ups %0d", power_ups);
    $display("POWER FIGURE off_ns %0.1f", off_total);
    $display("POWER FIGURE samples %0d", samples);
    $display("POWER FIGURE unknown_samples %0d", unknown_samples);
    if (samples == 0) fail("no sample was checked");
    if (power_ups == 0) fail("the trailer domain was never powered up");
    if (failures == 0) $display("POWER PASS");
    else $display("POWER FAIL %0d checks failed", failures);
  end

endmodule
