# KIT AND BLOCK VIEWS
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_lef $::env(CHECK_BLOCK_LEF)
read_liberty $::env(CHECK_BLOCK_LIB)
set top $::env(CHECK_TOP)
set out [open $::env(CHECK_OUT) w]

# PORTS OF EACH VIEW
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "handoff_check: no LEF macro $top"
}
foreach mterm [$master getMTerms] {
    puts $out "lef_pin [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]"
}
set cell [sta::find_liberty_cell $top]
if {$cell eq "NULL" || $cell eq ""} {
    error "handoff_check: no Liberty cell $top"
}
foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    puts $out "lib_arc [expr {$from eq "NULL" ? "-" : [$from name]}] [[$arc_set to] name] [string map {{ } _} [$arc_set role]]"
}

set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            set member [$members next]
            puts $out "lib_pin [$member name] [$member is_pwr_gnd]"
        }
        $members finish
    } else {
        puts $out "lib_pin [$port name] [$port is_pwr_gnd]"
    }
}
$ports finish

# SHELL
read_verilog $::env(CHECK_SHELL_V)
link_design shell_top
read_sdc $::env(CHECK_SHELL_SDC)

# PORT SLACKS
# The same query as the block's port report, one path a port and side.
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
