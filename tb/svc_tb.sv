`timescale 1ns/1ps

module svc_tb;

  localparam int LATENCY = 2056;
  localparam int STIMULUS_WORDS = 1 << 20;
  localparam int EXPECTED_WORDS = 1 << 20;
  localparam int STATUS_WORDS = 1024;
  localparam int MBIST_WORDS = 256;
  localparam real FABRIC_NS = 6.6667;
  localparam real TCK_NS = 50.0;
  localparam logic [31:0] IDCODE = 32'h1D5C0001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b0100;
  localparam logic [3:0] IR_MBIST_RESULT = 4'b0101;
  localparam logic [3:0] IR_STATUS = 4'b0110;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // CLOCKS
  real  period_ns = 6.4516;
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // The other two clocks start at odd offsets so that no edges line up.
  initial begin
    #1.7;
    forever #(FABRIC_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  // A kind-16 event stops tck at 0 until the TAP is next used, as a tester may
  // leave the TAP in Run-Test/Idle.
  bit tck_stopped = 1'b0;

  initial begin
    #11.3;
    forever begin
      #(TCK_NS / 2.0);
      if (tck || !tck_stopped) tck = ~tck;
    end
  end

  // DEVICE UNDER TEST
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic [31:0] in_tdata = '0;
  logic        in_tvalid = 1'b0;
  logic        in_tready;
  logic        in_tlast = 1'b0;
  logic [1:0]  in_tuser = '0;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] out_tdata;
  logic        out_tvalid;
  logic        out_tlast;
  logic        out_tuser;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        pwr_trl_req = 1'b0;
  logic        pwr_trl_good = 1'b0;
  logic        pwr_trl_ack;

  dinslaken_svc dut (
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
    .trst_n       (trst_n),
    .tdo          (tdo),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pwr_trl_req  (pwr_trl_req),
    .pwr_trl_good (pwr_trl_good),
    .pwr_trl_ack  (pwr_trl_ack)
  );

  // AXI SLAVE
  logic [31:0] tile_base = '0;
  logic [15:0] slave_latency = 16'd40;
  logic [15:0] slave_error_burst = '0;
  logic [3:0]  slave_error_beat = '0;
  logic        slave_toggle = 1'b0;
  logic [15:0] slave_hold = '0;
  logic        slave_hold_toggle = 1'b0;
  logic        slave_image = 1'b0;
  bit          reset_meets_address = 1'b0;
  int          owed_bursts;
  int          owed_beats;
  realtime     last_beat_time;
  int          slave_failures;

  svc_axi_slave slave (
    .clk_fabric     (clk_fabric),
    .fabric_rst_n   (fabric_rst_n),
    .pwr_trl_good   (pwr_trl_good),
    .tile_base      (tile_base),
    .first_latency  (slave_latency),
    .error_burst    (slave_error_burst),
    .error_beat     (slave_error_beat),
    .setting_toggle (slave_toggle),
    .hold_cycles    (slave_hold),
    .hold_toggle    (slave_hold_toggle),
    .second_image   (slave_image),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .owed_bursts    (owed_bursts),
    .owed_beats     (owed_beats),
    .last_beat_time (last_beat_time),
    .failures       (slave_failures)
  );

  // FAILURES
  int     failures = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 30) $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $time);
    if (failures == 30) $display("further failures are counted but not printed");
  endfunction

  // CASE FILES
  string       test = "";
  string       case_dir;
  logic [63:0] stimulus [0:STIMULUS_WORDS-1];
  logic [39:0] expected [0:EXPECTED_WORDS-1];
  logic [63:0] status_words [0:STATUS_WORDS-1];
  logic [35:0] mbist_words [0:MBIST_WORDS-1];
  int          stimulus_count;
  int          expected_count;
  int          status_count;
  int          mbist_count;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd != 0) $fclose(fd);
    return fd != 0;
  endfunction

  // Every file ends with a line of all ones. Data lines may be all ones too, so
  // the end is the last such line and the arrays are cleared first.
  task automatic load_case;
    string path;
    int    i;

    for (i = 0; i < STIMULUS_WORDS; i++) stimulus[i] = '0;
    for (i = 0; i < EXPECTED_WORDS; i++) expected[i] = '0;
    for (i = 0; i < STATUS_WORDS; i++) status_words[i] = '0;
    for (i = 0; i < MBIST_WORDS; i++) mbist_words[i] = '0;
    stimulus_count = -1;
    expected_count = -1;
    status_count = 0;
    mbist_count = 0;

    path = {case_dir, "/stimulus.hex"};
    if (file_exists(path)) begin
      $readmemh(path, stimulus);
      for (i = STIMULUS_WORDS - 1; i >= 0 && !(&stimulus[i]); i--) ;
      stimulus_count = i;
    end
    if (stimulus_count < 0) fail({path, " is missing or has no end line"});

    path = {case_dir, "/expected.hex"};
    if (file_exists(path)) begin
      $readmemh(path, expected);
      for (i = EXPECTED_WORDS - 1; i >= 0 && !(&expected[i]); i--) ;
      expected_count = i;
    end
    if (expected_count < 0) fail({path, " is missing or has no end line"});

    path = {case_dir, "/expect_status.hex"};
    if (file_exists(path)) begin
      $readmemh(path, status_words);
      for (i = STATUS_WORDS - 1; i >= 0 && !(&status_words[i]); i--) ;
      status_count = (i < 0) ? 0 : i;
    end

    path = {case_dir, "/expect_mbist.hex"};
    if (file_exists(path)) begin
      $readmemh(path, mbist_words);
      for (i = MBIST_WORDS - 1; i >= 0 && !(&mbist_words[i]); i--) ;
      mbist_count = (i < 0) ? 0 : i;
    end

    if (stimulus_count < 0) stimulus_count = 0;
    if (expected_count < 0) expected_count = 0;
  endtask

  // The slave serves tiles.hex from the lowest TILE_BASE that the stimulus writes.
  function automatic logic [31:0] lowest_tile_base;
    logic [23:0] lowest;
    bit          found;
    lowest = '0;
    found = 1'b0;
    for (int i = 0; i < stimulus_count; i++) begin
      if (stimulus[i][47:40] == 8'd0 && stimulus[i][37] && stimulus[i][31:24] == 8'h15) begin
        if (!found || stimulus[i][23:0] < lowest) lowest = stimulus[i][23:0];
        found = 1'b1;
      end
    end
    return {lowest, 8'h00};
  endfunction

  // Watchdog budget in clk_core cycles, from the stimulus itself
  function automatic longint cycle_budget;
    longint total;
    logic [63:0] event_word;
    longint      latency;
    total = 4000;
    latency = 40;
    for (int i = 0; i < stimulus_count; i++) begin
      event_word = stimulus[i];
      total += event_word[63:48];
      case (event_word[47:40])
        8'd0:          total += 1;
        8'd3:          total += 3000 + 2 * latency;
        8'd11: begin
          latency = event_word[7:0];
          total += 1;
        end
        8'd15: begin
          latency = event_word[15:0];
          total += 1;
        end
        8'd16:         total += 500;
        8'd17:         total += 1500;
        8'd4:          total += 1500;
        8'd5:          total += 14000;
        8'd6:          total += LATENCY + 500;
        8'd7, 8'd8,
        8'd12:         total += 2 * event_word[15:0] + 2;
        8'd9, 8'd10:   total += 8 * event_word[15:0] + 10;
        default:       total += 1;
      endcase
    end
    return total + total / 2 + 20000;
  endfunction

  // CORE MONITOR
  // Every DUT output is sampled on the rising edge of clk_core, and every input
  // is driven on the falling edge.
  bit      checking = 1'b0;       // set once the first reset has acted
  int      since_release = 0;
  longint  accepted [$];          // acceptance cycles of beats that must leave
  logic [31:0] accepted_data [$];   // and their data, the tractor map
  int      expected_index = 0;
  int      outputs_seen = 0;
  int      output_row = 0;
  int      output_column = 0;
  int      tractor_pixels = 0;    // allowed pixels shown from the tractor map since STATUS_CLEAR
  longint  last_accept = 0;
  int      latency_max = -1;
  int      latency_min = -1;
  longint  output_window [$];
  int      busiest_window = 0;

  // Run queue of the delay line, kept to know which beats an overflow drops
  localparam int RUN_ENTRIES = 32;
  longint  run_leave [$];         // cycle in which each queued run's last beat leaves
  bit      run_open = 1'b0;
  bit      run_dropped = 1'b0;
  bit      dropping = 1'b0;
  longint  previous_pixel = -10;
  int      dropped_beats = 0;

  // Input configuration, for the hitch region
  logic [23:0] pending_cols = '0;
  logic [23:0] pending_rows = '0;
  logic [23:0] pending_control = '0;
  logic [23:0] active_cols = '0;
  logic [23:0] active_rows = '0;
  logic [23:0] active_control = '0;
  int          row = 0;
  int          column = 0;
  realtime     hitch_end_time = 0.0;
  longint      hitch_end_cycle = -1;
  event        hitch_region_done;

  function automatic void clear_core_state;
    accepted.delete();
    accepted_data.delete();
    tractor_pixels = 0;
    run_leave.delete();
    run_open = 1'b0;
    run_dropped = 1'b0;
    dropping = 1'b0;
    previous_pixel = -10;
    pending_cols = '0;
    pending_rows = '0;
    pending_control = '0;
    active_cols = '0;
    active_rows = '0;
    active_control = '0;
    row = 0;
    column = 0;
  endfunction

  function automatic void take_pixel(input bit start, input bit last);
    bit continues;
    continues = run_open && previous_pixel == cycle - 1 && !start;
    if (!continues) begin
      while (run_leave.size() != 0 && run_leave[0] < cycle) void'(run_leave.pop_front());
      if (run_leave.size() < RUN_ENTRIES && (!dropping || start)) begin
        run_leave.push_back(cycle + LATENCY);
        run_dropped = 1'b0;
        dropping = 1'b0;
      end else begin
        run_dropped = 1'b1;
        dropping = 1'b1;
      end
    end
    if (run_dropped) begin
      dropped_beats++;
    end else begin
      run_leave[run_leave.size() - 1] = cycle + LATENCY;
      accepted.push_back(cycle);
      accepted_data.push_back(in_tdata);
      last_accept = cycle;
    end
    run_open = !last;
    previous_pixel = cycle;

    if (start) begin
      row = 0;
      column = 0;
      active_cols = pending_cols;
      active_rows = pending_rows;
      active_control = pending_control;
    end
    if (active_control[0] && pwr_trl_ack === 1'b1 &&
        row == int'(active_rows[23:12]) && column == int'(active_cols[23:12])) begin
      hitch_end_time = $realtime;
      hitch_end_cycle = cycle;
      -> hitch_region_done;
    end
    if (last) begin
      row++;
      column = 0;
    end else begin
      column++;
    end
  endfunction

  function automatic void write_register(input logic [31:0] data);
    case (data[31:24])
      8'h02: pending_cols = data[23:0];
      8'h03: pending_rows = data[23:0];
      8'h07: pending_control = data[23:0];
      8'h30: if (data[0]) tractor_pixels = 0;
      default: ;
    endcase
  endfunction

  // Bits 34 (even pixel) and 35 (odd pixel) of an expected line let that
  // pixel show the tractor map, its input beat, in place of the drawn value.
  // Such a pixel counts towards underrun_count. The model makes the drawn luma
  // differ from the tractor luma, so the luma decides which one was sent.
  function automatic logic [33:0] allowed_output(input logic [39:0] want, input logic [33:0] seen,
                                                 input logic [31:0] tractor);
    logic [33:0] allowed;
    allowed = want[33:0];
    if (want[34] && seen[7:0] === tractor[7:0] && want[7:0] !== tractor[7:0]) begin
      allowed[7:0] = tractor[7:0];
      allowed[15:8] = tractor[15:8];
      allowed[31:24] = tractor[31:24];
      tractor_pixels++;
    end
    if (want[35] && seen[23:16] === tractor[23:16] && want[23:16] !== tractor[23:16]) begin
      allowed[23:16] = tractor[23:16];
      tractor_pixels++;
    end
    return allowed;
  endfunction

  function automatic void check_output;
    logic [33:0] seen;
    logic [39:0] want;
    logic [31:0] tractor;
    int          latency;
    seen = {out_tuser, out_tlast, out_tdata};
    tractor = (accepted_data.size() != 0) ? accepted_data.pop_front() : 'x;
    outputs_seen++;
    if (out_tuser === 1'b1) begin
      output_row = 0;
      output_column = 0;
    end
    if (expected_index >= expected_count) begin
      fail($sformatf("output beat %0d (%h) when none is expected", outputs_seen, seen));
    end else begin
      want = expected[expected_index];
      if (want[35:34] == 2'b00 && seen !== want[33:0])
        fail($sformatf("output beat %0d (row %0d, column %0d) is %h, expected %h (sof, last, data)",
                       expected_index, output_row, output_column, seen, want[33:0]));
      else if (want[35:34] != 2'b00 && seen !== allowed_output(want, seen, tractor))
        fail($sformatf("output beat %0d (row %0d, column %0d) is %h, expected %h or pixels %b from the tractor map %h",
                       expected_index, output_row, output_column, seen, want[33:0], want[35:34], tractor));
      expected_index++;
    end
    if (out_tlast === 1'b1) begin
      output_row++;
      output_column = 0;
    end else begin
      output_column++;
    end
    if (accepted.size() == 0) begin
      fail($sformatf("output beat %0d has no accepted input beat", outputs_seen));
    end else begin
      latency = int'(cycle - accepted.pop_front());
      if (latency != LATENCY)
        fail($sformatf("output beat %0d left %0d cycles after its input beat", outputs_seen, latency));
      if (latency_max < 0 || latency > latency_max) latency_max = latency;
      if (latency_min < 0 || latency < latency_min) latency_min = latency;
    end
    output_window.push_back(cycle);
    while (output_window[0] <= cycle - 1000) void'(output_window.pop_front());
    if (output_window.size() > busiest_window) busiest_window = output_window.size();
  endfunction

  always @(posedge clk_core) begin
    cycle++;

    // Reset
    if (core_rst_n !== 1'b1) begin
      since_release = 0;
      clear_core_state();
    end else begin
      since_release++;
    end

    if (checking) begin
      if ($isunknown({out_tvalid, out_tdata, out_tuser, out_tlast, pwr_trl_ack, in_tready}))
        fail($sformatf("unknown output: out_tvalid %b out_tuser %b out_tlast %b out_tdata %h pwr_trl_ack %b in_tready %b",
                       out_tvalid, out_tuser, out_tlast, out_tdata, pwr_trl_ack, in_tready));
      if (out_tvalid === 1'b0 && (out_tdata !== 32'd0 || out_tlast !== 1'b0 || out_tuser !== 1'b0))
        fail("out_tdata, out_tlast or out_tuser not 0 between beats");
      if (in_tready !== 1'b1 && core_rst_n === 1'b1 && since_release > 3)
        fail("in_tready low outside a core reset");

      // Input
      if (in_tvalid && in_tready === 1'b1 && core_rst_n === 1'b1) begin
        if (in_tuser[1]) write_register(in_tdata);
        else take_pixel(in_tuser[0], in_tlast);
      end

      // Output
      if (out_tvalid === 1'b1) check_output();
    end
  end

  // TAP HOST
  bit tap_busy = 1'b0;

  task automatic tap_lock;
    tck_stopped = 1'b0;
    while (tap_busy) @(posedge tck);
    tap_busy = 1'b1;
  endtask

  task automatic tap_unlock;
    tap_busy = 1'b0;
  endtask

  // TMS and TDI change on the falling edge, TDO is taken on the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset;
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle, and back to it unless the scan stops in Update-IR
  task automatic tap_instruction(input logic [3:0] code, input bit to_idle = 1'b1);
    logic       unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    if (to_idle) tap_step(1'b0, 1'b0, unused);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("instruction register captured %b, the two low bits must be 01", captured));
  endtask

  task automatic tap_data(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic unused;
    data_out = 'x;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Capture-DR of a snapshot must follow Update-IR by 16 tck cycles at least.
  task automatic tap_snapshot(input logic [3:0] code, input int length, output logic [127:0] value);
    tap_instruction(code);
    tap_idle(16);
    tap_data(length, '0, value);
    if (value[0] !== 1'b1) fail($sformatf("snapshot of instruction %b not ready", code));
  endtask

  task automatic check_idcode(input string when);
    logic [127:0] value;
    tap_data(32, '0, value);
    if (value[31:0] !== IDCODE) fail($sformatf("IDCODE %h %s", value[31:0], when));
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [127:0] value;
    logic [15:0]  pattern;
    pattern = 16'hB2C5;
    tap_instruction(code);
    tap_data(16, {112'd0, pattern}, value);
    if (value[15:0] !== {pattern[14:0], 1'b0})
      fail($sformatf("instruction %b shifts %h for %h, not a one-bit bypass", code, value[15:0], pattern));
  endtask

  // Update-IR, Select-DR-Scan and Capture-DR follow one another, so the capture
  // comes two tck cycles after the request toggled. The acknowledge needs both
  // stages of its synchronizer in tck after that, so the ready bit must still be 0.
  task automatic check_early_snapshot;
    logic [127:0] value;
    tap_instruction(IR_STATUS, 1'b0);
    tap_data(1, '0, value);
    if (value[0] !== 1'b0)
      fail($sformatf("snapshot of instruction %b ready two tck cycles after Update-IR", IR_STATUS));
    tap_idle(16);
    tap_data(65, '0, value);
    if (value[0] !== 1'b1) fail($sformatf("snapshot of instruction %b not ready", IR_STATUS));
  endtask

  // The last BYPASS scan leaves a 1 in the data register, so tdo is high in
  // Run-Test/Idle until the next scan.
  task automatic tap_checks;
    tap_lock();
    tap_reset();
    check_idcode("after Test-Logic-Reset");
    tap_instruction(IR_IDCODE);
    check_idcode("after loading IDCODE");
    check_early_snapshot();
    check_bypass(IR_BYPASS);
    check_bypass(4'b1010);
    tap_unlock();
  endtask

  // After trst_n the instruction must be IDCODE, with no Test-Logic-Reset from the host.
  // TMS stays low for three cycles, because the release of trst_n passes a
  // two-stage synchronizer and the controller leaves Test-Logic-Reset after it.
  task automatic check_idcode_after_trst;
    tap_lock();
    tap_idle(3);
    check_idcode("after trst_n");
    tap_unlock();
  endtask

  // STATUS
  logic [63:0] last_status = '0;
  bit          status_read = 1'b0;
  int          status_index = 0;

  // A search takes at least one pass over all 241 candidates, 160 + 241 cycles,
  // and at most 1,500 cycles from the region's last beat to its result.
  localparam int HITCH_MIN_CYCLES = 401;
  localparam int HITCH_MAX_CYCLES = 1500;

  task automatic read_status(output logic [63:0] status);
    logic [127:0] value;
    tap_lock();
    tap_snapshot(IR_STATUS, 65, value);
    tap_unlock();
    status = value[64:1];
    if (status[41] === 1'b1 && (status[63:53] < HITCH_MIN_CYCLES || status[63:53] > HITCH_MAX_CYCLES))
      fail($sformatf("STATUS hitch_cycles %0d outside %0d to %0d", status[63:53],
                     HITCH_MIN_CYCLES, HITCH_MAX_CYCLES));
  endtask

  // Status fields that differ under the mask, named for the failure message
  function automatic string status_difference(input logic [63:0] seen, input logic [63:0] want,
                                               input logic [63:0] mask);
    string names [15] = '{"hitch_angle", "peak_score", "underrun_count", "hitch_valid",
                          "template_valid", "staged_complete", "template_dropped",
                          "row_too_long", "queue_overflow", "polar_overflow", "axi_error",
                          "power_lost", "power_state", "hitch_cycles", ""};
    int lsbs [15] = '{0, 11, 25, 41, 42, 43, 44, 45, 46, 47, 48, 49, 50, 53, 64};
    string text;
    logic [63:0] field;
    longint seen_value;
    longint want_value;
    text = "";
    for (int i = 0; i < 14; i++) begin
      field = ((64'd1 << (lsbs[i + 1] - lsbs[i])) - 64'd1) << lsbs[i];
      if (((seen ^ want) & mask & field) != 0) begin
        seen_value = (seen & field) >> lsbs[i];
        want_value = (want & field) >> lsbs[i];
        if (i == 0) begin
          seen_value = longint'(signed'(seen[10:0]));
          want_value = longint'(signed'(want[10:0]));
        end
        text = {text, (text == "") ? "" : ", ",
                $sformatf("%s %0d, expected %0d", names[i], seen_value, want_value)};
      end
    end
    return text;
  endfunction

  task automatic compare_status;
    logic [63:0] status;
    logic [63:0] want;
    logic [63:0] mask;
    read_status(status);
    if (2 * status_index + 1 >= status_count) begin
      fail($sformatf("STATUS read %0d has no entry in expect_status.hex", status_index));
    end else begin
      want = status_words[2 * status_index];
      mask = status_words[2 * status_index + 1];
      want[40:25] = want[40:25] + tractor_pixels[15:0];
      if ((status & mask) !== (want & mask))
        fail($sformatf("STATUS read %0d is %h, expected %h under mask %h (%s)", status_index, status,
                       want, mask, status_difference(status, want, mask)));
    end
    status_index++;
  endtask

  // Kind 12 reads STATUS twice while clk_core is held in reset. No snapshot can
  // be taken then, so neither read may be ready.
  task automatic read_status_in_reset;
    logic [127:0] value;
    tap_lock();
    for (int i = 0; i < 2; i++) begin
      repeat (100) @(posedge clk_core);
      tap_instruction(IR_STATUS);
      tap_idle(16);
      tap_data(65, '0, value);
      if (core_rst_n !== 1'b0)
        fail("kind-12 reset too short for its STATUS reads");
      else if (value[0] !== 1'b0)
        fail($sformatf("snapshot %0d of instruction %b ready while clk_core is in reset", i, IR_STATUS));
    end
    tap_unlock();
  endtask

  // MBIST
  // Each snapshot is taken about 80 cycles after its read begins, so the first
  // read falls well inside the March and the second just after it.
  localparam int MBIST_RUNNING_READ = 1800;
  localparam int MBIST_DONE_READ = 2600;
  int mbist_index = 0;

  task automatic run_mbist;
    logic [127:0] value;
    logic [35:0]  want;
    longint       start;
    want = (mbist_index < mbist_count) ? mbist_words[mbist_index] : 'x;
    if (mbist_index >= mbist_count) fail($sformatf("MBIST run %0d has no entry in expect_mbist.hex", mbist_index));

    tap_lock();
    tap_instruction(IR_MBIST_START);
    tap_data(1, 128'd1, value);
    start = cycle;

    // March C- takes 2,560 cycles, and every result reads 00 while it runs.
    while (cycle < start + MBIST_RUNNING_READ) @(posedge tck);
    tap_snapshot(IR_MBIST_RESULT, 37, value);
    if (value[36:1] !== 36'd0)
      fail($sformatf("MBIST run %0d result %h %0d cycles after the start, while running",
                     mbist_index, value[36:1], MBIST_RUNNING_READ));

    // The first snapshot after the March must hold the final result.
    while (cycle < start + MBIST_DONE_READ) @(posedge tck);
    tap_snapshot(IR_MBIST_RESULT, 37, value);
    tap_unlock();
    if (value[36:1] !== want)
      fail($sformatf("MBIST run %0d result %h %0d cycles after the start, expected %h",
                     mbist_index, value[36:1], MBIST_DONE_READ, want));
    mbist_index++;
  endtask

  // Kind 16 starts MBIST as a tester may: Update-DR of MBIST_START, one tck
  // edge into Run-Test/Idle, and tck stopped at 0 until the TAP is next used.
  task automatic start_mbist_stop_tck;
    logic [127:0] value;
    tap_lock();
    tap_instruction(IR_MBIST_START);
    tap_data(1, 128'd1, value);
    tck_stopped = 1'b1;
    tap_unlock();
  endtask

  // Kind 17 reads MBIST_RESULT once and compares it with the next entry.
  task automatic read_mbist;
    logic [127:0] value;
    logic [35:0]  want;
    want = (mbist_index < mbist_count) ? mbist_words[mbist_index] : 'x;
    if (mbist_index >= mbist_count) fail($sformatf("MBIST read %0d has no entry in expect_mbist.hex", mbist_index));
    tap_lock();
    tap_snapshot(IR_MBIST_RESULT, 37, value);
    tap_unlock();
    if (value[36:1] !== want)
      fail($sformatf("MBIST result %h at entry %0d, expected %h", value[36:1], mbist_index, want));
    mbist_index++;
  endtask

  // POWER CONTROLLER
  // Power-up and power-down end within 30 cycles of the synchronized request,
  // or of the last owed beat, plus four cycles for the synchronizer and sampling.
  localparam int ACK_BOUND = 34;
  realtime power_on_time = 0.0;
  realtime power_off_time = 0.0;
  realtime core_release_time = 0.0;

  // pwr_trl_ack may rise only once the slave owes no beat.
  logic ack_before = 1'b0;

  always @(posedge clk_core) begin
    if (checking && pwr_trl_ack === 1'b1 && ack_before !== 1'b1 && owed_beats != 0)
      fail($sformatf("pwr_trl_ack rose with %0d beats owed", owed_beats));
    ack_before = pwr_trl_ack;
  end

  task automatic set_power(input logic request, input logic good);
    bit was_on;
    was_on = pwr_trl_req && pwr_trl_good;
    pwr_trl_req = request;
    pwr_trl_good = good;
    if (!was_on && request && good) power_on_time = $realtime;
    if (was_on && !(request && good)) power_off_time = $realtime;
  endtask

  task automatic wait_ack(input logic value);
    longint  start;
    realtime reference;
    real     cycles;
    start = cycle;
    while (pwr_trl_ack !== value && cycle < start + 20000) @(negedge clk_core);
    if (pwr_trl_ack !== value) begin
      fail($sformatf("pwr_trl_ack did not reach %b", value));
      return;
    end
    if (cycle == start) return;
    // The clamps open, and pwr_trl_ack rises, only when no beat is owed.
    if (value) begin
      reference = power_on_time;
      if (core_release_time > reference) reference = core_release_time;
      if (last_beat_time > reference) reference = last_beat_time;
    end else begin
      reference = power_off_time;
      if (last_beat_time > reference) reference = last_beat_time;
    end
    cycles = ($realtime - reference) / period_ns;
    if (cycles > ACK_BOUND)
      fail($sformatf("pwr_trl_ack reached %b %0.1f cycles after the request", value, cycles));
  endtask

  // RESETS
  task automatic hold_fabric_reset(input int count);
    fabric_rst_n = 1'b0;
    repeat (count) @(posedge clk_fabric);
    @(negedge clk_fabric);
    fabric_rst_n = 1'b1;
  endtask

  // trst_n resets the TAP at once, without a tck edge, and tdo with it.
  task automatic hold_tap_reset(input int count);
    trst_n = 1'b0;
    #0.001;
    if (checking && tdo !== 1'b0) fail($sformatf("tdo %b while trst_n is low", tdo));
    repeat (count) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  task automatic hold_core_reset(input int count);
    core_rst_n = 1'b0;
    repeat (count) @(negedge clk_core);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // Work that runs beside the stimulus has processes of its own, started by a
  // busy flag, rather than fork blocks, which the simulator's coverage build
  // cannot compile inside the stimulus loop.
  int fabric_hold_count;
  int tap_hold_count;
  bit fabric_hold_busy;
  bit tap_hold_busy;
  bit status_read_busy;
  bit idcode_check_busy;

  always begin
    wait (fabric_hold_busy);
    hold_fabric_reset(fabric_hold_count);
    fabric_hold_busy = 1'b0;
  end

  always begin
    wait (tap_hold_busy);
    hold_tap_reset(tap_hold_count);
    tap_hold_busy = 1'b0;
  end

  always begin
    wait (status_read_busy);
    read_status_in_reset();
    status_read_busy = 1'b0;
  end

  always begin
    wait (idcode_check_busy);
    idcode_check_busy = 1'b0;
    check_idcode_after_trst();
  end

  task automatic hold_all_resets(input int core_count, input int fabric_count, input int tap_count);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    trst_n = 1'b0;
    fabric_hold_count = fabric_count;
    tap_hold_count = tap_count;
    fabric_hold_busy = 1'b1;
    tap_hold_busy = 1'b1;
    hold_core_reset(core_count);
    wait (!fabric_hold_busy && !tap_hold_busy);
  endtask

  // STIMULUS
  // A beat stays on the bus until in_tready takes it. in_tready is stable
  // between rising edges, so its value at the falling edge decides the handshake.
  task automatic drive_beat(input logic [63:0] event_word);
    bit taken;
    in_tdata = event_word[31:0];
    in_tuser = {event_word[37], event_word[36]};
    in_tlast = event_word[38];
    in_tvalid = 1'b1;
    do begin
      taken = in_tready === 1'b1;
      @(negedge clk_core);
    end while (!taken);
    in_tvalid = 1'b0;
    in_tdata = '0;
    in_tuser = '0;
    in_tlast = 1'b0;
  endtask

  task automatic run_events;
    logic [63:0] event_word;
    int          count;
    for (int i = 0; i < stimulus_count; i++) begin
      event_word = stimulus[i];
      repeat (event_word[63:48]) @(negedge clk_core);
      count = event_word[15:0];
      case (event_word[47:40])
        8'd0: drive_beat(event_word);
        8'd1: begin
          set_power(event_word[0], pwr_trl_good);
          @(negedge clk_core);
        end
        8'd2: begin
          set_power(pwr_trl_req, event_word[0]);
          @(negedge clk_core);
        end
        8'd3: wait_ack(event_word[0]);
        8'd4: begin
          compare_status();
          @(negedge clk_core);
        end
        8'd5: begin
          run_mbist();
          @(negedge clk_core);
        end
        8'd6: return;
        8'd7: begin
          if (reset_meets_address && !(axi_arvalid === 1'b1 && axi_arready === 1'b0))
            fail("core reset began with no address waiting for axi_arready");
          reset_meets_address = 1'b0;
          hold_core_reset(count);
        end
        8'd12: begin
          status_read_busy = 1'b1;
          hold_core_reset(count);
          wait (!status_read_busy);
        end
        8'd8: begin
          if (event_word[16] && owed_bursts == 0)
            fail("fabric reset began with no burst outstanding");
          if (event_word[17] && (owed_bursts != 0 || axi_arvalid === 1'b1))
            fail($sformatf("fabric reset began with %0d bursts outstanding, axi_arvalid %b",
                           owed_bursts, axi_arvalid));
          hold_fabric_reset(count);
          @(negedge clk_core);
        end
        8'd9: begin
          tap_lock();
          hold_tap_reset(count);
          tap_unlock();
          idcode_check_busy = 1'b1;
          @(negedge clk_core);
        end
        8'd10: begin
          tap_lock();
          hold_all_resets(count, count, count);
          tap_unlock();
          idcode_check_busy = 1'b1;
          @(negedge clk_core);
        end
        8'd11: begin
          slave_latency = {8'd0, event_word[7:0]};
          slave_error_beat = event_word[11:8];
          slave_error_burst = event_word[31:16];
          slave_toggle = !slave_toggle;
          @(negedge clk_core);
        end
        8'd13: begin
          slave_hold = event_word[15:0];
          slave_hold_toggle = !slave_hold_toggle;
          reset_meets_address = event_word[16];
          @(negedge clk_core);
        end
        8'd14: begin
          slave_image = event_word[0];
          @(negedge clk_core);
        end
        8'd15: begin
          slave_latency = event_word[15:0];
          @(negedge clk_core);
        end
        8'd16: begin
          start_mbist_stop_tck();
          @(negedge clk_core);
        end
        8'd17: begin
          read_mbist();
          @(negedge clk_core);
        end
        default: fail($sformatf("stimulus line %0d has unknown kind %0d", i, event_word[47:40]));
      endcase
    end
  endtask

  // HITCH SEARCH FIGURE
  // STATUS is read once the longest counted hitch time has passed after the
  // region's last beat, while the trailer domain is still on.
  logic [63:0] hitch_status = '0;
  realtime     search_start = 0.0;
  bit          hitch_read = 1'b0;
  bit          hitch_pending = 1'b0;
  bit          workload = 1'b0;

  always begin
    logic [63:0] status;
    realtime     start;
    @(hitch_region_done);
    if (workload) begin
      start = hitch_end_time;
      hitch_pending = 1'b1;
      repeat (2100) @(posedge clk_core);
      read_status(status);
      if (status[41]) begin
        hitch_status = status;
        search_start = start;
        hitch_read = 1'b1;
      end
      hitch_pending = 1'b0;
    end
  end

  // WATCHDOG
  longint budget = 0;

  always @(posedge clk_core) begin
    if (budget != 0 && cycle > budget) begin
      fail($sformatf("watchdog: no end after %0d cycles", budget));
      $display("BENCH FAIL %0d checks failed", failures + slave_failures);
      $finish;
    end
  end

  // RUN
  initial begin
    longint      drain_end;
    logic [63:0] final_status;
    int          underrun;

    void'($value$plusargs("test=%s", test));
    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    case_dir = {case_dir, "/", test};
    workload = test == "workload";
    if (test == "") fail("no +test=NAME given");
    load_case();
    tile_base = lowest_tile_base();
    budget = cycle_budget();
    $display("case %s: %0d events, %0d output beats expected", test, stimulus_count, expected_count);

    // Resets at their minimum lengths
    hold_all_resets(16, 16, 2);
    checking = 1'b1;

    tap_checks();
    @(negedge clk_core);
    run_events();

    // Drain
    drain_end = last_accept + LATENCY + 100;
    while (accepted.size() != 0 && cycle < drain_end) @(negedge clk_core);
    repeat (64) @(negedge clk_core);
    if (accepted.size() != 0)
      fail($sformatf("%0d accepted beats never left", accepted.size()));
    if (expected_index != expected_count)
      fail($sformatf("%0d of %0d expected output beats seen", expected_index, expected_count));
    if (status_index * 2 != status_count)
      fail($sformatf("%0d STATUS reads for %0d entries", status_index, status_count / 2));
    if (mbist_index != mbist_count)
      fail($sformatf("%0d MBIST runs for %0d entries", mbist_index, mbist_count));

    // Figures
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE min_latency_cycles %0d", latency_min);
    end
    if (workload) begin
      while (hitch_pending) @(negedge clk_core);
      read_status(final_status);
      underrun = final_status[40:25];
      if (hitch_read && hitch_status[40:25] > underrun) underrun = hitch_status[40:25];
      $display("FIGURE pairs_per_kcycle %0d", busiest_window);
      $display("FIGURE underrun_pixels %0d", underrun);
      if (!hitch_read) begin
        fail("no hitch search result after the hitch region");
      end else begin
        $display("FIGURE hitch_cycles %0d", hitch_status[63:53]);
        $display("FIGURE search_start_ns %0.3f", search_start);
        $display("FIGURE search_end_ns %0.3f", search_start + hitch_status[63:53] * period_ns);
      end
    end
    if (dropped_beats != 0) $display("%0d beats dropped by run queue overflow", dropped_beats);
    if (slave.outside_reads != 0)
      $display("%0d bursts read outside tiles.hex, the first at %h", slave.outside_reads, slave.first_outside);

    if (failures + slave_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures + slave_failures);
    end
    $finish;
  end

endmodule
