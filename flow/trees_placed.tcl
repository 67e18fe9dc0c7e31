# ADDED CELLS IN THEIR DOMAIN
# Clock and repair buffers are placed where their loads are, which for an
# always-on buffer can be inside the trailer fence. Each added cell is set
# just inside its own domain before legalization, so that none is left where
# the legalizer cannot take it.
proc place_added_cells {} {
    set block [ord::get_db_block]
    assign_added_cells
    set box [lindex [[$block findRegion PD_TRL] getBoundaries] 0]
    set last_id [[odb::dbIntProperty_find $block netlist_last_id] getValue]
    set step [dbu 3.78]
    set moved_out 0
    set moved_in 0
    foreach inst [$block getInsts] {
        if {[$inst getId] <= $last_id || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set inside [expr {$x >= [$box xMin] && $x + $width <= [$box xMax] \
            && $y >= [$box yMin] && $y < [$box yMax]}]
        set member [in_trailer $inst]
        if {$member && !$inside} {
            # To the middle of its load pins, which all lie in the trailer
            set load_x {}
            set load_y {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        set pin [$load getBBox]
                        lappend load_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                        lappend load_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                    }
                }
            }
            if {[llength $load_x] > 0} {
                set x [expr {[tcl::mathop::+ {*}$load_x] / [llength $load_x]}]
                set y [expr {[tcl::mathop::+ {*}$load_y] / [llength $load_y]}]
            }
            set x [expr {min(max($x, [$box xMin] + $step), [$box xMax] - $width - $step)}]
            set y [expr {min(max($y, [$box yMin] + $step), [$box yMax] - 2 * $step)}]
            $inst setLocation $x $y
            incr moved_in
        } elseif {!$member && $inside} {
            # Out through the nearer of the fence's north and east sides
            if {[$box yMax] - $y < [$box xMax] - $x} {
                $inst setLocation $x [expr {[$box yMax] + $step}]
            } else {
                $inst setLocation [expr {[$box xMax] + 3 * $step}] $y
            }
            incr moved_out
        }
    }
    puts "domains: $moved_in added cells moved into PD_TRL, $moved_out out of it"
    detailed_placement
    check_placement -verbose
}

# STAGE TIMING
# Setup at the slow corner and hold at the fast one, under the flow's
# constraints and then the functional ones, in which scan_en and test_mode
# are 0. The functional constraints stay loaded.
proc worst_slack {kind corner} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack]
    if {[llength $paths] == 0} {
        return 0.0
    }
    return [get_property [lindex $paths 0] slack]
}

proc report_stage_timing {channel} {
    puts $channel [format "setup_wns_slow_ns %.3f" [worst_slack max slow]]
    puts $channel [format "setup_tns_slow_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $channel [format "hold_wns_fast_ns %.3f" [worst_slack min fast]]
    read_sdc $::env(FLOW_FUNC_SDC)
    puts $channel [format "func_setup_wns_slow_ns %.3f" [worst_slack max slow]]
    puts $channel [format "func_setup_tns_slow_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $channel [format "func_hold_wns_fast_ns %.3f" [worst_slack min fast]]
    set sram_pins [get_pins -quiet {*/A_ADDR* */A_DIN* */A_BM* */A_WEN */A_REN */A_MEN}]
    set paths [find_timing_paths -to $sram_pins -path_delay min -corner fast -sort_by_slack]
    set sram_hold [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
    puts $channel [format "func_sram_hold_wns_fast_ns %.3f" $sram_hold]
}

# CLOCK LATENCY
# Latency at each register's clock pin, midway between early and late, as the
# constraints' budget procedure measures it.
proc report_latencies {channel} {
    foreach clock {clk_core clk_fabric tck} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set times [dict values $pins]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $channel [format "latency_%s_%s_ns min %.3f mean %.3f max %.3f sinks %d" $clock $corner \
                [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
        }
    }
}

# BARE CLOCKS
# A clock of a few registers may be left without a tree.
proc buffer_bare_clocks {} {
    set block $::block
    set clock_nets [lmap port {clk_core clk_fabric tck} {[$block findBTerm $port] getNet}]
    foreach inst [$block getInsts] {
        if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
            lappend clock_nets [[$inst findITerm GCLK] getNet]
        }
    }
    foreach net $clock_nets {
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set buffered 1
            }
        }
        puts "clock net [$net getName]: [llength [$net getITerms]] pins, buffered $buffered"
        if {!$buffered && [llength [$net getITerms]] > 3} {
            set name [$net getName]
            insert_buffer -net $name -buffer_cell sg13g2_buf_8 -buffer_name ${name}_root -net_name ${name}_root_net
            puts "clock net $name: root buffer inserted"
        }
    }
}
