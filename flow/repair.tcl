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
