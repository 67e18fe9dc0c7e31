source flow/setup.tcl
source flow/domains.tcl

# DESIGN RULES
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
assign_added_cells

# SETUP
# Ideal clocks until the tree is built; hold is repaired after it.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
assign_added_cells

save_stage 8_repair
