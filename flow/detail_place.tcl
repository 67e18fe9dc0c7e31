source flow/setup.tcl
source flow/domains.tcl

# LEGAL PLACES
assign_added_cells
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

save_stage 9_placed
