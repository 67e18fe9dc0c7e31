source flow/setup.tcl

set reports $build/reports
file mkdir $reports
estimate_parasitics -placement

# SETUP AT THE SLOW CORNER, HOLD AT THE FAST CORNER
# The constraints carry the 5% derates and the clock uncertainty.
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
    > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/hold_fast.rpt
set setup_wns [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]

# SRAM READ PATHS
set sram_report [open $reports/sram_paths.rpt w]
puts $sram_report [format "%-40s %10s  %s" macro slack_ns endpoint]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set paths [find_timing_paths -from [get_pins $name/A_CLK] -through [get_pins $name/A_DOUT*] \
        -path_delay max -corner slow]
    if {[llength $paths] == 0} {
        puts $sram_report [format "%-40s %10s  %s" $name - "no timed path"]
        continue
    }
    set path [lindex $paths 0]
    puts $sram_report [format "%-40s %10.3f  %s" $name [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
close $sram_report

# AREA AND DESIGN RULES
report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.rpt

# CONGESTION ESTIMATE
set_global_routing_layer_adjustment Metal2-Metal5 0.3
sta::redirect_string_begin
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
set route_log [sta::redirect_string_end]
puts $route_log
set overflow unknown
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\d+)} $route_log -> overflow

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cells
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set summary [open $reports/summary.txt w]
puts $summary [format "setup_wns_slow_ns %.3f" $setup_wns]
puts $summary [format "setup_tns_slow_ns %.3f" $setup_tns]
puts $summary [format "hold_wns_fast_ns %.3f" $hold_wns]
puts $summary [format "global_route_overflow %s" $overflow]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
close $summary
puts [exec cat $reports/summary.txt]
