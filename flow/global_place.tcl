source flow/setup.tcl
source flow/domains.tcl

# NETLIST BOUNDARY
# Every instance made from here on has a larger id, which is how the domain
# script tells added cells from the netlist's own.
set last_id 0
foreach inst [$block getInsts] {
    set last_id [expr {max($last_id, [$inst getId])}]
}
odb::dbIntProperty_create $block netlist_last_id $last_id

# GLOBAL PLACEMENT
estimate_parasitics -placement
global_placement -timing_driven -routability_driven -density 0.70 -pad_left 1 -pad_right 1
assign_added_cells

save_stage 7_global
