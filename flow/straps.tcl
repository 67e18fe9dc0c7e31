source flow/setup.tcl

set reports $build/reports
file mkdir $reports

# TRAILER STRAPS
# The trailer's supply comes up from the south spine through its TopMetal1
# straps, and its static drop reached 1.62% at the edge unit near the
# region's north end (run 026), against 1.6%. TopMetal1 holds only supply
# wires, so every VDD_TRL strap is widened there alone, up to 20 um and at
# least 8 um from any other net's TopMetal1 shape. Vias and the lower layers
# stay as they are, and so do the cells and the signal routing. The wider
# metal adds capacitance to the Metal5 wires below it: at 28 um the drop
# read 1.42% but setup lost 0.021 ns at sign-off and failed, at 20 um 1.53%
# and 0.007 ns.
set block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set strap_target [dbu 20.0]
set strap_gap [dbu 8.0]
set strap_floor [dbu 200.0]

set others {}
foreach name {VDD_AON VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $top_metal} {
                lappend others [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}

set changes {}
set added_area 0.0
foreach swire [[$block findNet VDD_TRL] getSWires] {
    foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $top_metal || [$wire getDY] < $strap_floor || [$wire getDX] >= $strap_target} {
            continue
        }
        lassign [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] x_min y_min x_max y_max
        set grow [expr {($strap_target - ($x_max - $x_min)) / 2}]
        set left [expr {$x_min - $grow}]
        set right [expr {$x_max + $grow}]
        foreach box $others {
            lassign $box other_x_min other_y_min other_x_max other_y_max
            if {$other_y_max + $strap_gap <= $y_min || $other_y_min - $strap_gap >= $y_max} {
                continue
            }
            if {$other_x_max <= $x_min} {
                set left [expr {max($left, $other_x_max + $strap_gap)}]
            } elseif {$other_x_min >= $x_max} {
                set right [expr {min($right, $other_x_min - $strap_gap)}]
            }
        }
        set left [expr {min($left, $x_min)}]
        set right [expr {max($right, $x_max)}]
        if {$left < $x_min || $right > $x_max} {
            lappend changes [list $swire $wire $left $y_min $right $y_max]
            set added_area [expr {$added_area + (($right - $left) - ($x_max - $x_min)) * double($y_max - $y_min)}]
        }
    }
}
foreach change $changes {
    lassign $change swire wire left y_min right y_max
    odb::dbSBox_destroy $wire
    odb::dbSBox_create $swire $top_metal $left $y_min $right $y_max STRIPE
}
set widened [llength $changes]
puts [format "straps: %d VDD_TRL straps widened on TopMetal1, %.0f um2 added" $widened [expr {$added_area / $::dbu / $::dbu}]]
if {$widened == 0} {
    error "straps: no VDD_TRL strap was widened"
}

# CHECKS
drt::check_drc -output_file $reports/straps_drc.rpt
set drc_count [llength [regexp -all -inline -line {^violation type} [exec cat $reports/straps_drc.rpt]]]
save_stage 15_straps
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $build/15_straps.v

set summary [open $reports/straps_summary.txt w]
puts $summary "straps_widened $widened"
puts $summary "drc_violations $drc_count"
close $summary
puts [exec cat $reports/straps_summary.txt]
