// Tile cache tags in four parity groups, with one lookup port a group for the reader and for the walker.
module svc_tile_tags (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            clear_all,
  input  logic            clear_frame,     // every slot of one frame
  input  logic            clear_owner,
  input  logic            clear_pending,

  // ROWS LEFT BY THE READER
  input  logic            kill,
  input  logic            kill_owner,
  input  logic [2:0]      kill_row,

  // READER LOOKUP
  input  logic            read_owner,
  input  logic [3:0][5:0] read_index,
  input  logic [3:0][2:0] read_tag,
  output logic [3:0]      read_hit,

  // WALKER LOOKUP AND ALLOCATION
  input  logic            walk_owner,
  input  logic [2:0]      walk_row,
  input  logic [3:0][5:0] walk_index,
  input  logic [3:0][2:0] walk_tag,
  output logic [3:0]      walk_miss,     // neither present nor on its way, and the slot is free to take
  output logic [3:0]      walk_busy,     // the slot holds a tile that another request still needs
  input  logic [3:0]      walk_set,
  input  logic [3:0]      walk_touch,

  // FILL COMPLETION
  input  logic            fill_done,
  input  logic [7:0]      fill_slot,
  input  logic            fill_ok
);

  localparam logic [1:0] ABSENT  = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] PRESENT = 2'd2;

  logic [1:0] state_q [4][64];
  logic [2:0] tag_q   [4][64];
  logic       owner_q [4][64];
  logic [2:0] row_q   [4][64];     // last overlay row whose walk needed the tile

  // STATE
  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar e = 0; e < 64; e++) begin : g_entry
      logic set_here;
      logic touch_here;
      logic fill_here;
      logic kill_here;

      assign set_here   = walk_set[g] && (walk_index[g] == 6'(e));
      assign touch_here = walk_touch[g] && (walk_index[g] == 6'(e));
      assign fill_here  = fill_done && (fill_slot == {2'(g), 6'(e)});
      assign kill_here  = kill && (state_q[g][e] == PRESENT) && (owner_q[g][e] == kill_owner) && (row_q[g][e] == kill_row);

      // A pending slot is never killed, because its fill is still owed to it. A frame's clear drops its
      // pending slots, whose fills the remapper then discards.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          state_q[g][e] <= ABSENT;
        end else if (clear_all) begin
          state_q[g][e] <= ABSENT;
        end else if (clear_frame && state_q[g][e] != ABSENT && owner_q[g][e] == clear_owner) begin
          state_q[g][e] <= ABSENT;
        end else if (clear_pending && state_q[g][e] == PENDING) begin
          state_q[g][e] <= ABSENT;
        end else if (set_here) begin
          state_q[g][e] <= PENDING;
        end else if (fill_here && state_q[g][e] == PENDING) begin
          state_q[g][e] <= fill_ok ? PRESENT : ABSENT;
        end else if (kill_here && !touch_here) begin
          state_q[g][e] <= ABSENT;
        end
      end

      always_ff @(posedge clk) begin
        if (set_here) begin
          tag_q[g][e]   <= walk_tag[g];
          owner_q[g][e] <= walk_owner;
        end
        if (set_here || touch_here) begin
          row_q[g][e] <= walk_row;
        end
      end
    end

    // LOOKUPS
    logic [1:0] read_state;
    logic [2:0] read_stored;
    logic       read_stored_owner;
    logic [1:0] walk_state;
    logic [2:0] walk_stored;
    logic       walk_own;

    assign read_state        = state_q[g][read_index[g]];
    assign read_stored       = tag_q[g][read_index[g]];
    assign read_stored_owner = owner_q[g][read_index[g]];
    assign walk_state        = state_q[g][walk_index[g]];
    assign walk_stored       = tag_q[g][walk_index[g]];
    assign walk_own          = (owner_q[g][walk_index[g]] == walk_owner);

    assign read_hit[g] = (read_state == PRESENT) && (read_stored == read_tag[g]) && (read_stored_owner == read_owner);

    // A pending slot is never taken over, so the last fill of a slot always belongs to its newest request.
    // A slot of the other frame is taken only once that frame's reader has left its row.
    assign walk_miss[g] = (walk_state == ABSENT)
                       || ((walk_state == PRESENT) && walk_own && (walk_stored != walk_tag[g]));
    assign walk_busy[g] = (walk_state != ABSENT) && !(walk_own && (walk_stored == walk_tag[g]))
                       && !walk_miss[g];
  end

endmodule
