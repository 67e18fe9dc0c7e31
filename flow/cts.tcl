source flow/setup.tcl
source flow/domains.tcl
source flow/fanout_trees.tcl
source flow/trees_placed.tcl

set reports $build/reports
file mkdir $reports

# CLOCK TREES
# clk_core reaches the registers through the two root gates, u_cg_aon for the
# always-on domain and u_cg_trl for the trailer, and the correlator and the
# remapper have gates of their own below u_cg_trl. The trees are built from
# the ports, so that the branches behind each gate are balanced against each
# other; trees built from the gates' outputs alone were 3.5 ns apart.
# Eight loads a net at most, the kit's fanout limit. The skew bound keeps the
# builder from spending skew on data paths, and the trees get no wider wires.
# The SRAMs are clocked 1.3 ns before their registers at the slow corner
# (about half as much at the fast one). Hold into their inputs, 0.41 ns at
# the fast corner, then needs no delay cells, which crowded the SRAM rows,
# and their read paths gain the same time.
set_tree_dont_touch 1
set_clock_latency -1.3 [get_pins -hierarchical {*/A_CLK */A_BIST_CLK}]

# The stream ports' registers are always-on, whose branches of the tree came
# out about 0.6 ns before the mean arrival of clk_core's registers, against
# the specification's 0.5 ns for port registers. They are clocked 0.4 ns later.
# The always-on scan chains' first and last registers are port registers as
# well (scan_in and scan_out are timed in every mode) and came out 0.63 ns
# early in run 013, so they get the same offset.
set port_registers {}
foreach pin [get_fanout -from [get_ports {in_* scan_in*}] -endpoints_only -flat] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [get_ports {out_* in_tready scan_out*}] -startpoints_only -flat] {
    if {![catch {get_cells -of_objects $pin} cell]} {
        lappend port_registers [get_full_name $cell]
    }
}
set port_registers [lsearch -all -inline -not -glob $port_registers u_trl.*]
set port_clock_pins {}
foreach name [lsort -unique $port_registers] {
    set clock_pin [get_pins -quiet "$name/CLK"]
    if {[llength $clock_pin] == 1} {
        lappend port_clock_pins $clock_pin
    }
}
puts "port registers: [llength $port_clock_pins] clocked later"
set_clock_latency 0.4 $port_clock_pins

# The fabric reset's synchronizer is clk_fabric's port register of fabric_rst_n.
# It stands apart from the other always-on clk_fabric registers, and its branch
# came out 0.54 ns after clk_fabric's mean arrival (limit 0.5 ns) in the layout
# of commit bd3a2a8, so it is clocked 0.4 ns earlier.
set_clock_latency -0.4 [get_pins -hierarchical {u_fabric_reset_sync.stage1_q*/CLK u_fabric_reset_sync.stage2_q*/CLK}]
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none -latency_as_skew

buffer_bare_clocks

# CLOCK GATE DRIVE
# The kit's clock gates come in one small drive. The builder left the trailer's
# gate 0.72 mm from the root buffer of the tree behind it, where the gate's
# output had a 0.95 ns slew and 0.72 ns of delay at the slow corner, which put
# the trailer's registers 0.7 ns after the always-on ones. A gate whose output
# wire reaches further than 100 um gets a strong buffer beside it.
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    lassign [$inst getLocation] gate_x gate_y
    set reach 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set reach [expr {max($reach, abs($x - $gate_x) + abs($y - $gate_y))}]
        }
    }
    puts [format "clock gate %s: output reaches %.0f um" [$inst getName] [um $reach]]
    if {[um $reach] > 100} {
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 -location [list [um $gate_x] [um $gate_y]] \
            -buffer_name [$inst getName]_drive -net_name [$net getName]_drive
    }
}

# LEGAL PLACES, EACH CELL IN ITS DOMAIN
place_added_cells

source flow/cts_finish.tcl
