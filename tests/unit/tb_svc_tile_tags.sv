// Unit test of every tile tag's owner, row stamp, kill and frame clear.
module tb_svc_tile_tags;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic            clear_all = 1'b0;
  logic            clear_frame = 1'b0;
  logic            clear_owner = 1'b0;
  logic            clear_pending = 1'b0;
  logic            kill = 1'b0;
  logic            kill_owner = 1'b0;
  logic [2:0]      kill_row = '0;
  logic            read_owner = 1'b0;
  logic [3:0][5:0] read_index = '0;
  logic [3:0][2:0] read_tag = '0;
  logic [3:0]      read_hit;
  logic            walk_owner = 1'b0;
  logic [2:0]      walk_row = '0;
  logic [3:0][5:0] walk_index = '0;
  logic [3:0][2:0] walk_tag = '0;
  logic [3:0]      walk_miss;
  logic [3:0]      walk_busy;
  logic [3:0]      walk_set = '0;
  logic [3:0]      walk_touch = '0;
  logic            fill_done = 1'b0;
  logic [7:0]      fill_slot = '0;
  logic            fill_ok = 1'b1;

  svc_tile_tags u_tags (.*);

  int errors = 0;

  task automatic check(input string what, input int group, input int entry, input logic got, input logic want);
    if (got !== want) begin
      $display("ERROR group %0d entry %0d: %s is %b, expected %b", group, entry, what, got, want);
      errors++;
    end
  endtask

  task automatic step();
    @(posedge clk);
    #1;
    walk_set    = '0;
    walk_touch  = '0;
    kill        = 1'b0;
    clear_frame = 1'b0;
    clear_all   = 1'b0;
    fill_done   = 1'b0;
  endtask

  // Points both lookups of a group at one entry.
  task automatic look(input int group, input int entry, input logic [2:0] tag, input logic owner);
    walk_index[group] = 6'(entry);
    walk_tag[group]   = tag;
    walk_owner        = owner;
    read_index[group] = 6'(entry);
    read_tag[group]   = tag;
    read_owner        = owner;
    #1;
  endtask

  task automatic set_entry(input int group, input int entry, input logic [2:0] tag, input logic owner,
                           input logic [2:0] row);
    look(group, entry, tag, owner);
    walk_row        = row;
    walk_set[group] = 1'b1;
    step();
    fill_slot = {2'(group), 6'(entry)};
    fill_done = 1'b1;
    step();
  endtask

  task automatic present(input string what, input int group, input int entry, input logic [2:0] tag,
                         input logic owner, input logic want);
    look(group, entry, tag, owner);
    check({what, ": read hit"}, group, entry, read_hit[group], want);
    check({what, ": walk miss"}, group, entry, walk_miss[group], ~want);
  endtask

  initial begin
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    step();

    for (int g = 0; g < 4; g++) begin
      for (int e = 0; e < 64; e++) begin
        logic       owner;
        logic [2:0] tag;
        logic [2:0] row;
        owner = 1'(e);
        tag   = 3'(e + g);
        row   = 3'(e * 3 + g);

        // A kill of the stamped row frees the slot, also with the walker pointed at it
        set_entry(g, e, tag, owner, row);
        present("after the fill", g, e, tag, owner, 1'b1);
        look(g, e, tag, ~owner);
        check("other owner's read hit", g, e, read_hit[g], 1'b0);
        check("other owner's walk busy", g, e, walk_busy[g], 1'b1);
        check("other owner's walk miss", g, e, walk_miss[g], 1'b0);
        look(g, e, tag + 3'd1, owner);
        check("other tag's walk miss", g, e, walk_miss[g], 1'b1);
        look(g, e, tag, owner);
        kill_owner = ~owner;
        kill_row   = row;
        kill       = 1'b1;
        step();
        present("after a kill of the other owner", g, e, tag, owner, 1'b1);
        kill_owner = owner;
        kill_row   = row + 3'd1;
        kill       = 1'b1;
        step();
        present("after a kill of another row", g, e, tag, owner, 1'b1);
        kill_row = row;
        kill     = 1'b1;
        step();
        present("after a kill of its row", g, e, tag, owner, 1'b0);

        // A touch moves the stamp, and a second set writes its own stamp
        set_entry(g, e, tag, owner, row + 3'd2);
        walk_row      = row + 3'd5;
        walk_touch[g] = 1'b1;
        step();
        kill_owner = owner;
        kill_row   = row + 3'd2;
        kill       = 1'b1;
        step();
        present("after a kill of the row before the touch", g, e, tag, owner, 1'b1);
        kill_row = row + 3'd5;
        kill     = 1'b1;
        step();
        present("after a kill of the touched row", g, e, tag, owner, 1'b0);

        // A pending slot outlives a kill, and a frame clear takes only its owner's slots
        look(g, e, tag, owner);
        walk_row    = row;
        walk_set[g] = 1'b1;
        step();
        kill_owner = owner;
        kill_row   = row;
        kill       = 1'b1;
        step();
        check("pending walk miss after a kill", g, e, walk_miss[g], 1'b0);
        check("pending walk busy after a kill", g, e, walk_busy[g], 1'b0);
        fill_slot = {2'(g), 6'(e)};
        fill_done = 1'b1;
        step();
        present("after the pending fill", g, e, tag, owner, 1'b1);
        clear_owner = ~owner;
        clear_frame = 1'b1;
        step();
        present("after the other owner's clear", g, e, tag, owner, 1'b1);
        clear_owner = owner;
        clear_frame = 1'b1;
        step();
        present("after its owner's clear", g, e, tag, owner, 1'b0);
      end
    end

    if (errors == 0) begin
      $display("PASS tb_svc_tile_tags");
    end else begin
      $display("FAIL tb_svc_tile_tags: %0d errors", errors);
    end
    $finish;
  end

endmodule
