source flow/setup.tcl

set reports $build/reports
file mkdir $reports
set figures {}

proc figure {name value} {
    lappend ::figures [list $name $value]
    puts "$name $value"
}

# Area of the union of boxes {x_min y_min x_max y_max}, in square database units
proc union_area {boxes} {
    set xs {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
    }
    set xs [lsort -integer -unique $xs]
    set area 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box x_min y_min x_max y_max
            if {$x_min <= $left && $x_max >= $right} {
                lappend spans [list $y_min $y_max]
            }
        }
        set covered 0.0
        set top ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span bottom upper
            if {$top eq "" || $bottom > $top} {
                set covered [expr {$covered + $upper - $bottom}]
                set top $upper
            } elseif {$upper > $top} {
                set covered [expr {$covered + $upper - $top}]
                set top $upper
            }
        }
        set area [expr {$area + double($right - $left) * $covered}]
    }
    return $area
}

# UTILIZATION
# Fillers are not counted as cells. The halo is the one by which the macro
# stage cut the rows around each SRAM, clipped to the core.
set halo_x [dbu 2.88]
set halo_y [dbu 3.78]
set core [$block getCoreArea]
set cell_area 0.0
set sram_area 0.0
set keepouts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set sram_area [expr {$sram_area + double([$box dx]) * [$box dy]}]
        lappend keepouts [list \
            [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
            [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
if {[llength $keepouts] != 18} {
    error "clock_report: found [llength $keepouts] SRAMs, expected 18"
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set keepout_area [union_area $keepouts]
set square [expr {double($dbu) * $dbu}]

figure core_area_um2 [format %.0f [expr {$core_area / $square}]]
figure cell_area_um2 [format %.0f [expr {$cell_area / $square}]]
figure sram_area_um2 [format %.0f [expr {$sram_area / $square}]]
figure sram_halo_area_um2 [format %.0f [expr {$keepout_area / $square}]]
figure utilization_core_pct [format %.2f [expr {100.0 * $cell_area / $core_area}]]
figure utilization_core_less_srams_pct [format %.2f [expr {100.0 * $cell_area / ($core_area - $keepout_area)}]]

# CLOCK SINKS
# Register clock pins, grouped by domain, and the SRAMs' clock pins (A_CLK
# and A_BIST_CLK) apart. Clock gates are latches and not among the
# edge-triggered registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]

set macros {}
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [[$inst getMaster] getName]
        set name [get_full_name [get_cells [$inst getName]]]
        lappend sram_pins [get_pins $name/A_CLK] [get_pins $name/A_BIST_CLK]
    }
}

set clocks {clk_core clk_fabric tck}
set groups {all aon trl sram}
set sinks [dict create]
foreach clock $clocks {
    foreach group $groups {
        dict set sinks $clock,$group {}
    }
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] in $macros} {
                continue
            }
            set domain [expr {[string match u_trl.* [get_full_name $cell]] ? "trl" : "aon"}]
            dict lappend sinks $clock,$domain [list $pin $edge]
            dict lappend sinks $clock,all [list $pin $edge]
        }
    }
    if {[llength [dict get $sinks $clock,all]] == 0} {
        error "clock_report: $clock reaches no register"
    }
}

# CLOCK ARRIVAL
# The latency of a sink is its clock pin's arrival after the clock edge at
# the port, midway between the early and the late arrival, so that the 5%
# derates of the constraints cancel. A pin whose arrival cannot be read
# stops the report.
proc clock_latency {pin clock edge corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
    set pattern "^\\($clock $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)\\s*$"
    if {![regexp -line $pattern $text -> rise_early rise_late fall_early fall_late]} {
        return ""
    }
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set origin [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
    if {[string is double -strict $rise_early] && ![string is double -strict $fall_early]} {
        return [expr {($rise_early + $rise_late) / 2.0 - $origin}]
    }
    if {[string is double -strict $fall_early] && ![string is double -strict $rise_early]} {
        return [expr {($fall_early + $fall_late) / 2.0 - $origin}]
    }
    error "clock_report: cannot read the arrival of $clock at [get_full_name $pin]: $text"
}

# SKEW AND INSERTION DELAY AT EACH CORNER
# Each corner's wires are extracted with its own scaled rules.
foreach {corner rules} [list slow $rules_slow fast $rules_fast] {
    extract_parasitics -ext_model_file $rules -for_timing

    foreach clock $clocks {
        foreach pin $sram_pins {
            set latency [clock_latency $pin $clock rise $corner]
            if {$latency ne ""} {
                dict lappend sinks $clock,sram [list $pin rise]
            }
        }
        foreach group $groups {
            set latencies {}
            foreach sink [dict get $sinks $clock,$group] {
                lassign $sink pin edge
                set latency [clock_latency $pin $clock $edge $corner]
                if {$latency eq ""} {
                    error "clock_report: no arrival of $clock at [get_full_name $pin] at the $corner corner"
                }
                lappend latencies $latency
            }
            set prefix ${clock}_${group}_${corner}
            figure ${prefix}_sinks [llength $latencies]
            if {[llength $latencies] == 0} {
                continue
            }
            set earliest [tcl::mathfunc::min {*}$latencies]
            set latest [tcl::mathfunc::max {*}$latencies]
            figure ${prefix}_insertion_min_ns [format %.3f $earliest]
            figure ${prefix}_insertion_mean_ns [format %.3f [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
            figure ${prefix}_insertion_max_ns [format %.3f $latest]
            figure ${prefix}_skew_ns [format %.3f [expr {$latest - $earliest}]]
        }
        dict set sinks $clock,sram {}
    }
}

# REPORT
# Written whole at the end, so that a run that stops leaves no report.
set partial $reports/clocks.txt.partial
set channel [open $partial w]
foreach entry $figures {
    puts $channel [join $entry " "]
}
close $channel
file rename -force $partial $reports/clocks.txt
