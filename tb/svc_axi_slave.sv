`timescale 1ns/1ps

module svc_axi_slave (
  input  logic        clk_fabric,
  input  logic        fabric_rst_n,
  input  logic        pwr_trl_good,
  input  logic [31:0] tile_base,        // byte address of the first word of tiles.hex
  input  logic [15:0] first_latency,    // clk_fabric cycles from address to first beat
  input  logic [15:0] error_burst,      // 0 for none
  input  logic [3:0]  error_beat,
  input  logic        setting_toggle,   // each change restarts the burst count
  input  logic [15:0] hold_cycles,      // axi_arready low for this many cycles after hold_toggle
  input  logic        hold_toggle,
  input  logic        second_image,     // serve tiles2.hex instead of tiles.hex
  input  logic [31:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output int          owed_bursts,
  output int          owed_beats,
  output realtime     last_beat_time,
  output int          failures
);

  localparam int TILE_WORDS = 1 << 18;
  localparam int QUEUE_DEPTH = 16;
  localparam int MAX_OUTSTANDING = 8;
  localparam int PAUSE_EVERY = 4;       // bursts
  localparam int PAUSE_CYCLES = 4;

  // TRAILER MAP
  logic [63:0] tiles [0:TILE_WORDS-1];
  logic [63:0] tiles2 [0:TILE_WORDS-1];
  int          tile_count;
  int          tile2_count;
  int          outside_reads;
  logic [31:0] first_outside;

  initial begin
    string test;
    string cases;
    string path;
    int    fd;
    int    i;

    cases = "tests/cases";
    void'($value$plusargs("cases=%s", cases));
    test = "workload";
    void'($value$plusargs("test=%s", test));
    path = {cases, "/", test, "/tiles.hex"};

    for (i = 0; i < TILE_WORDS; i++) tiles[i] = '0;
    for (i = 0; i < TILE_WORDS; i++) tiles2[i] = '0;
    tile_count = 0;
    tile2_count = 0;
    fd = $fopen(path, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh(path, tiles);
      for (i = TILE_WORDS - 1; i >= 0; i--) begin
        if (&tiles[i]) break;
      end
      tile_count = i;
      if (i < 0) begin
        $display("BENCH FAIL %s has no end line", path);
        failures++;
        tile_count = 0;
      end
    end

    path = {cases, "/", test, "/tiles2.hex"};
    fd = $fopen(path, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh(path, tiles2);
      for (i = TILE_WORDS - 1; i >= 0; i--) begin
        if (&tiles2[i]) break;
      end
      tile2_count = i;
      if (i < 0) begin
        $display("BENCH FAIL %s has no end line", path);
        failures++;
        tile2_count = 0;
      end
    end
  end

  // STATE
  int unsigned burst_addr [$];
  longint      burst_due [$];
  int          burst_error [$];
  bit          burst_pause [$];
  int          accepted_bursts;
  int          beat;
  longint      fabric_cycle;
  int          burst_number;
  logic        toggle_seen;
  logic        just_accepted;
  logic        address_held;
  logic [31:0] held_addr;
  logic [7:0]  held_len;
  logic        hold_seen;
  longint      hold_until;
  bit          owed_from_loss;

  initial begin
    failures = 0;
    outside_reads = 0;
    owed_bursts = 0;
    owed_beats = 0;
    last_beat_time = 0.0;
    fabric_cycle = 0;
    burst_number = 0;
    accepted_bursts = 0;
    beat = 0;
    toggle_seen = 1'b0;
    hold_seen = 1'b0;
    hold_until = 0;
    owed_from_loss = 1'b0;
    just_accepted = 1'b0;
    address_held = 1'b0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rresp = 2'b00;
    axi_rlast = 1'b0;
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) $display("BENCH FAIL axi: %s at %0t", message, $time);
  endtask

  // HANDSHAKES AND PROTOCOL RULES
  // Both channels are sampled on the rising edge, where the master's outputs and
  // the values driven on the last falling edge are stable.
  always @(posedge clk_fabric) begin
    fabric_cycle++;
    if (setting_toggle !== toggle_seen) begin
      toggle_seen = setting_toggle;
      burst_number = 0;
    end
    if (hold_toggle !== hold_seen) begin
      hold_seen = hold_toggle;
      hold_until = fabric_cycle + hold_cycles;
    end

    if (fabric_rst_n !== 1'b1) begin
      burst_addr.delete();
      burst_due.delete();
      burst_error.delete();
      burst_pause.delete();
      beat = 0;
      owed_bursts = 0;
      address_held = 1'b0;
      just_accepted = 1'b0;
      owed_from_loss = 1'b0;
    end else begin
      // Bursts owed when power-good falls must drain before the port may ask again.
      // The AXI clamps close just after the first edge that sees power-good low,
      // so the rule holds from the next edge on.
      if (owed_from_loss && owed_bursts == 0) owed_from_loss = 1'b0;
      if (owed_from_loss) begin
        if (axi_arvalid !== 1'b0)
          fail($sformatf("axi_arvalid high with %0d bursts owed from before a loss of power-good", owed_bursts));
        if (axi_rready !== 1'b1)
          fail($sformatf("axi_rready low with %0d bursts owed from before a loss of power-good", owed_bursts));
      end
      if (pwr_trl_good !== 1'b1 && owed_bursts != 0) owed_from_loss = 1'b1;

      // Address stability. A withdrawn address is allowed only while power-good is low.
      if (address_held && pwr_trl_good === 1'b1) begin
        if (axi_arvalid !== 1'b1)
          fail("axi_arvalid fell before axi_arready");
        else if (axi_araddr !== held_addr || axi_arlen !== held_len)
          fail($sformatf("address changed from %h to %h while waiting for axi_arready", held_addr, axi_araddr));
      end
      if ($isunknown(axi_arvalid) || $isunknown(axi_rready))
        fail("axi_arvalid or axi_rready unknown");
      if (axi_arvalid === 1'b1) begin
        if (axi_araddr[5:0] !== 6'd0) fail($sformatf("axi_araddr %h not 64-byte aligned", axi_araddr));
        if (axi_arlen !== 8'd7) fail($sformatf("axi_arlen %0d, not 7", axi_arlen));
      end

      // Read data
      if (axi_rvalid && axi_rready === 1'b1) begin
        last_beat_time = $realtime;
        if (beat == 7) begin
          void'(burst_addr.pop_front());
          void'(burst_due.pop_front());
          void'(burst_error.pop_front());
          void'(burst_pause.pop_front());
          owed_bursts--;
          beat = 0;
        end else begin
          beat++;
          if (beat == 2 && burst_pause[0]) burst_due[0] = fabric_cycle + PAUSE_CYCLES + 1;
        end
      end

      // Read address
      just_accepted = 1'b0;
      if (axi_arvalid === 1'b1 && axi_arready) begin
        burst_number++;
        burst_addr.push_back(axi_araddr);
        burst_due.push_back(fabric_cycle + ((first_latency == 0) ? 1 : first_latency));
        burst_error.push_back((error_burst != 0 && burst_number == error_burst) ? int'(error_beat) : -1);
        burst_pause.push_back(accepted_bursts % PAUSE_EVERY == PAUSE_EVERY - 1);
        accepted_bursts++;
        owed_bursts++;
        just_accepted = 1'b1;
        if (owed_bursts > MAX_OUTSTANDING)
          fail($sformatf("%0d bursts outstanding", owed_bursts));
      end
      address_held = axi_arvalid === 1'b1 && !axi_arready && pwr_trl_good === 1'b1;
      held_addr = axi_araddr;
      held_len = axi_arlen;
    end
    owed_beats = 8 * owed_bursts - beat;
  end

  // DRIVE
  // The address channel stalls after every accepted address and in every third
  // cycle, so that a master which drops or changes a waiting address is seen.
  // Every fourth burst pauses for four cycles after its second beat, so that a
  // read FIFO which lets a beat out before it is written is seen too.
  always @(negedge clk_fabric) begin
    longint word;

    axi_arready <= fabric_rst_n === 1'b1 && !just_accepted && (fabric_cycle + 1) % 3 != 0 &&
                   burst_addr.size() < QUEUE_DEPTH && fabric_cycle + 1 >= hold_until;

    if (fabric_rst_n === 1'b1 && burst_addr.size() != 0 && fabric_cycle + 1 >= burst_due[0]) begin
      word = (longint'(burst_addr[0]) - longint'(tile_base)) / 8 + beat;
      axi_rvalid <= 1'b1;
      axi_rlast <= beat == 7;
      axi_rresp <= (beat == burst_error[0]) ? 2'b10 : 2'b00;
      if (burst_addr[0] >= tile_base && second_image && word < tile2_count) begin
        axi_rdata <= tiles2[word];
      end else if (burst_addr[0] >= tile_base && !second_image && word < tile_count) begin
        axi_rdata <= tiles[word];
      end else begin
        axi_rdata <= '0;
        if (beat == 0) begin
          if (outside_reads == 0) first_outside = burst_addr[0];
          outside_reads++;
        end
      end
    end else begin
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_rresp <= 2'b00;
      axi_rdata <= '0;
    end
  end

endmodule
