source flow/setup.tcl
source flow/domains.tcl

set reports $build/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]

# WEAK DRIVERS ON FAILING PATHS
# The routed repair leaves cells of the smallest drive, flip-flops among
# them, driving long wires on the worst paths: the edge unit's state register
# (a sg13g2_sdfrbpq_1) held 178 fF at 1.1 ns of slew and an o21ai_1 before
# a polar bank's mask register 125 fF at 1.2 ns, which cost release 1.9's
# layout 0.52 ns of setup at sign-off. Each driver of the smallest size on a
# path that misses by less than the margin, and whose net holds more than
# 60 fF on the slow wires, gets a strong buffer beside it, and the touched
# nets are routed again, in up to four rounds.
set margin 0.05
set load_floor 0.060
set block [ord::get_db_block]
set group [$block findGroup PD_TRL]
set region_box [lindex [[$block findRegion PD_TRL] getBoundaries] 0]

remove_fillers
set index 0
for {set round 1} {$round <= 4} {incr round} {
    extract_parasitics -ext_model_file $rules_slow -for_timing
    set weak {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 \
            -slack_max $margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {![string match sg13g2_*_1 [get_property [get_lib_cells -of_objects $cell] name]]} {
                continue
            }
            if {[get_property [get_nets -of_objects $pin] capacitance] > $load_floor} {
                lappend weak [sta::sta_to_db_pin $pin]
            }
        }
    }
    set weak [lsort -unique $weak]
    puts "eco_drivers: round $round, [llength $weak] drivers of the smallest size over [format %.0f [expr {$load_floor * 1000}]] fF on paths within $margin ns"

    if {[llength $weak] == 0} {
        break
    }
    global_route -start_incremental
    set touched {}
    set added {}
    foreach iterm $weak {
        set inst [$iterm getInst]
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set name weak_drive_$index
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -location [list [um $x] [um $y]] \
            -buffer_name $name -net_name ${name}_net
        foreach load [[$iterm getNet] getITerms] {
            set buffer [$load getInst]
            if {$buffer eq $inst} {
                continue
            }
            lappend added $buffer
            if {[in_trailer $inst] && [$buffer getGroup] eq "NULL"} {
                $group addInst $buffer
            }
            foreach other [$buffer getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                    lappend touched [$other getNet]
                }
            }
        }
        puts "eco_drivers: $name beside [$inst getName]"
        incr index
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    connect_supplies
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -verbose 0
}

# FILLERS
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$region_box xMin] && $x < [$region_box xMax] && $y >= [$region_box yMin] && $y < [$region_box yMax]} {
        $group addInst $inst
    }
}
connect_supplies

# CHECKS
check_placement -verbose
drt::check_drc -output_file $reports/eco_drivers_drc.rpt
set drc_count [llength [regexp -all -inline -line {^violation type} [exec cat $reports/eco_drivers_drc.rpt]]]
save_stage 14_drivers
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $build/14_drivers.v

extract_parasitics -ext_model_file $rules_slow -for_timing
set setup_slow [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
set summary [open $reports/eco_drivers_summary.txt w]
puts $summary "drc_violations $drc_count"
puts $summary [format "func_setup_wns_slow_ns %.3f" $setup_slow]
close $summary
puts [exec cat $reports/eco_drivers_summary.txt]
