# KIT CELLS AND SRAMS
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
set top $::env(CHECK_TOP)
set views $::env(CHECK_VIEWS)
set out [open $::env(CHECK_OUT) w]

# NETLIST
puts "@@ link"
read_verilog $views/$top.v
link_design $top
foreach port [get_ports *] {
    puts $out "port [get_full_name $port] [get_property $port direction]"
}
puts $out "instances [llength [get_cells *]]"
puts $out "nets [llength [get_nets *]]"

# CONSTRAINTS
# Each mode is read into a mode of its own, so that one SDC's clocks and
# exceptions never hide another's faults.
foreach mode $::env(CHECK_MODES) {
    puts "@@ sdc $mode"
    set_mode $mode
    if {[catch {read_sdc $views/${top}_$mode.sdc} message]} {
        puts $out "sdc_error $mode [string map {\n { }} $message]"
    } else {
        puts $out "sdc_read $mode [llength [all_clocks]]"
    }
}

# PARASITICS
# A driver without parasitics counts against the SPEF only if its net has a
# load, since the router draws no wire for a dangling output.
puts "@@ spef"
read_spef $views/${top}_$::env(CHECK_CORNER).spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+/\S+)\s*$} $line -> name]} {
        set pin [get_pins $name]
        set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]]
        incr loads [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
        puts $out "unannotated $name $loads"
    } elseif {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        puts $out "found [string map {{ } _} $kind] $count"
    }
}
puts "@@ end"
close $out
