source flow/setup.tcl
source flow/domains.tcl
source flow/trees_placed.tcl

set reports $build/reports
file mkdir $reports

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# LAYER ADJUSTMENTS
# Nearly all overflow is horizontal, on Metal3 and Metal5, along the cache
# column; the vertical layers are used to a third at most. The horizontal
# layers keep a smaller reserve than the vertical ones.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.30
set_global_routing_layer_adjustment Metal5 0.20

# GLOBAL ROUTE
sta::redirect_string_begin
global_route -allow_congestion -congestion_report_file $reports/groute_congestion.rpt -verbose
set route_log [sta::redirect_string_end]
puts $route_log
set overflow unknown
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow

# REPAIR ON THE GLOBAL ROUTES
# Setup and hold are repaired once more under the functional constraints with
# the wires as routed, and the nets that repair touched are routed again.
read_sdc $::env(FLOW_FUNC_SDC)
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.02 -skip_last_gasp
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.03
place_added_cells

# TIE CELLS AT THE SRAMS
# Repair gives every tied SRAM pin a tie cell of its own, 1,800 cells in the
# SRAMs' pin rows, where they crowd the registers at the pins and the wires
# that reach them. Each macro's tied pins are given one tie cell for every
# eight neighbours instead, set beside them. A tie then drives at most about
# 100 um of wire, well inside the pins' 0.6 ns slew limit.
set pins_per_tie 8
set ties_before 0
set ties_after 0
set trailer_group [$block findGroup PD_TRL]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
    set tied [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                dict lappend tied [[[$driver getInst] getMaster] getName] [list $iterm [$driver getInst]]
            }
        }
    }
    set box [$macro getBBox]
    dict for {master_name entries} $tied {
        set master [$db findMaster $master_name]
        set old_ties [lsort -unique [lmap entry $entries {lindex $entry 1}]]
        incr ties_before [llength $old_ties]
        set ordered [lsort -integer -index 0 [lmap entry $entries {
            set pin [[lindex $entry 0] getBBox]
            list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] [lindex $entry 0]
        }]]
        for {set first 0} {$first < [llength $ordered]} {incr first $pins_per_tie} {
            set part [lrange $ordered $first [expr {$first + $pins_per_tie - 1}]]
            set name "[$macro getName]_[string range $master_name 7 end]_$first"
            set tie [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            foreach mterm_iterm [$tie getITerms] {
                if {[$mterm_iterm isOutputSignal]} {
                    $mterm_iterm connect $net
                }
            }
            foreach entry $part {
                [lindex $entry 2] disconnect
                [lindex $entry 2] connect $net
            }
            set x [expr {[tcl::mathop::+ {*}[lmap entry $part {lindex $entry 0}]] / [llength $part]}]
            set y [expr {[tcl::mathop::+ {*}[lmap entry $part {lindex $entry 1}]] / [llength $part]}]
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - [$master getHeight]}]
            } else {
                set y [$box yMax]
            }
            $tie setLocation [expr {$x - [$master getWidth] / 2}] $y
            $tie setPlacementStatus PLACED
            if {[in_trailer $macro]} {
                $trailer_group addInst $tie
            }
            incr ties_after
        }
        foreach old $old_ties {
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
                    set old_net [$iterm getNet]
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $old
                odb::dbNet_destroy $old_net
            }
        }
    }
}
connect_supplies
detailed_placement
check_placement -verbose
puts "ties: $ties_before tie cells at the SRAM pins became $ties_after"

global_route -end_incremental -allow_congestion

# FINAL GLOBAL ROUTE
# Repair changes about a thousand nets, and routing those alone leaves them on
# whatever edges are still free: 6 tracks over capacity in run 019, whose
# first route had 2. The whole design is routed again on the final netlist,
# and the guides that detailed routing follows come from that route. The
# router writes no congestion report for a route without overflow, so the
# earlier routes' report is removed first.
file delete $reports/groute_congestion.rpt
sta::redirect_string_begin
global_route -allow_congestion -congestion_report_file $reports/groute_congestion.rpt -verbose
set reroute_log [sta::redirect_string_end]
puts $reroute_log
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $reroute_log -> overflow
# After a clean last route the file can still hold the incremental route's
# edges (8 in run 021), so it is emptied: it lists only what the guides keep.
if {$overflow eq "0"} {
    close [open $reports/groute_congestion.rpt w]
}
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(FLOW_SDC)

# ANTENNAS
# The kit's diode is kept from synthesis and repair, and only antenna repair
# places it. A diode joins the domain whose rows it stands in.
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -ratio_margin 10
set_dont_use sg13g2_antennanp
set region_box [lindex [[$block findRegion PD_TRL] getBoundaries] 0]
set last_id [[odb::dbIntProperty_find $block netlist_last_id] getValue]
set group [$block findGroup PD_TRL]
set diodes 0
foreach inst [$block getInsts] {
    if {[$inst getId] <= $last_id || [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
        continue
    }
    incr diodes
    lassign [$inst getLocation] x y
    set inside [expr {$x >= [$region_box xMin] && $x < [$region_box xMax] \
        && $y >= [$region_box yMin] && $y < [$region_box yMax]}]
    set member [expr {[$inst getGroup] ne "NULL"}]
    if {$inside && !$member} {
        $group addInst $inst
    } elseif {!$inside && $member} {
        $group removeInst $inst
    }
}
connect_supplies
puts "antennas: $diodes diodes"
check_placement -verbose
set antenna_count [check_antennas -report_file $reports/antennas.rpt]

save_stage 11_groute
write_guides $build/11_groute.guide

# REPORTS
estimate_parasitics -global_routing
report_clock_skew > $reports/groute_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
    > $reports/groute_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/groute_hold_fast.rpt
set summary [open $reports/groute_summary.txt w]
puts $summary "global_route_overflow $overflow"
puts $summary "antenna_diodes $diodes"
puts $summary "antenna_violations $antenna_count"
report_stage_timing $summary
close $summary
puts [exec cat $reports/groute_summary.txt]
