# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean arrival at the registers once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# DESIGN RULES
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
place_added_cells

# SETUP AND HOLD
# Both are repaired under the functional constraints. Under the flow's, the
# scan shift paths from test_mode, whose budget now counts from the
# registers' mean arrival, miss by about 3 ns and steer the repair, and hold
# repair went on to buffer them for setup (5,284 buffers). The chains are not
# stitched yet, so shift hold has no register paths to repair.
read_sdc $::env(FLOW_FUNC_SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
place_added_cells

# The SRAMs' inputs get 0.1 ns more hold margin than the rest, as hold into
# these SRAMs misses first at sign-off.
set sram_clocks [get_pins -quiet -hierarchical */A_CLK]
set_clock_uncertainty -hold 0.15 $sram_clocks
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03
set_clock_uncertainty -hold 0.05 $sram_clocks
place_added_cells
set_tree_dont_touch 0
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(FLOW_SDC)

save_stage 10_cts

# REPORTS
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
    > $reports/cts_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/cts_hold_fast.rpt
set summary [open $reports/cts_summary.txt w]
report_stage_timing $summary
report_latencies $summary
close $summary
puts [exec cat $reports/cts_summary.txt]
