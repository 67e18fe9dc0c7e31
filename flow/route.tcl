source flow/setup.tcl

set reports $build/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# DETAILED ROUTE
read_guides $build/11_groute.guide
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set drc_count [llength [regexp -all -inline -line {^violation type} [exec cat $reports/route_drc.rpt]]]
puts "route: $drc_count violations left"

save_stage 12_route

# REPORTS
estimate_parasitics -placement
set summary [open $reports/route_summary.txt w]
puts $summary "drc_violations $drc_count"
close $summary
puts [exec cat $reports/route_summary.txt]
