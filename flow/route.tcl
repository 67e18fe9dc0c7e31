source flow/setup.tcl
source flow/domains.tcl

set reports $build/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# FILLERS
# Plain fill cells close every row before routing, so the wells run through.
# The kit's decap cells break M1.b and are not used. A filler joins the
# domain whose rows it stands in.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set region_box [lindex [[$block findRegion PD_TRL] getBoundaries] 0]
set group [$block findGroup PD_TRL]
set fillers 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        continue
    }
    incr fillers
    lassign [$inst getLocation] x y
    if {$x >= [$region_box xMin] && $x < [$region_box xMax] && $y >= [$region_box yMin] && $y < [$region_box yMax]} {
        $group addInst $inst
    }
}
connect_supplies
puts "fillers: $fillers"

# DETAILED ROUTE
read_guides $build/11_groute.guide
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set drc_count [llength [regexp -all -inline -line {^violation type} [exec cat $reports/route_drc.rpt]]]
puts "route: $drc_count violations left"
set antenna_count [check_antennas -report_file $reports/route_antennas.rpt]

save_stage 12_route
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $build/12_route.v

# REPORTS
# Timing on the routed wires is left to the sign-off run, which extracts them.
set summary [open $reports/route_summary.txt w]
puts $summary "drc_violations $drc_count"
puts $summary "antenna_violations $antenna_count"
close $summary
puts [exec cat $reports/route_summary.txt]
