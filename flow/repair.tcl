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

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $::clock_ports} {
        return NULL
    }
    return $net
}

proc buffered {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return 0
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    return [expr {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]}]
}

# buffer_ports leaves alone an input that the timing-driven placement has
# already buffered, although such a port can drive logic beside those buffers
# (axi_rdata[50] in a trial layout). It gets a buffer in front of every load.
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
    set net [port_net $bterm]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [buffered $net]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -location [list [um $x] [um $y]] \
        -buffer_name port_buffer_$added -net_name port_buffer_${added}_net
    puts "port [$bterm getName]: buffer added in front of its loads"
    incr added
}
assign_added_cells

# The wire between a port and its buffer is kept as it is. In a trial layout,
# setup repair at the clock tree stage took the buffer of fabric_rst_n away and
# drove a multiplexer straight from the port, which sign-off's port buffer
# check fails.
set port_nets 0
foreach bterm [$block getBTerms] {
    set net [port_net $bterm]
    if {$net ne "NULL" && [buffered $net]} {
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
