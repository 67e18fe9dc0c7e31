source flow/setup.tcl

# TRAILER FENCE
# Exclusive region: every cell of u_trl is placed inside it and no other cell is.
source $build/plan_boxes.tcl
lassign [lmap value $trailer_box {dbu $value}] x_min y_min x_max y_max

set region [odb::dbRegion_create $block PD_TRL]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x_min $y_min $x_max $y_max
set group [odb::dbGroup_create $region PD_TRL]

set members 0
foreach inst [$block getInsts] {
    if {[string match "u_trl.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr members
    }
}
puts "regions: $members cells of u_trl fenced into PD_TRL"
if {$members == 0} {
    error "regions: no cell matches u_trl.*"
}

save_stage 3_regions
