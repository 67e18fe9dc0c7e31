source flow/setup.tcl
source flow/domains.tcl

set reports $build/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]

# REPAIR ON THE ROUTED WIRES
# Setup, hold and the cells' limits are repaired on extracted wires, each
# round routed and extracted again, and a round that loses is undone. Each
# pass extracts one corner's wires: the slow corner's for setup and the
# limits, the fast corner's for hold. The fillers leave room for the new
# cells first and close the rows again after.
set setup_margin 0.02
remove_fillers
repair_routed_timing -rounds 4 -setup_margin $setup_margin -hold_margin 0.02 \
    -extract_args [list -ext_model_file $rules_slow]

# HOLD ON THE FAST WIRES
repair_routed_timing -rounds 2 -hold_margin 0.02 -skip_design \
    -extract_args [list -ext_model_file $rules_fast] -repair_args {-skip_last_gasp}

# SETUP AFTER THE HOLD CELLS
repair_routed_timing -rounds 2 -setup_margin $setup_margin -skip_hold \
    -extract_args [list -ext_model_file $rules_slow]

# THE OTHER MODES
# The rounds above work under the functional constraints. Sign-off times
# every mode, and a path that only another mode times went unrepaired: in
# shift, test_mode's reset multiplexer takes pwr_trl_good to the trailer's
# registers, and a trial layout of run 020 missed shift setup by 0.047 ns on
# it. Each other mode gets setup rounds on the slow wires and then hold
# rounds on the fast ones under its own constraints; a mode that meets both
# routes nothing. Case analysis outlives read_sdc, so the values that one
# mode's constraints set are taken off before the next mode's are read.
set mode_sdcs {}
foreach mode {shift mbist trl_off} {
    set sdc [file join [file dirname $::env(FLOW_FUNC_SDC)] $::env(FLOW_TOP)_$mode.sdc]
    if {![file exists $sdc]} {
        error "eco: no constraints for mode $mode ($sdc)"
    }
    lappend mode_sdcs $sdc
}
set mode_cases {}
rename set_case_analysis flow_set_case_analysis
proc set_case_analysis {value objects} {
    lappend ::mode_cases $objects
    flow_set_case_analysis $value $objects
}
proc use_mode {sdc} {
    foreach objects $::mode_cases {
        unset_case_analysis $objects
    }
    set ::mode_cases {}
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    puts "eco: constraints $sdc"
}
foreach sdc $mode_sdcs {
    use_mode $sdc
    repair_routed_timing -rounds 2 -setup_margin $setup_margin -skip_hold -skip_design \
        -extract_args [list -ext_model_file $rules_slow]
}
foreach sdc $mode_sdcs {
    use_mode $sdc
    repair_routed_timing -rounds 2 -hold_margin 0.02 -skip_design \
        -extract_args [list -ext_model_file $rules_fast] -repair_args {-skip_last_gasp}
}
use_mode $::env(FLOW_FUNC_SDC)
# Hold cells of the other modes can lie on functional paths.
repair_routed_timing -rounds 2 -setup_margin $setup_margin -skip_hold -skip_design \
    -extract_args [list -ext_model_file $rules_slow]

# DOMAINS OF THE NEW CELLS
# The trailer fence is exclusive, so new cells stand outside it unless they
# join it. Each takes the domain of the rows it stands in, and none that
# stands in the trailer may drive an always-on load other than an isolation
# clamp (u_clamp_*), whose output holds its value while the trailer is off.
set region_box [lindex [[$block findRegion PD_TRL] getBoundaries] 0]
set group [$block findGroup PD_TRL]
set last_id [[odb::dbIntProperty_find $block netlist_last_id] getValue]

proc inside_trailer {inst} {
    lassign [$inst getLocation] x y
    set box $::region_box
    return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}

proc join_domains {} {
    set hazards {}
    foreach inst [$::block getInsts] {
        if {[$inst getId] <= $::last_id || [[$inst getMaster] isBlock]} {
            continue
        }
        set inside [inside_trailer $inst]
        set member [expr {[$inst getGroup] ne "NULL"}]
        if {$inside && !$member} {
            $::group addInst $inst
        } elseif {!$inside && $member} {
            $::group removeInst $inst
        }
    }
    foreach inst [$::block getInsts] {
        if {[$inst getId] <= $::last_id || [[$inst getMaster] isBlock] || ![in_trailer $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && ![in_trailer [$load getInst]]
                    && ![string match u_clamp_* [[$load getInst] getName]]} {
                    lappend hazards $inst
                }
            }
        }
    }
    return [lsort -unique $hazards]
}

# SRAM INPUTS
# A repair cell on an SRAM's input net can be legalized far from a crowded
# pair row. In the layout of commit c163f71, three delay cells of the cache
# banks stood 190 um away above the column, and their A_DIN pins saw 1.3 ns of
# slew against the SRAMs' 0.60 ns. Hold into an SRAM can also miss at the slow
# corner alone, where the macros' hold times are longest (A_BM, -0.04 ns in
# that layout), while the repair above reads hold on the fast wires. Each such
# pin gets a cell of its own in the pair row in front of it, a buffer for
# slew or a delay cell for hold, and the touched nets are routed again.
set sram_slew_target [expr {0.85 * 0.5952}]   ;# the SRAMs' slow-corner limit
set sram_hold_margin 0.02

proc sram_pin_misses {} {
    set misses [dict create]
    extract_parasitics -ext_model_file $::rules_slow -for_timing
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin] == 1 && [get_property $pin slew_max] > $::sram_slew_target} {
                dict set misses $iterm slew
            }
        }
    }
    foreach {corner rules} [list slow $::rules_slow fast $::rules_fast] {
        extract_parasitics -ext_model_file $rules -for_timing
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::sram_hold_margin \
                          -group_path_count 2000 -endpoint_path_count 1] {
            set name [get_full_name [get_property $path endpoint]]
            set slash [string last / $name]
            set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
                continue
            }
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            if {$iterm ne "NULL" && ![dict exists $misses $iterm]} {
                dict set misses $iterm hold
            }
        }
    }
    return $misses
}

set sram_mends 0
for {set round 1} {$round <= 2} {incr round} {
    set misses [sram_pin_misses]
    puts "eco: round $round, [dict size $misses] SRAM input pins to mend: [dict values $misses]"
    if {[dict size $misses] == 0} {
        break
    }
    global_route -start_incremental
    set touched {}
    dict for {iterm kind} $misses {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        lassign [$iterm getAvgXY] found x y
        if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
            set y [expr {[$box yMin] - [dbu 6]}]
        } else {
            set y [expr {[$box yMax] + [dbu 6]}]
        }
        lappend touched [$iterm getNet]
        set cell [expr {$kind eq "slew" ? "sg13g2_buf_4" : "sg13g2_dlygate4sd1_1"}]
        set name sram_${kind}_$sram_mends
        insert_buffer -buffer_cell $cell \
            -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
            -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
        incr sram_mends
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[string match sram_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    lappend touched [$iterm getNet]
                }
            }
            if {[inside_trailer $inst] && [$inst getGroup] eq "NULL"} {
                $group addInst $inst
            }
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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
if {[dict size [sram_pin_misses]] > 0} {
    puts "eco: SRAM input pins still missing slew or hold after $sram_mends mends"
}

# A repair cell that the legalizer left in the trailer rows but that drives
# an always-on load other than a clamp would lose its supply with the
# trailer. It is moved out through the nearer fence side, and its nets are
# routed again. Moving the last buffer of a chain out makes the one before it
# drive an always-on load, so the step repeats, three times at most.
set hazards [join_domains]
set move_rounds 0
while {[llength $hazards] > 0 && $move_rounds < 3} {
    incr move_rounds
    puts "eco: [llength $hazards] new cells in the trailer drive always-on loads: [lmap inst $hazards {$inst getName}]"
    global_route -start_incremental
    set step [dbu 3.78]
    foreach inst $hazards {
        lassign [$inst getLocation] x y
        $group removeInst $inst
        if {[$region_box yMax] - $y < [$region_box xMax] - $x} {
            $inst setLocation $x [expr {[$region_box yMax] + $step}]
        } else {
            $inst setLocation [expr {[$region_box xMax] + 3 * $step}] $y
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $hazards $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $hazards {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -verbose 0
    set hazards [join_domains]
}
if {[llength $hazards] > 0} {
    error "eco: [llength $hazards] always-on loads still driven by new cells in the trailer"
}

# DRIVERS OF THE SMALLEST SIZE ON LONG WIRES
# A cell of the smallest drive may hold 300 fF. A correlator register drove
# 1.5 mm of wire to a buffer that the step above then moved out through the
# trailer's fence, 309 fF at sign-off, which the repair before it never saw
# (run 019). Each such driver whose net holds over 90% of that on the slow
# wires gets a strong buffer beside it, and the touched nets are routed
# again.
set load_target [expr {0.9 * 0.300}]
extract_parasitics -ext_model_file $rules_slow -for_timing
set heavy {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*_1 [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] == 1 && [get_property [get_nets -of_objects $pin] capacitance] > $load_target} {
            lappend heavy $iterm
        }
    }
}
puts "eco: [llength $heavy] drivers of the smallest size over [format %.0f [expr {$load_target * 1000}]] fF"
if {[llength $heavy] > 0} {
    global_route -start_incremental
    set touched {}
    set drive_buffers {}
    set index 0
    foreach iterm $heavy {
        set net [$iterm getNet]
        lappend touched $net
        lassign [$iterm getAvgXY] found x y
        set name load_drive_$index
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -location [list [um $x] [um $y]] \
            -buffer_name $name -net_name ${name}_net
        foreach load [[$iterm getNet] getITerms] {
            set buffer [$load getInst]
            if {$buffer eq [$iterm getInst]} {
                continue
            }
            foreach output [$buffer getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend touched [$output getNet]
                }
            }
            if {[inside_trailer $buffer] && [$buffer getGroup] eq "NULL"} {
                $group addInst $buffer
            }
            lappend drive_buffers $buffer
            puts "eco: [$buffer getName] drives the load of [[$iterm getInst] getName]"
        }
        lappend touched [$iterm getNet]
        incr index
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $drive_buffers && [$inst getPlacementStatus] eq "PLACED"} {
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
drt::check_drc -output_file $reports/eco_drc.rpt
set drc_count [llength [regexp -all -inline -line {^violation type} [exec cat $reports/eco_drc.rpt]]]
set antenna_count [check_antennas -report_file $reports/eco_antennas.rpt]

save_stage 13_eco
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $build/13_eco.v

# TIMING AS EXTRACTED
# Each corner is timed on its own wires, as sign-off times it.
extract_parasitics -ext_model_file $rules_slow -for_timing
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
    > $reports/eco_setup_slow.rpt
set setup_slow [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
extract_parasitics -ext_model_file $rules_fast -for_timing
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/eco_hold_fast.rpt
set hold_fast [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]

set summary [open $reports/eco_summary.txt w]
puts $summary "drc_violations $drc_count"
puts $summary "antenna_violations $antenna_count"
puts $summary [format "func_setup_wns_slow_ns %.3f" $setup_slow]
puts $summary [format "func_hold_wns_fast_ns %.3f" $hold_fast]
close $summary
puts [exec cat $reports/eco_summary.txt]
