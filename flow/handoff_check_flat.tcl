# CELLS AND SRAMS
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
set top $::env(CHECK_TOP)
set views $::env(CHECK_VIEWS)

# FLAT BLOCK
read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_$::env(CHECK_CORNER).spef
read_sdc $::env(CHECK_FLAT_SDC)

# PORT SLACKS
# The same query as the block's port report, one path a port and side.
set out [open $::env(CHECK_OUT) w]
foreach port [lsort -dictionary [lmap pin [all_inputs -no_clocks] {get_full_name $pin}]] {
    lappend ends [list $port in -from]
}
foreach port [lsort -dictionary [lmap pin [all_outputs] {get_full_name $pin}]] {
    lappend ends [list $port out -to]
}
foreach end $ends {
    lassign $end port direction option
    set slacks {}
    foreach side {max min} {
        set paths [find_timing_paths $option [get_ports $port] -path_delay $side -sort_by_slack -group_path_count 1]
        if {[llength $paths] == 0} {
            lappend slacks -
        } else {
            lappend slacks [format %.4f [get_property [lindex $paths 0] slack]]
        }
    }
    puts $out "slack $port $direction [join $slacks]"
}
close $out
