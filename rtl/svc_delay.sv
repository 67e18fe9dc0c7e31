// Delay line of four SRAM banks and a run queue that gives every pixel beat a fixed latency.
module svc_delay (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        edge_valid,
  input  logic [31:0] edge_data,
  input  logic        edge_sof,
  input  logic        edge_last,

  output logic        tractor_valid,
  output logic [31:0] tractor_data,
  output logic        tractor_sof,
  output logic        tractor_last,

  output logic        pre_valid,
  output logic [9:0]  pre_col,
  output logic [11:0] pre_row,
  output logic        pre_sof,
  output logic        pre_sof_next,

  output logic        queue_overflow,

  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  // LATENCY PLAN
  // Cycles after the input port accepts a beat in cycle t:
  //   t+1         input register (svc_input)
  //   t+2         edge beat register (svc_input), input of this unit
  //   t+3         pairing register, word write request
  //   t+3+2017    read request (RESIDENCY)
  //   +3          bank read data
  //   +4, +5      bank beat register beside each bank, read beat register
  //   +25         alignment stages (ALIGN_STAGES), blend input at t+2050
  //   +5, +1      compositor stages and output register, t+2056
  // That leaves P = 39 cycles outside the SRAMs.
  //
  // RESIDENCY is 2,017 rather than the 2,046 that fits full-rate pairs. A run that ends on an
  // odd beat leaves half a word empty, and the queue admits 32 runs, so 31 of the 1,024 words
  // ahead of word j+1024 can hold a single beat. Its write request can then come 2,017 cycles
  // after that of word j, and it must not come before the read of word j. A write in the same
  // cycle as that read meets it on the bank and slips behind it, so 2,017 is the largest safe
  // value. A word therefore stays in its bank at most 2,017 cycles, well inside 2,046.
  localparam int LATENCY       = 2056;
  localparam int RESIDENCY     = 2017;
  localparam int ALIGN_STAGES  = 25;
  localparam int SCHEDULE_LAG  = RESIDENCY - 4;
  localparam int FREE_LAG      = LATENCY + 3 - RESIDENCY;
  localparam int QUEUE_DEPTH   = 32;

  // TIME COUNTERS
  // Run times are kept modulo 2,048, which is longer than any wait on a stored time
  logic [10:0] write_time_q;
  logic [10:0] schedule_time_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_time_q    <= 11'd0;
      schedule_time_q <= 11'(-SCHEDULE_LAG);
    end else begin
      write_time_q    <= write_time_q + 11'd1;
      schedule_time_q <= schedule_time_q + 11'd1;
    end
  end

  // PAIRING REGISTER
  logic        beat_valid_q;
  logic [31:0] beat_data_q;
  logic        beat_sof_q;
  logic        beat_last_q;
  logic        beat_start_q;
  logic        beat_half_q;
  logic        next_continues;

  assign next_continues = edge_valid & ~edge_sof & beat_valid_q & ~beat_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_sof_q   <= 1'b0;
      beat_last_q  <= 1'b0;
      beat_start_q <= 1'b0;
      beat_half_q  <= 1'b0;
    end else begin
      beat_valid_q <= edge_valid;
      beat_sof_q   <= edge_sof;
      beat_last_q  <= edge_last;
      beat_start_q <= ~next_continues;
      beat_half_q  <= next_continues & ~beat_half_q;
    end
  end

  // Data flops of the pairing, hold, queue and alignment registers carry no reset
  always_ff @(posedge clk) begin
    beat_data_q <= edge_data;
  end

  // RUN ADMISSION
  logic [5:0]  queue_count_q;
  logic        dropping_q;
  logic        run_kept_q;
  logic        queue_free;
  logic        admit;
  logic        keep;
  logic        beat_end;
  logic        push;
  logic        close;

  assign queue_free = ~queue_count_q[5];
  assign admit      = queue_free & (~dropping_q | beat_sof_q);
  assign keep       = beat_valid_q & (beat_start_q ? admit : run_kept_q);
  assign beat_end   = beat_valid_q & ~next_continues;
  assign push       = keep & beat_start_q;
  assign close      = keep & beat_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping_q     <= 1'b0;
      run_kept_q     <= 1'b0;
      queue_overflow <= 1'b0;
    end else begin
      queue_overflow <= beat_valid_q & beat_start_q & ~admit;
      if (beat_valid_q & beat_start_q) begin
        run_kept_q <= admit;
        if (!admit) begin
          dropping_q <= 1'b1;
        end else if (beat_sof_q) begin
          dropping_q <= 1'b0;
        end
      end
    end
  end

  // RUN QUEUE
  logic [4:0]  tail_q;
  logic [4:0]  run_entry_q;
  logic [4:0]  close_entry;
  logic [10:0] entry_start [QUEUE_DEPTH];
  logic [10:0] entry_end   [QUEUE_DEPTH];
  logic        entry_sof   [QUEUE_DEPTH];
  logic        entry_last  [QUEUE_DEPTH];
  logic        entry_closed_q [QUEUE_DEPTH];
  logic        free;                          // release from QUEUE RELEASE

  assign close_entry = beat_start_q ? tail_q : run_entry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q        <= 5'd0;
      run_entry_q   <= 5'd0;
      queue_count_q <= 6'd0;
    end else begin
      if (push) begin
        tail_q      <= tail_q + 5'd1;
        run_entry_q <= tail_q;
      end
      queue_count_q <= queue_count_q + {5'd0, push} - {5'd0, free};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && (tail_q == 5'(i))) begin
        entry_start[i] <= write_time_q;
        entry_sof[i]   <= beat_sof_q;
      end
      if (close && (close_entry == 5'(i))) begin
        entry_end[i]  <= write_time_q;
        entry_last[i] <= beat_last_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry_closed_q[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (close && (close_entry == 5'(i))) begin
          entry_closed_q[i] <= 1'b1;
        end else if (push && (tail_q == 5'(i))) begin
          entry_closed_q[i] <= 1'b0;
        end
      end
    end
  end

  // WORD WRITE REQUEST
  logic [10:0] write_word_q;
  logic        write_request;
  logic [63:0] write_data;
  logic        write_upper;

  assign write_request = keep & ~beat_half_q;
  assign write_data    = {edge_data, beat_data_q};
  assign write_upper   = next_continues;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word_q <= 11'd0;
    end else if (write_request) begin
      write_word_q <= write_word_q + 11'd1;
    end
  end

  // SCHEDULER
  // Replays the runs SCHEDULE_LAG cycles after they were written, one beat a cycle. A run can
  // end in every cycle, so the head entry is selected by a one-hot pointer that a pop rotates,
  // and a flag on each entry tells whether it still waits, which keeps counters out of the loop.
  logic [31:0] head_select_q;
  logic        entry_waiting_q [QUEUE_DEPTH];
  logic        in_run_q;
  logic        start_hit;
  logic        end_hit;
  logic        schedule_beat;
  logic [10:0] head_start;
  logic [10:0] head_end;
  logic        head_sof;
  logic        head_last;
  logic        head_closed;
  logic        head_waiting;

  always_comb begin
    head_start   = 11'd0;
    head_end     = 11'd0;
    head_sof     = 1'b0;
    head_last    = 1'b0;
    head_closed  = 1'b0;
    head_waiting = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_start   = head_start | ({11{head_select_q[i]}} & entry_start[i]);
      head_end     = head_end | ({11{head_select_q[i]}} & entry_end[i]);
      head_sof     = head_sof | (head_select_q[i] & entry_sof[i]);
      head_last    = head_last | (head_select_q[i] & entry_last[i]);
      head_closed  = head_closed | (head_select_q[i] & entry_closed_q[i]);
      head_waiting = head_waiting | (head_select_q[i] & entry_waiting_q[i]);
    end
  end

  assign start_hit     = head_waiting & ~in_run_q & (head_start == schedule_time_q);
  assign schedule_beat = in_run_q | start_hit;
  assign end_hit       = schedule_beat & head_closed & (head_end == schedule_time_q);

  logic event_valid_q;
  logic event_sof_q;
  logic event_last_q;
  logic event_end_q;
  logic event_half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_select_q <= 32'd1;
      in_run_q      <= 1'b0;
      event_valid_q <= 1'b0;
      event_sof_q   <= 1'b0;
      event_last_q  <= 1'b0;
      event_end_q   <= 1'b0;
      event_half_q  <= 1'b0;
    end else begin
      if (end_hit) begin
        head_select_q <= {head_select_q[30:0], head_select_q[31]};
      end
      in_run_q      <= schedule_beat & ~end_hit;
      event_valid_q <= schedule_beat;
      event_sof_q   <= start_hit & head_sof;
      event_last_q  <= end_hit & head_last;
      event_end_q   <= end_hit;
      event_half_q  <= in_run_q & ~event_half_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry_waiting_q[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push && (tail_q == 5'(i))) begin
          entry_waiting_q[i] <= 1'b1;
        end else if (end_hit && head_select_q[i]) begin
          entry_waiting_q[i] <= 1'b0;
        end
      end
    end
  end

  // OUTPUT POSITION
  logic [9:0]  out_col_q;
  logic [11:0] out_row_q;
  logic [9:0]  out_col;
  logic [11:0] out_row;

  assign out_col      = event_sof_q ? 10'd0 : out_col_q;
  assign out_row      = event_sof_q ? 12'd0 : out_row_q;
  assign pre_sof_next = event_sof_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_col_q <= 10'd0;
      out_row_q <= 12'd0;
      pre_valid <= 1'b0;
      pre_sof   <= 1'b0;
    end else begin
      pre_valid <= event_valid_q;
      pre_sof   <= event_sof_q;
      if (event_valid_q) begin
        if (event_last_q) begin
          out_col_q <= 10'd0;
          out_row_q <= out_row + 12'd1;
        end else begin
          out_col_q <= out_col + 10'd1;
          out_row_q <= out_row;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pre_col <= out_col;
    pre_row <= out_row;
  end

  // QUEUE RELEASE
  // An entry is released when its last beat has left the output port, three cycles late to
  // line up with the admission check, which sees beats three cycles after the port
  logic [FREE_LAG-1:0] free_pipe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pipe_q <= '0;
    end else begin
      free_pipe_q <= {free_pipe_q[FREE_LAG-2:0], event_end_q};
    end
  end

  assign free = free_pipe_q[FREE_LAG-1];

  // READ REQUEST
  // pre_valid and pre_sof double as the first event stage, and the release pipe carries run ends
  logic        stage1_last_q;
  logic        stage1_half_q;
  logic        stage2_valid_q;
  logic        stage2_sof_q;
  logic        stage2_last_q;
  logic        stage2_half_q;
  logic        stage2_end;
  logic [10:0] read_ptr_q;
  logic        read_request_q;
  logic [10:0] read_word_q;

  assign stage2_end = free_pipe_q[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_last_q  <= 1'b0;
      stage1_half_q  <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage2_sof_q   <= 1'b0;
      stage2_last_q  <= 1'b0;
      stage2_half_q  <= 1'b0;
      read_ptr_q     <= 11'd0;
      read_request_q <= 1'b0;
      read_word_q    <= 11'd0;
    end else begin
      stage1_last_q  <= event_last_q;
      stage1_half_q  <= event_half_q;
      stage2_valid_q <= pre_valid;
      stage2_sof_q   <= pre_sof;
      stage2_last_q  <= stage1_last_q;
      stage2_half_q  <= stage1_half_q;
      read_request_q <= stage2_valid_q & ~stage2_half_q;
      read_word_q    <= read_ptr_q;
      if (stage2_valid_q & (stage2_half_q | stage2_end)) begin
        read_ptr_q <= read_ptr_q + 11'd1;
      end
    end
  end

  // BANK ARBITRATION
  // A write that meets the read on its bank waits one cycle in the hold register. The read of
  // the next cycle is on the next bank, so the held write never meets a read twice.
  logic        conflict;
  logic [3:0]  hold_bank_q;
  logic [10:0] hold_word_q;
  logic [63:0] hold_data_q;
  logic        hold_upper_q;

  assign conflict = write_request & read_request_q & (write_word_q[1:0] == read_word_q[1:0]);

  // The hold register loads every cycle, and the one-hot hold_bank_q marks the cycles in which it counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_bank_q  <= 4'd0;
      hold_word_q  <= 11'd0;
      hold_upper_q <= 1'b0;
    end else begin
      hold_bank_q  <= {4{conflict}} & (4'd1 << write_word_q[1:0]);
      hold_word_q  <= write_word_q;
      hold_upper_q <= write_upper;
    end
  end

  always_ff @(posedge clk) begin
    hold_data_q <= write_data;
  end

  // BANKS
  logic [3:0]  bank_read;
  logic [3:0]  bank_hold;
  logic [3:0]  bank_write;
  logic [63:0] bank_rdata [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        request;
    logic [7:0]  address;
    logic [63:0] wdata;
    logic        upper;

    assign bank_read[b]  = read_request_q & (read_word_q[1:0] == 2'(b));
    assign bank_hold[b]  = hold_bank_q[b];
    assign bank_write[b] = write_request & ~conflict & (write_word_q[1:0] == 2'(b));
    assign request       = bank_read[b] | bank_hold[b] | bank_write[b];
    assign address       = bank_read[b] ? read_word_q[9:2] : (bank_hold[b] ? hold_word_q[9:2] : write_word_q[9:2]);
    assign wdata         = bank_hold[b] ? hold_data_q : write_data;
    assign upper         = bank_hold[b] ? hold_upper_q : write_upper;

    svc_sram_256x64 u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .req          (request),
      .we           (~bank_read[b]),
      .addr         (address),
      .wdata        (wdata),
      .wmask        ({{32{upper}}, {32{1'b1}}}),
      .rdata        (bank_rdata[b]),
      .bist_en      (bist_en),
      .bist_req     (bist_req),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_check   (bist_check),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[b])
    );
  end

  // READ DATA SELECT
  // The banks span the whole north band, so no cycle carries both the select and the read word
  // across it. Each bank keeps its own registered copy of the select and puts its beat, or zero,
  // into a register beside it, and the read beat register only ORs the four.
  logic [1:0]  select_bank_q [3];
  logic        select_half_q [3];
  logic [3:0]  local_select_q;
  logic [3:0]  local_half_q;
  logic [31:0] bank_beat_q [4];
  logic [31:0] read_beat_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        select_bank_q[i] <= 2'd0;
        select_half_q[i] <= 1'b0;
      end
      local_select_q <= 4'd0;
      local_half_q   <= 4'd0;
    end else begin
      select_bank_q[0] <= read_ptr_q[1:0];
      select_half_q[0] <= stage2_half_q;
      for (int i = 1; i < 3; i++) begin
        select_bank_q[i] <= select_bank_q[i-1];
        select_half_q[i] <= select_half_q[i-1];
      end
      for (int b = 0; b < 4; b++) begin
        local_select_q[b] <= (select_bank_q[2] == 2'(b));
        local_half_q[b]   <= select_half_q[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!local_select_q[b]) begin
        bank_beat_q[b] <= 32'd0;
      end else if (local_half_q[b]) begin
        bank_beat_q[b] <= bank_rdata[b][63:32];
      end else begin
        bank_beat_q[b] <= bank_rdata[b][31:0];
      end
    end
    read_beat_q <= bank_beat_q[0] | bank_beat_q[1] | bank_beat_q[2] | bank_beat_q[3];
  end

  // ALIGNMENT
  // Flags run from the read request to the blend input, data from the read beat register
  localparam int FLAG_STAGES = 6 + ALIGN_STAGES;

  logic        flag_valid_q [FLAG_STAGES];
  logic        flag_sof_q   [FLAG_STAGES];
  logic        flag_last_q  [FLAG_STAGES];
  logic [31:0] align_data_q [ALIGN_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FLAG_STAGES; i++) begin
        flag_valid_q[i] <= 1'b0;
        flag_sof_q[i]   <= 1'b0;
        flag_last_q[i]  <= 1'b0;
      end
    end else begin
      flag_valid_q[0] <= stage2_valid_q;
      flag_sof_q[0]   <= stage2_sof_q;
      flag_last_q[0]  <= stage2_last_q;
      for (int i = 1; i < FLAG_STAGES; i++) begin
        flag_valid_q[i] <= flag_valid_q[i-1];
        flag_sof_q[i]   <= flag_sof_q[i-1];
        flag_last_q[i]  <= flag_last_q[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    align_data_q[0] <= read_beat_q;
    for (int i = 1; i < ALIGN_STAGES; i++) begin
      align_data_q[i] <= align_data_q[i-1];
    end
  end

  assign tractor_valid = flag_valid_q[FLAG_STAGES-1];
  assign tractor_sof   = flag_sof_q[FLAG_STAGES-1];
  assign tractor_last  = flag_last_q[FLAG_STAGES-1];
  assign tractor_data  = align_data_q[ALIGN_STAGES-1];

  // ASSERTIONS
  // Words are written and read in order, so word j may be written only once word j-1024 has been read
  logic [10:0] unread_q;
  logic [10:0] unread;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unread_q <= 11'd0;
    end else if (read_request_q) begin
      unread_q <= read_word_q + 11'd1;
    end
  end

  assign unread = read_request_q ? (read_word_q + 11'd1) : unread_q;

  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    one_request_per_bank: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({bank_read[b], bank_hold[b], bank_write[b]}))
      else $error("bank %0d has two requests in one cycle", b);
  end

  new_write_not_over_unread: assert property (@(posedge clk) disable iff (!rst_n)
    (write_request & ~conflict) |-> ((write_word_q - unread) < 11'd1024))
    else $error("word %0d overwrites an unread word", write_word_q);

  held_write_not_over_unread: assert property (@(posedge clk) disable iff (!rst_n)
    (|hold_bank_q) |-> ((hold_word_q - unread) < 11'd1024))
    else $error("held word %0d overwrites an unread word", hold_word_q);

  push_into_free_entry: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> !entry_waiting_q[tail_q])
    else $error("run pushed over waiting entry %0d", tail_q);

  queue_within_depth: assert property (@(posedge clk) disable iff (!rst_n)
    queue_count_q <= 6'(QUEUE_DEPTH))
    else $error("run queue count %0d", queue_count_q);

endmodule
