source flow/setup.tcl

set reports $build/reports
file mkdir $reports
estimate_parasitics -placement

# SETUP AT THE SLOW CORNER, HOLD AT THE FAST CORNER
# The constraints carry the 5% derates and the clock uncertainty. Clocks are
# ideal until the tree is built.
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
    > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/hold_fast.rpt
set setup_wns [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]

# FUNCTIONAL MODE
# The flow's constraints leave scan_en and test_mode free. The functional
# constraints hold both at 0, so that the paths of normal operation are seen.
read_sdc $::env(FLOW_FUNC_SDC)
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
    > $reports/setup_func_slow.rpt
set func_wns [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
set func_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# Paths that differ only in a bit index count once
set distinct [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -sort_by_slack] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set key [regsub -all {\[[0-9]+\]} "$from $to" {[*]}]
    if {![dict exists $distinct $key]} {
        dict set distinct $key [list [get_property $path slack] $from $to]
    }
}
set path_report [open $reports/paths_func.rpt w]
puts $path_report [format "%10s  %s" slack_ns "startpoint -> endpoint"]
foreach key [lrange [dict keys $distinct] 0 19] {
    lassign [dict get $distinct $key] slack from to
    puts $path_report [format "%10.3f  %s -> %s" $slack $from $to]
}
close $path_report

# SRAM READ PATHS
set sram_report [open $reports/sram_paths.rpt w]
puts $sram_report [format "%-40s %10s  %s" macro slack_ns endpoint]
set sram_worst 1e9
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
    set sram_worst [expr {min($sram_worst, [get_property $path slack])}]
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
# The router's total line gives the worst gcell along x and along y, then the sum
set overflow unknown
set overflow_x unknown
set overflow_y unknown
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> overflow_x overflow_y overflow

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
puts $summary [format "func_setup_wns_slow_ns %.3f" $func_wns]
puts $summary [format "func_setup_tns_slow_ns %.3f" $func_tns]
puts $summary [format "sram_read_worst_slack_ns %.3f" $sram_worst]
puts $summary [format "setup_wns_slow_ns %.3f" $setup_wns]
puts $summary [format "setup_tns_slow_ns %.3f" $setup_tns]
puts $summary [format "hold_wns_fast_ns %.3f" $hold_wns]
puts $summary [format "global_route_overflow %s" $overflow]
puts $summary [format "global_route_worst_gcell %s/%s" $overflow_x $overflow_y]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
close $summary
puts [exec cat $reports/summary.txt]
