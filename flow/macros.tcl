source flow/setup.tcl

# SRAM PLACES
set channels {}
exec $::env(PYTHON) flow/macros.py $build/inventory.json $build/plan.json $build/plan_macros.tcl $build/macros.json >@ stdout
source $build/plan_macros.tcl

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# CHANNELS
# Soft blockages keep the placer's logic out of the channels between SRAMs,
# while repair may still put buffers there.
foreach box $channels {
    lassign [lmap value $box {dbu $value}] x_min y_min x_max y_max
    set blockage [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
    $blockage setSoft
}

# ROWS UNDER THE SRAMS
cut_rows -halo_width_x 2.88 -halo_width_y 3.78

save_stage 2_macros
