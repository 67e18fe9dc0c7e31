// Unit test of the tile tags' allocation, lookups, owner, row stamp, kill and clears.
module tb_svc_tile_tags;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic            clear_all = 1'b0;
  logic            clear_frame = 1'b0;
  logic            clear_owner = 1'b0;
  logic            clear_lent = 1'b0;
  logic            age_all = 1'b0;
  logic            clear_pending = 1'b0;
  logic            kill = 1'b0;
  logic            kill_owner = 1'b0;
  logic [3:0]      kill_row = '0;
  logic            read_owner = 1'b0;
  logic [3:0][6:0] read_key = '0;
  logic [3:0]      read_hit;
  logic [3:0][5:0] read_entry;
  logic            walk_owner = 1'b0;
  logic            walk_other = 1'b0;
  logic [3:0]      walk_row = '0;
  logic [3:0][6:0] walk_key = '0;
  logic [3:0]      walk_miss;
  logic [3:0]      walk_busy;
  logic [3:0][5:0] walk_entry;
  logic [3:0]      walk_set = '0;
  logic [3:0]      walk_touch = '0;
  logic            reserved = 1'b0;
  logic [7:0]      reserved_slot = '0;
  logic            fill_done = 1'b0;
  logic [7:0]      fill_slot = '0;
  logic            fill_ok = 1'b1;

  svc_tile_tags u_tags (.*);

  int errors = 0;

  task automatic check(input string what, input int group, input int entry, input int got, input int want);
    if (got != want) begin
      $display("ERROR group %0d entry %0d: %s is %0d, expected %0d", group, entry, what, got, want);
      errors++;
    end
  endtask

  task automatic step();
    @(posedge clk);
    #1;
    walk_set      = '0;
    walk_touch    = '0;
    kill          = 1'b0;
    clear_frame   = 1'b0;
    clear_all     = 1'b0;
    clear_pending = 1'b0;
    clear_lent    = 1'b0;
    age_all       = 1'b0;
    fill_done     = 1'b0;
    fill_ok       = 1'b1;
  endtask

  // KEYS
  // Each entry gets a key and owner of its own, so a wrong match shows.
  function automatic logic [6:0] key_of(input int group, input int entry);
    return 7'(entry);
  endfunction

  function automatic logic owner_of(input int entry);
    return 1'(entry ^ (entry >> 2));
  endfunction

  function automatic logic [3:0] row_of(input int group, input int entry);
    return 4'((entry * 3 + group) % 7);
  endfunction

  function automatic logic [3:0] next_row(input logic [3:0] row, input int rows);
    return 4'((int'(row) + rows) % 7);
  endfunction

  // Points both lookups of a group at one key.
  task automatic look(input int group, input logic [6:0] key, input logic owner);
    walk_key[group] = key;
    walk_owner      = owner;
    read_key[group] = key;
    read_owner      = owner;
    #1;
  endtask

  task automatic fill(input int group, input int entry, input logic ok);
    fill_slot = {2'(group), 6'(entry)};
    fill_ok   = ok;
    fill_done = 1'b1;
    step();
  endtask

  // Allocates a key in the entry the tags offer, which must be the expected one, and fills it. The
  // idle cycle first lets the tags choose among entries freed by the last step.
  task automatic take(input int group, input int entry, input logic [6:0] key, input logic owner,
                      input logic [3:0] row);
    step();
    look(group, key, owner);
    check("walk miss before the set", group, entry, int'(walk_miss[group]), 1);
    check("walk busy before the set", group, entry, int'(walk_busy[group]), 0);
    check("offered entry", group, entry, int'(walk_entry[group]), entry);
    walk_row        = row;
    walk_set[group] = 1'b1;
    step();
    check("walk miss while pending", group, entry, int'(walk_miss[group]), 0);
    check("walk busy while pending", group, entry, int'(walk_busy[group]), 0);
    check("walk entry while pending", group, entry, int'(walk_entry[group]), entry);
    check("read hit while pending", group, entry, int'(read_hit[group]), 0);
    fill(group, entry, 1'b1);
  endtask

  task automatic present(input string what, input int group, input int entry, input logic want);
    look(group, key_of(group, entry), owner_of(entry));
    check({what, ": read hit"}, group, entry, int'(read_hit[group]), int'(want));
    check({what, ": walk miss or busy"}, group, entry, int'(walk_miss[group] | walk_busy[group]), (want ? 0 : 1));
    if (want) begin
      check({what, ": read entry"}, group, entry, int'(read_entry[group]), entry);
      check({what, ": walk entry"}, group, entry, int'(walk_entry[group]), entry);
    end
  endtask

  task automatic kill_row_of(input logic owner, input logic [3:0] row);
    kill_owner = owner;
    kill_row   = row;
    kill       = 1'b1;
    step();
  endtask

  task automatic fill_group(input int group);
    for (int e = 0; e < 64; e++) begin
      take(group, e, key_of(group, e), owner_of(e), 4'd7);
      present("after its fill", group, e, 1'b1);
    end
  endtask

  initial begin
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    step();

    // An entry whose fill is owed is not offered to a new tile
    for (int g = 0; g < 4; g++) begin
      reserved      = 1'b1;
      reserved_slot = {2'(g), 6'd0};
      step();
      step();
      look(g, 7'h7f, 1'b0);
      check("offered entry beside a reserved one", g, 1, int'(walk_entry[g]), 1);
      reserved = 1'b0;
      step();
      step();
      look(g, 7'h7f, 1'b0);
      check("offered entry once the reservation ends", g, 0, int'(walk_entry[g]), 0);
    end

    for (int g = 0; g < 4; g++) begin
      // Entries are taken lowest first, and a full group refuses a new key and a key of the other owner
      fill_group(g);
      for (int e = 0; e < 64; e++) begin
        present("with the group full", g, e, 1'b1);
      end
      look(g, 7'h7f, 1'b0);
      check("new key's walk busy", g, 64, int'(walk_busy[g]), 1);
      check("new key's walk miss", g, 64, int'(walk_miss[g]), 0);
      look(g, key_of(g, 5), ~owner_of(5));
      check("other owner's read hit", g, 5, int'(read_hit[g]), 0);
      check("other owner's walk busy", g, 5, int'(walk_busy[g]), 1);

      // Every other entry keeps row 7, so only the entry under test is hit by a kill of rows 0 to 6
      for (int e = 0; e < 64; e++) begin
        logic       owner;
        logic [3:0] row;
        owner = owner_of(e);
        row   = row_of(g, e);

        // A kill of the stamped row frees the entry, which is then the one offered
        look(g, key_of(g, e), owner);
        walk_row      = row;
        walk_touch[g] = 1'b1;
        step();
        kill_row_of(~owner, row);
        present("after a kill of the other owner", g, e, 1'b1);
        kill_row_of(owner, next_row(row, 1));
        present("after a kill of another row", g, e, 1'b1);
        kill_row_of(owner, row);
        present("after a kill of its row", g, e, 1'b0);

        // A touch moves the stamp
        take(g, e, key_of(g, e), owner, next_row(row, 2));
        look(g, key_of(g, e), owner);
        walk_row      = next_row(row, 5);
        walk_touch[g] = 1'b1;
        step();
        kill_row_of(owner, next_row(row, 2));
        present("after a kill of the row before the touch", g, e, 1'b1);
        kill_row_of(owner, next_row(row, 5));
        present("after a kill of the touched row", g, e, 1'b0);

        // A pending entry outlives a kill, and a failed fill frees it
        step();
        look(g, key_of(g, e), owner);
        walk_row    = row;
        walk_set[g] = 1'b1;
        step();
        kill_row_of(owner, row);
        look(g, key_of(g, e), owner);
        check("pending walk miss after a kill", g, e, int'(walk_miss[g]), 0);
        check("pending walk busy after a kill", g, e, int'(walk_busy[g]), 0);
        fill(g, e, 1'b0);
        present("after a failed fill", g, e, 1'b0);
        take(g, e, key_of(g, e), owner, 4'd7);
        present("after the second fill", g, e, 1'b1);
      end

      // Among several free entries the lowest is offered
      for (int e = 9; e <= 40; e += 31) begin
        look(g, key_of(g, e), owner_of(e));
        walk_row      = 4'd3;
        walk_touch[g] = 1'b1;
        step();
        kill_row_of(owner_of(e), 4'd3);
      end
      look(g, 7'h7f, 1'b1);
      check("lowest free entry", g, 9, int'(walk_entry[g]), 9);
      take(g, 9, key_of(g, 9), owner_of(9), 4'd7);
      take(g, 40, key_of(g, 40), owner_of(40), 4'd7);

      // Two free entries of one block: only the lower is taken
      for (int e = 12; e >= 10; e -= 2) begin
        look(g, key_of(g, e), owner_of(e));
        walk_row      = 4'd3;
        walk_touch[g] = 1'b1;
        step();
        kill_row_of(owner_of(e), 4'd3);
      end
      take(g, 10, key_of(g, 10), owner_of(10), 4'd7);
      take(g, 12, key_of(g, 12), owner_of(12), 4'd7);

      // The same key under the other owner takes an entry of its own
      look(g, key_of(g, 20), owner_of(20));
      walk_row      = 4'd3;
      walk_touch[g] = 1'b1;
      step();
      kill_row_of(owner_of(20), 4'd3);
      take(g, 20, key_of(g, 7), ~owner_of(7), 4'd7);
      present("beside the other owner's copy", g, 7, 1'b1);
      look(g, key_of(g, 7), ~owner_of(7));
      check("other owner's copy read entry", g, 20, int'(read_entry[g]), 20);

      // A frame clear takes only its owner's entries, a pending clear only pending ones
      clear_owner = 1'b0;
      clear_frame = 1'b1;
      step();
      for (int e = 0; e < 64; e++) begin
        if (e != 20) begin
          present("after owner 0's clear", g, e, owner_of(e));
        end
      end
      look(g, key_of(g, 7), ~owner_of(7));
      check("other owner's copy after owner 0's clear", g, 20, int'(read_hit[g]), (owner_of(7) ? 0 : 1));
      look(g, 7'h7e, 1'b0);
      walk_set[g] = 1'b1;
      step();
      clear_pending = 1'b1;
      step();
      for (int e = 0; e < 64; e++) begin
        if (e != 20) begin
          present("after the pending clear", g, e, owner_of(e));
        end
      end
      look(g, 7'h7e, 1'b0);
      check("cleared pending key's walk miss", g, 0, int'(walk_miss[g]), 1);
      clear_all = 1'b1;
      step();
      for (int e = 0; e < 64; e++) begin
        present("after the clear of all", g, e, 1'b0);
      end

      // Allocations in back-to-back cycles take the lowest entries in turn
      step();
      for (int e = 0; e < 3; e++) begin
        look(g, 7'(100 + e), 1'b0);
        check("back-to-back walk miss", g, e, int'(walk_miss[g]), 1);
        check("back-to-back offered entry", g, e, int'(walk_entry[g]), e);
        walk_set[g] = 1'b1;
        step();
      end
      clear_all = 1'b1;
      step();

      // The other frame's entry serves a walk that may use it and is then lent. It outlives its owner's
      // kills, and the owner's clear with lending passes it to the other frame and frees the rest.
      take(g, 0, 7'h45, 1'b0, 4'd1);
      take(g, 1, 7'h46, 1'b0, 4'd1);
      look(g, 7'h45, 1'b1);
      check("other frame's walk without leave", g, 0, int'(walk_miss[g]), 1);
      check("other frame's read before the loan", g, 0, int'(read_hit[g]), 0);
      walk_other = 1'b1;
      #1;
      check("other frame's walk miss with leave", g, 0, int'(walk_miss[g] | walk_busy[g]), 0);
      check("other frame's walk entry", g, 0, int'(walk_entry[g]), 0);
      walk_row      = 4'd5;
      walk_touch[g] = 1'b1;
      step();
      walk_other = 1'b0;
      look(g, 7'h45, 1'b1);
      check("lent entry's walk miss for the other frame", g, 0, int'(walk_miss[g] | walk_busy[g]), 0);
      check("lent entry's walk entry for the other frame", g, 0, int'(walk_entry[g]), 0);
      check("lent entry's read hit for the other frame", g, 0, int'(read_hit[g]), 1);
      check("lent entry's read entry", g, 0, int'(read_entry[g]), 0);
      kill_row_of(1'b0, 4'd5);
      kill_row_of(1'b0, 4'd1);
      look(g, 7'h45, 1'b0);
      check("lent entry after its owner's kills", g, 0, int'(read_hit[g]), 1);
      look(g, 7'h46, 1'b0);
      check("unlent entry after its owner's kill", g, 1, int'(read_hit[g]), 0);
      take(g, 1, 7'h46, 1'b0, 4'd1);
      clear_owner = 1'b0;
      clear_lent  = 1'b1;
      clear_frame = 1'b1;
      step();
      look(g, 7'h45, 1'b1);
      check("passed entry's read hit", g, 0, int'(read_hit[g]), 1);
      check("passed entry's walk miss", g, 0, int'(walk_miss[g] | walk_busy[g]), 0);
      look(g, 7'h45, 1'b0);
      check("passed entry for its old owner", g, 0, int'(read_hit[g]), 0);
      look(g, 7'h46, 1'b0);
      check("unlent entry after the clear", g, 1, int'(read_hit[g]), 0);
      look(g, 7'h46, 1'b1);
      check("unlent entry after the clear, other frame", g, 1, int'(read_hit[g]), 0);
      check("unlent entry freed by the clear", g, 1, int'(walk_miss[g]), 1);
      // The other frame's touch left the owner's row stamp
      kill_row_of(1'b1, 4'd5);
      look(g, 7'h45, 1'b1);
      check("passed entry after a kill of the borrower's row", g, 0, int'(read_hit[g]), 1);
      kill_row_of(1'b1, 4'd1);
      look(g, 7'h45, 1'b1);
      check("passed entry after its new owner's kill", g, 0, int'(read_hit[g]), 0);

      // A tile requested before the last start of frame is not lent
      take(g, 0, 7'h48, 1'b0, 4'd1);
      age_all = 1'b1;
      step();
      look(g, 7'h48, 1'b1);
      walk_other = 1'b1;
      #1;
      check("aged entry for the other frame", g, 0, int'(walk_miss[g]), 1);
      walk_other = 1'b0;
      look(g, 7'h48, 1'b0);
      check("aged entry for its owner", g, 0, int'(read_hit[g]), 1);
      kill_row_of(1'b0, 4'd1);

      // A clear without lending frees a lent entry
      take(g, 0, 7'h45, 1'b0, 4'd1);
      look(g, 7'h45, 1'b1);
      walk_other    = 1'b1;
      walk_row      = 4'd2;
      walk_touch[g] = 1'b1;
      step();
      walk_other  = 1'b0;
      clear_owner = 1'b0;
      clear_frame = 1'b1;
      step();
      look(g, 7'h45, 1'b1);
      check("lent entry after a clear without lending", g, 0, int'(read_hit[g]), 0);
      clear_all = 1'b1;
      step();
    end

    if (errors == 0) begin
      $display("PASS tb_svc_tile_tags");
    end else begin
      $display("FAIL tb_svc_tile_tags: %0d errors", errors);
    end
    $finish;
  end

endmodule
