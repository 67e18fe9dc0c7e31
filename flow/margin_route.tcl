source flow/setup.tcl

# MARGIN ROUTE
# A measurement, not a flow stage: the global-route stage's database is
# routed once more with every layer's reserve raised by FLOW_MARGIN (0.05
# gives Metal2 and Metal4 35%, Metal3 and Metal5 25%). The tracks left over
# count the edges within a few tracks of capacity, which a single reading of
# the overflow at the flow's own reserves, moving by one to three tracks
# with any change, does not show (run 020). Nothing is saved.
set margin [expr {double($::env(FLOW_MARGIN))}]
set reports $build/reports
file mkdir $reports
# The global-route stage's reserves (flow/global_route.tcl) plus the margin
set_global_routing_layer_adjustment Metal2 [expr {0.30 + $margin}]
set_global_routing_layer_adjustment Metal3 [expr {0.20 + $margin}]
set_global_routing_layer_adjustment Metal4 [expr {0.30 + $margin}]
set_global_routing_layer_adjustment Metal5 [expr {0.20 + $margin}]
set report $reports/margin_congestion.rpt
file delete $report
sta::redirect_string_begin
global_route -allow_congestion -congestion_report_file $report -verbose
set route_log [sta::redirect_string_end]
puts $route_log
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
    error "margin route: no congestion total in the router's report"
}
puts "margin_route_overflow $overflow (reserves raised by $margin)"
