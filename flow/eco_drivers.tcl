source flow/setup.tcl
source flow/domains.tcl

set reports $build/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set group [$block findGroup PD_TRL]
set region_box [lindex [[$block findRegion PD_TRL] getBoundaries] 0]


# BUFFER REMOVAL
proc take_out {buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {[llength [$output getBTerms]] > 0} {
        error "eco_drivers: [$buffer getName] drives a port"
    }

    # The tree's cells and nets are marked dont_touch, which holds the
    # connection edits too, so the marks are lifted around them.
    set marks [dict create]
    foreach object [concat [list $buffer $input $output] [lmap load [$output getITerms] {$load getInst}]] {
        dict set marks $object [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    foreach load [$output getITerms] {
        if {[$load getInst] ne $buffer} {
            $load disconnect
            $load connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    dict for {object mark} $marks {
        if {$object ne $buffer && $object ne $output} {
            $object setDoNotTouch $mark
        }
    }
}

remove_fillers

# EARLY LAUNCH
# The tree's balance pads each branch with delay buffers to the latest
# arrival seen at global route. After routing, a leaf of the correlator's
# template registers ended 0.45 ns later than the column registers that its
# paths reach, which failed setup there. The delay buffers ahead of the
# registers that start failing paths are taken out one at a time while the
# hold from those registers at the fast corner and the setup into them keep
# their margins, and only as many as the worst path needs.
set hold_keep 0.03
set setup_keep 0.20
set launch_target 0.10

proc clock_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return ""
}

proc leaf_sinks {inst} {
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {$cell eq $inst || [$load isOutputSignal]} {
                continue
            }
            if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
                lappend sinks $cell
            } else {
                set sinks [concat $sinks [leaf_sinks $cell]]
            }
        }
    }
    return $sinks
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
}

proc pin_arrival {inst corner} {
    set pin [get_pins "[$inst getName]/[[[output_pin $inst] getMTerm] getName]"]
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp -line {^\(clk_core \^\) r (\S+):(\S+) f} $text -> early late] && [string is double -strict $late]} {
        return $late
    }
    error "eco_drivers: no clock arrival at [$inst getName]"
}

proc worst_slack {delay corner option pins} {
    set paths [find_timing_paths -path_delay $delay -corner $corner $option $pins -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

proc sink_pin {sink name} {
    if {$name eq "clock"} {
        return [get_pins "[$sink getName]/[[[clock_pin $sink] getMTerm] getName]"]
    }
    foreach iterm [$sink getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            return [get_pins "[$sink getName]/D"]
        }
    }
    return ""
}

# Each failing path's start register names the run of delay buffers that
# lies nearest above it in the tree.
extract_parasitics -ext_model_file $rules_slow -for_timing
set chains {}
set start_slack [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    set start [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$start eq "" || $start eq "NULL"} {
        continue
    }
    set register [$start getInst]
    set pin [clock_pin $register]
    if {$pin eq "" || [dict exists $start_slack $register]} {
        continue
    }
    dict set start_slack $register [get_property $path slack]
    set delays {}
    set driver [clock_driver $pin]
    while {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        if {[string match clk_core_delay* [$driver getName]]} {
            lappend delays $driver
        } elseif {[llength $delays] > 0} {
            break
        }
        set driver [clock_driver [input_pin $driver]]
    }
    if {[llength $delays] > 0} {
        lappend chains [list $register $delays]
    }
}

# Every delay and slack is read before the first buffer is taken out, the
# setup figures on the slow wires and the hold figures on the fast ones.
set below [dict create]
set margins [dict create]
foreach corner {slow fast} {
    extract_parasitics -ext_model_file [set rules_$corner] -for_timing
    foreach chain $chains {
        foreach buffer [lindex $chain 1] {
            if {![dict exists $below $buffer]} {
                dict set below $buffer [leaf_sinks $buffer]
            }
            set upstream [clock_driver [input_pin $buffer]]
            dict set margins $buffer $corner [expr {[pin_arrival $buffer $corner] - [pin_arrival $upstream $corner]}]
            foreach sink [dict get $below $buffer] {
                if {[dict exists $margins $sink $corner]} {
                    continue
                }
                if {$corner eq "slow"} {
                    set data [sink_pin $sink data]
                    dict set margins $sink slow [expr {$data eq "" ? 1e9 : [worst_slack max slow -to $data]}]
                } else {
                    dict set margins $sink fast [worst_slack min fast -from [sink_pin $sink clock]]
                }
            }
        }
    }
}

# A buffer goes when every register below it keeps its margins after all
# the buffers taken out above and below it.
set plans {}
set gained [dict create]
foreach chain [lsort -real -index 2 [lmap chain $chains {list {*}$chain [dict get $start_slack [lindex $chain 0]]}]] {
    lassign $chain register delays slack
    set taken 0
    foreach buffer $delays {
        set now [expr {[dict exists $gained $register] ? [dict get $gained $register slow] : 0.0}]
        if {$slack + $now >= $launch_target} {
            break
        }
        if {$buffer in $plans} {
            continue
        }
        set slow [dict get $margins $buffer slow]
        set fast [dict get $margins $buffer fast]
        set fits 1
        foreach sink [dict get $below $buffer] {
            set sink_slow [expr {[dict exists $gained $sink] ? [dict get $gained $sink slow] : 0.0}]
            set sink_fast [expr {[dict exists $gained $sink] ? [dict get $gained $sink fast] : 0.0}]
            if {[dict get $margins $sink fast] - $sink_fast - $fast < $hold_keep
                    || [dict get $margins $sink slow] - $sink_slow - $slow < $setup_keep} {
                set fits 0
                break
            }
        }
        if {!$fits} {
            break
        }
        foreach sink [dict get $below $buffer] {
            foreach corner {slow fast} {
                set old [expr {[dict exists $gained $sink $corner] ? [dict get $gained $sink $corner] : 0.0}]
                dict set gained $sink $corner [expr {$old + [dict get $margins $buffer $corner]}]
            }
        }
        lappend plans $buffer
        incr taken
    }
    set now [expr {[dict exists $gained $register] ? [dict get $gained $register slow] : 0.0}]
    puts [format "eco_drivers: %s starts a path at %.3f ns; %d of the %d delay buffers above it out, %.3f ns earlier at slow" \
        [$register getName] $slack $taken [llength $delays] $now]
}

if {[llength $plans] > 0} {
    global_route -start_incremental
    set clock_nets {}
    foreach buffer $plans {
        lappend clock_nets [[[input_pin $buffer] getNet] getName]
        puts "eco_drivers: [$buffer getName] taken out of the clock tree"
        take_out $buffer
    }
    foreach name [lsort -unique $clock_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -verbose 0
}

# WEAK DRIVERS ON FAILING PATHS
# The routed repair leaves weak drivers on long wires on the worst paths: the
# edge unit's state register (a sg13g2_sdfrbpq_1) held 178 fF at 1.1 ns of
# slew before a polar bank's mask register, which cost release 1.9's layout
# of 5549b8c 0.52 ns of setup at sign-off, and at 2cef57e a sg13g2_buf_2 of
# the correlator's template tree held 369 fF at 1.16 ns, with a22oi_1 and
# buf_2 drivers of 40 to 120 fF on the same paths. Each driver on a path that
# misses by less than the margin gets a strong buffer beside it when its net
# holds over 30 fF and its output slews slower than the slew limit on the
# slow wires, or when it is of the smallest size and its net holds more than
# 60 fF. Loads over 200 fF get a buf_16. The touched nets are routed again,
# in up to four rounds.
set margin 0.05
set load_floor 0.060
set slew_limit 0.25
set slew_load 0.030
set heavy_load 0.200

# A buffer that the legalizer can place only far from its driver, in a full
# part of the trailer, lengthens the driver's wire instead of taking its
# load, so it is taken out again. A driver is tried once.
set move_limit 20.0
set treated [dict create]


set index 0
for {set round 1} {$round <= 4} {incr round} {
    extract_parasitics -ext_model_file $rules_slow -for_timing
    set weak {}
    set loads [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 \
            -slack_max $margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
            set iterm [sta::sta_to_db_pin $pin]
            if {[string match sg13g2_buf_16 $master]
                    || [dict exists $treated [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
                continue
            }
            set load [get_property [get_nets -of_objects $pin] capacitance]
            if {([string match sg13g2_*_1 $master] && $load > $load_floor)
                    || (![string match sg13g2_buf_8 $master] && $load > $slew_load
                        && [get_property $pin slew_max] > $slew_limit)} {
                lappend weak $iterm
                dict set loads $iterm $load
            }
        }
    }
    set weak [lsort -unique $weak]
    puts "eco_drivers: round $round, [llength $weak] weak drivers on paths within $margin ns"

    if {[llength $weak] == 0} {
        break
    }
    global_route -start_incremental
    set touched {}
    set added {}
    set drivers [dict create]
    foreach iterm $weak {
        set inst [$iterm getInst]
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set name weak_drive_$index
        set buffer_cell [expr {[dict get $loads $iterm] > $heavy_load ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
        dict set treated [$inst getName]/[[$iterm getMTerm] getName] 1
        # A driver placed outside its own domain, such as an always-on buffer
        # moved out of the trailer, gets no buffer at its place.
        if {[catch {insert_buffer -net [$net getName] -buffer_cell $buffer_cell -location [list [um $x] [um $y]] \
                -buffer_name $name -net_name ${name}_net} message]} {
            puts "eco_drivers: [$inst getName] left as it is: $message"
            continue
        }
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
                    lappend touched [[$other getNet] getName]
                }
            }
        }
        dict set drivers [lindex $added end] $inst
        puts "eco_drivers: $name ($buffer_cell) beside [$inst getName]"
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
    dict for {buffer driver} $drivers {
        lassign [$buffer getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        set moved [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
        if {$moved > $move_limit} {
            puts [format "eco_drivers: %s taken out, placed %.0f um from %s" [$buffer getName] $moved [$driver getName]]
            take_out $buffer
        }
    }
    connect_supplies
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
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
extract_parasitics -ext_model_file $rules_fast -for_timing
set hold_fast [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]
set summary [open $reports/eco_drivers_summary.txt w]
puts $summary "drc_violations $drc_count"
puts $summary [format "func_setup_wns_slow_ns %.3f" $setup_slow]
puts $summary [format "func_hold_wns_fast_ns %.3f" $hold_fast]
close $summary
puts [exec cat $reports/eco_drivers_summary.txt]
