// Tile port between the remapper and the AXI4 read bus, with its flush across both resets.
module svc_tile_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_fabric,
  input  logic        fabric_rst_n,
  input  logic        test_mode,

  // REMAPPER SIDE
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [25:0] req_addr,      // byte address bits 31:6
  input  logic [7:0]  req_slot,
  output logic        fill_valid,
  input  logic        fill_ready,
  output logic [63:0] fill_data,
  output logic [7:0]  fill_slot,
  output logic [2:0]  fill_word,
  output logic        fill_last,
  output logic        fill_error,
  output logic        port_ready,
  output logic        axi_error,

  // AXI READ PORT
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  output logic        port_idle
);

  localparam int REQ_BITS  = 34;
  localparam int FILL_BITS = 77;

  // CROSSING SIGNALS
  logic core_up_fabric;      // clk_fabric, rst_n synchronized
  logic fabric_up_core;      // clk, falls at once with fabric_rst_n
  logic fabric_en_q;         // clk_fabric, port running
  logic fabric_en_core;
  logic core_ack_q;          // clk, core pointers are clear
  logic core_ack_fabric;

  // The core reset reaches the fabric side's enables only as a synchronized level, so that an
  // address and its valid are always loaded together. The core reset clears the request FIFO's
  // write pointer at once, so that pointer crosses in three stages, one more than this level,
  // and the fabric side stops popping before it can see the pointer move.
  svc_sync u_core_up_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (rst_n),
    .q     (core_up_fabric)
  );

  svc_reset_sync u_fabric_up_sync (
    .clk       (clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_up_core)
  );

  svc_sync u_fabric_en_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_en_q),
    .q     (fabric_en_core)
  );

  svc_sync u_core_ack_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (core_ack_q),
    .q     (core_ack_fabric)
  );

  // CORE SIDE STATE
  // The acknowledge trails the pointer clear by two cycles, so the fabric side never sees it ahead of the cleared pointers.
  logic run_q;
  logic clear_q;
  logic clear_delay_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q         <= 1'b0;
      clear_q       <= 1'b0;
      clear_delay_q <= 1'b0;
      core_ack_q    <= 1'b0;
    end else begin
      run_q         <= fabric_up_core & fabric_en_core;
      clear_q       <= fabric_up_core & ~fabric_en_core & ~run_q;
      clear_delay_q <= clear_q;
      core_ack_q    <= clear_delay_q & clear_q;
    end
  end

  assign port_ready = run_q;

  // REQUEST FIFO
  logic                req_full;
  logic                req_empty;
  logic                req_pop;
  logic [REQ_BITS-1:0] req_head;

  svc_async_fifo #(
    .WIDTH      (REQ_BITS),
    .DEPTH_LOG2 (2),
    .WR_STAGES  (3)
  ) u_req_fifo (
    .wr_clk   (clk),
    .wr_rst_n (rst_n),
    .wr_clear (~run_q),
    .wr_en    (req_valid & run_q),
    .wr_data  ({req_addr, req_slot}),
    .wr_full  (req_full),
    .wr_space (),
    .rd_clk   (clk_fabric),
    .rd_rst_n (fabric_rst_n),
    .rd_clear (~fabric_en_q),
    .rd_en    (req_pop),
    .rd_data  (req_head),
    .rd_empty (req_empty)
  );

  assign req_ready = run_q & ~req_full;

  // READ FIFO
  logic                 fill_full;
  logic [4:0]           fill_space;
  logic                 fill_empty;
  logic                 fill_push;
  logic                 fill_pop;
  logic [FILL_BITS-1:0] fill_in;
  logic [FILL_BITS-1:0] fill_head;

  svc_async_fifo #(
    .WIDTH      (FILL_BITS),
    .DEPTH_LOG2 (4)
  ) u_fill_fifo (
    .wr_clk   (clk_fabric),
    .wr_rst_n (fabric_rst_n),
    .wr_clear (~fabric_en_q),
    .wr_en    (fill_push),
    .wr_data  (fill_in),
    .wr_full  (fill_full),
    .wr_space (fill_space),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_clear (~run_q),
    .rd_en    (fill_pop),
    .rd_data  (fill_head),
    .rd_empty (fill_empty)
  );

  // FILL STAGE
  // The read FIFO stands by the AXI pins and the tile cache at the far side of the trailer, so
  // each beat crosses in a register stage of its own. A skid register takes the beat read while
  // the stage is held, and the FIFO is read only while the skid register is free, which keeps
  // the remapper's ready away from the FIFO's pointers.
  logic                 stage_valid_q;
  logic [FILL_BITS-1:0] stage_q;
  logic                 skid_valid_q;
  logic [FILL_BITS-1:0] skid_q;
  logic                 stage_load;

  assign fill_pop   = run_q & ~fill_empty & ~skid_valid_q;
  assign stage_load = ~stage_valid_q | fill_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      skid_valid_q  <= 1'b0;
    end else if (!run_q) begin
      stage_valid_q <= 1'b0;
      skid_valid_q  <= 1'b0;
    end else if (stage_load) begin
      stage_valid_q <= skid_valid_q | fill_pop;
      skid_valid_q  <= 1'b0;
    end else if (fill_pop) begin
      skid_valid_q  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_q <= skid_valid_q ? skid_q : fill_head;
    end
    if (fill_pop && !stage_load) begin
      skid_q <= fill_head;
    end
  end

  assign fill_valid = stage_valid_q;
  assign {fill_data, fill_slot, fill_word, fill_last, fill_error} = stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
    end else begin
      axi_error <= fill_valid & fill_ready & fill_error;
    end
  end

  // FABRIC SIDE STATE
  // The port starts only when no beat is owed and the core side has cleared its pointers.
  logic       arvalid_q;
  logic [6:0] owed_q;
  logic       ar_done;
  logic       beat;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_en_q <= 1'b0;
    end else if (fabric_en_q) begin
      fabric_en_q <= core_up_fabric;
    end else begin
      fabric_en_q <= core_up_fabric & core_ack_fabric & ~arvalid_q & (owed_q == 7'd0);
    end
  end

  // ADDRESS CHANNEL
  logic [25:0] araddr_q;
  logic [7:0]  arslot_q;

  assign req_pop = fabric_en_q & core_up_fabric & ~arvalid_q & ~req_empty & (owed_q <= 7'd56);
  assign ar_done = arvalid_q & axi_arready;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      arvalid_q <= 1'b0;
    end else if (req_pop) begin
      arvalid_q <= 1'b1;
    end else if (ar_done) begin
      arvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (req_pop) begin
      {araddr_q, arslot_q} <= req_head;
    end
  end

  assign axi_araddr  = {araddr_q, 6'd0};
  assign axi_arlen   = 8'd7;
  assign axi_arvalid = arvalid_q;

  // OWED BEATS
  // Ready is registered for the port budget. It looks for room for nine words, because one beat can
  // still be taken in the cycle that the register hides.
  logic rready_q;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      rready_q <= 1'b1;
    end else begin
      rready_q <= ~fabric_en_q | (fill_space >= 5'd9);
    end
  end

  assign axi_rready = rready_q;
  assign beat       = axi_rvalid & axi_rready;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      owed_q <= 7'd0;
    end else begin
      owed_q <= owed_q + (ar_done ? 7'd8 : 7'd0) - (beat ? 7'd1 : 7'd0);
    end
  end

  // SLOT QUEUE
  // Bursts come back in order, so the slot of each beat is the oldest one still open.
  logic [7:0] slot_q [8];
  logic [3:0] slot_head_q;
  logic [3:0] slot_tail_q;
  logic [2:0] word_q;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      slot_head_q <= 4'd0;
      slot_tail_q <= 4'd0;
      word_q      <= 3'd0;
    end else if (!fabric_en_q) begin
      slot_head_q <= 4'd0;
      slot_tail_q <= 4'd0;
      word_q      <= 3'd0;
    end else begin
      if (ar_done) begin
        slot_tail_q <= slot_tail_q + 4'd1;
      end
      if (beat) begin
        word_q <= axi_rlast ? 3'd0 : word_q + 3'd1;
      end
      if (beat && axi_rlast) begin
        slot_head_q <= slot_head_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (ar_done) begin
      slot_q[slot_tail_q[2:0]] <= arslot_q;
    end
  end

  // The read pointer of a core side in reset can reach wr_full with core_up_fabric, a cycle
  // before fabric_en_q falls.
  assign fill_push = fabric_en_q & core_up_fabric & beat;
  assign fill_in   = {axi_rdata, slot_q[slot_head_q[2:0]], word_q, axi_rlast, axi_rresp != 2'b00};

  // IDLE LEVEL
  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      port_idle <= 1'b1;
    end else begin
      port_idle <= (owed_q == 7'd0) & ~arvalid_q & (~fabric_en_q | req_empty);
    end
  end

  // ASSERTIONS
  arvalid_held: assert property (@(posedge clk_fabric) disable iff (!fabric_rst_n)
    axi_arvalid && !axi_arready |=> axi_arvalid && $stable(axi_araddr))
    else $error("axi_arvalid or axi_araddr changed before axi_arready");

  at_most_eight: assert property (@(posedge clk_fabric) disable iff (!fabric_rst_n)
    owed_q <= 7'd64)
    else $error("more than 8 bursts outstanding");

  skid_behind_stage: assert property (@(posedge clk) disable iff (!rst_n)
    skid_valid_q |-> stage_valid_q)
    else $error("fill skid register holds a beat with the stage empty");

  no_fill_overflow: assert property (@(posedge clk_fabric) disable iff (!fabric_rst_n)
    fill_push |-> !fill_full)
    else $error("beat taken with the read FIFO full");

endmodule
