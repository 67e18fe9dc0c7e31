source flow/setup.tcl
source flow/domains.tcl
source flow/fanout_trees.tcl

# TREES KEPT
# The scan enable and reset trees are kept as they were built. Repair would
# resize their buffers down, add repeaters that zigzag between the levels and,
# chasing the scan paths, string long rebuffer chains on them.
puts "trees: [set_tree_dont_touch 1] nets kept as they are"

# PORT BUFFERS
# Every signal port gets a buffer of its own beside it, so that the logic
# behind a port sees one known driver or load.
buffer_ports -inputs -outputs
assign_added_cells

# The wire between a port and its buffer is kept as it is. In a trial layout,
# setup repair at the clock tree stage took the buffer of fabric_rst_n away and
# drove a multiplexer straight from the port, which sign-off's port buffer
# check fails.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
        incr port_nets
    }
}
puts "port nets kept: $port_nets"

# DESIGN RULES
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
assign_added_cells

# SETUP
# Ideal clocks until the tree is built, and hold is repaired after it.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
set_tree_dont_touch 0
assign_added_cells

save_stage 8_repair
