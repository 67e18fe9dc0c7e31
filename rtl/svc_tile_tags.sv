// Tile cache tags: four parity groups of 64 fully associative entries, looked up by the reader and the walker.
module svc_tile_tags (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            clear_all,
  input  logic            clear_frame,     // every entry of one frame
  input  logic            clear_owner,
  input  logic            clear_lent,      // present entries lent to the other frame pass to it
  input  logic            age_all,         // a start of frame: every entry's tile may now be stale
  input  logic            clear_pending,

  // ROWS LEFT BY THE READER
  input  logic            kill,
  input  logic            kill_owner,
  input  logic [3:0]      kill_row,

  // READER LOOKUP
  input  logic            read_owner,
  input  logic [3:0][6:0] read_key,
  output logic [3:0]      read_hit,
  output logic [3:0][5:0] read_entry,

  // WALKER LOOKUP AND ALLOCATION
  input  logic            walk_owner,
  input  logic            walk_other,    // the other frame's entries hold the same map's tiles
  input  logic [3:0]      walk_row,
  input  logic [3:0][6:0] walk_key,
  output logic [3:0]      walk_miss,     // neither present nor on its way, and an entry is free
  output logic [3:0]      walk_busy,     // neither present nor on its way, and every entry is taken
  output logic [3:0][5:0] walk_entry,    // the entry that holds the tile, or the free entry it takes
  input  logic [3:0]      walk_set,
  input  logic [3:0]      walk_touch,

  // FILL COMPLETION
  input  logic            fill_done,
  input  logic [7:0]      fill_slot,
  input  logic            fill_ok,
  input  logic            reserved,      // an entry whose fill is owed may not be taken
  input  logic [7:0]      reserved_slot
);

  localparam logic [1:0] ABSENT  = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] PRESENT = 2'd2;

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [1:0]  state [64];
    logic [6:0]  key   [64];
    logic [63:0] owner;
    logic [63:0] lend;
    logic [63:0] fresh;
    logic [63:0] read_match;
    logic [63:0] walk_match;
    logic [63:0] free;
    logic [63:0] free_other;
    logic [63:0] free_below;
    logic [63:0] other_below;
    logic [63:0] fill_entry;
    logic [63:0] take_q;           // the free entry that the next new tile takes
    logic        take_ok_q;
    logic        walk_present;

    // MATCHES
    // An entry is never allocated while another entry that the frame may use holds its key, so at
    // most one entry matches. An entry lent to the other frame serves both, and the walker of either
    // frame finds it.
    for (genvar e = 0; e < 64; e++) begin : g_match
      assign read_match[e] = (state[e] == PRESENT) && ((owner[e] == read_owner) || lend[e])
                          && (key[e] == read_key[g]);
      assign walk_match[e] = (state[e] != ABSENT) && ((owner[e] == walk_owner) || lend[e] || (walk_other && fresh[e]))
                          && (key[e] == walk_key[g]);
      assign free[e]       = (state[e] == ABSENT) && !(reserved && reserved_slot == {2'(g), 6'(e)});
    end

    assign walk_present = |walk_match;
    assign read_hit[g]  = |read_match;
    assign walk_miss[g] = !walk_present && take_ok_q;
    assign walk_busy[g] = !walk_present && !take_ok_q;
    assign fill_entry   = (fill_done && fill_slot[7:6] == 2'(g)) ? (64'd1 << fill_slot[5:0]) : 64'd0;

    // NEXT FREE ENTRY
    // The entry for the next new tile is chosen a cycle ahead, so the walker's lookup does not wait
    // for a search of the free entries. Only an allocation takes a free entry, so the chosen one
    // stays free until it is taken. An entry freed in this cycle can be chosen from the next. The
    // search picks the lowest free entry of the lowest block of eight that has one, to keep it short.
    assign free_other = free & ~take_q;

    always_comb begin
      logic [7:0] block_free;
      logic [7:0] block_other;
      logic [7:0] block_first;
      logic [7:0] other_first;
      logic [7:0] free_seen;
      logic [7:0] other_seen;
      for (int b = 0; b < 8; b++) begin
        block_free[b]  = |free[8 * b +: 8];
        block_other[b] = |free_other[8 * b +: 8];
      end
      for (int b = 0; b < 8; b++) begin
        free_seen[b]  = |(block_free & ((8'd1 << b) - 8'd1));
        other_seen[b] = |(block_other & ((8'd1 << b) - 8'd1));
      end
      block_first = block_free & ~free_seen;
      other_first = block_other & ~other_seen;
      for (int b = 0; b < 8; b++) begin
        logic [7:0] seen;
        logic [7:0] seen_other;
        for (int i = 0; i < 8; i++) begin
          seen[i]       = |(free[8 * b +: 8] & ((8'd1 << i) - 8'd1));
          seen_other[i] = |(free_other[8 * b +: 8] & ((8'd1 << i) - 8'd1));
        end
        free_below[8 * b +: 8]  = ~({8{block_first[b]}} & ~seen);
        other_below[8 * b +: 8] = ~({8{other_first[b]}} & ~seen_other);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        take_q    <= 64'd1;
        take_ok_q <= 1'b1;
      end else if (walk_set[g]) begin
        take_q    <= free_other & ~other_below;
        take_ok_q <= (free_other != 64'd0);
      end else begin
        take_q    <= free & ~free_below;
        take_ok_q <= (free != 64'd0);
      end
    end

    // ENTRY NUMBERS
    always_comb begin
      read_entry[g] = 6'd0;
      walk_entry[g] = 6'd0;
      for (int e = 0; e < 64; e++) begin
        if (read_match[e]) begin
          read_entry[g] = read_entry[g] | 6'(e);
        end
        if (walk_present ? walk_match[e] : take_q[e]) begin
          walk_entry[g] = walk_entry[g] | 6'(e);
        end
      end
    end

    // STATE
    // Each entry's registers are declared in its own block, so that every flop keeps one name
    // from the RTL to the netlist.
    for (genvar e = 0; e < 64; e++) begin : g_entry
      logic [1:0] state_q;
      logic [6:0] key_q;
      logic       owner_q;
      logic [3:0] row_q;        // last overlay row whose walk needed the tile
      logic       lend_q;       // the other frame needs the tile too
      logic       new_q;        // requested after the last start of frame
      logic       set_here;
      logic       touch_here;
      logic       fill_here;
      logic       kill_here;
      logic       hand_here;

      assign state[e] = state_q;
      assign key[e]   = key_q;
      assign owner[e] = owner_q;
      assign lend[e]  = lend_q;
      assign fresh[e] = new_q;

      assign set_here   = walk_set[g] && take_q[e];
      assign touch_here = walk_touch[g] && walk_match[e];
      assign fill_here  = fill_entry[e];
      assign kill_here  = kill && (state_q == PRESENT) && (owner_q == kill_owner) && (row_q == kill_row) && !lend_q;
      assign hand_here  = clear_frame && clear_lent && (owner_q == clear_owner) && lend_q && (state_q == PRESENT);

      // A pending entry is never killed, because its fill is still owed to it. A frame's clear drops its
      // pending entries, whose fills the remapper then discards. A lent entry outlives its owner's kills
      // and passes to the other frame at the owner's clear.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          state_q <= ABSENT;
        end else if (clear_all) begin
          state_q <= ABSENT;
        end else if (clear_frame && state_q != ABSENT && owner_q == clear_owner && !hand_here) begin
          state_q <= ABSENT;
        end else if (clear_pending && state_q == PENDING) begin
          state_q <= ABSENT;
        end else if (set_here) begin
          state_q <= PENDING;
        end else if (fill_here && state_q == PENDING) begin
          state_q <= fill_ok ? PRESENT : ABSENT;
        end else if (kill_here && !touch_here) begin
          state_q <= ABSENT;
        end
      end

      // The other frame maps the tile to the same overlay rows, so its touch leaves the owner's row
      // stamp, which stays right for the borrower after the hand-over.
      always_ff @(posedge clk) begin
        if (set_here) begin
          key_q   <= walk_key[g];
          owner_q <= walk_owner;
        end else if (hand_here) begin
          owner_q <= ~clear_owner;
        end
        if (set_here || (touch_here && owner_q == walk_owner)) begin
          row_q <= walk_row;
        end
      end

      // Only a tile requested after the early frame's start of frame is current for it, because the
      // map may change at a start of frame.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          new_q <= 1'b0;
        end else if (set_here) begin
          new_q <= 1'b1;
        end else if (age_all) begin
          new_q <= 1'b0;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          lend_q <= 1'b0;
        end else if (set_here || hand_here) begin
          lend_q <= 1'b0;
        end else if (touch_here && owner_q != walk_owner) begin
          lend_q <= 1'b1;
        end
      end
    end
  end

endmodule
