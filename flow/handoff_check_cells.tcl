# Every master of the kit's LEFs as a Verilog black box with its supply pins,
# which the Liberty views leave out, so that the netlist with supplies links.
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
set out [open $::env(CHECK_OUT) w]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set buses [dict create]
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set direction [dict get {INPUT input OUTPUT output INOUT inout FEEDTHRU inout} [$mterm getIoType]]
            if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
                dict lappend buses $base $bit
                dict set directions $base $direction
            } else {
                dict set buses $name {}
                dict set directions $name $direction
            }
        }
        set declarations {}
        dict for {name bits} $buses {
            set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
            set label [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] ? $name : "\\$name "}]
            lappend declarations "  [dict get $directions $name] $range$label;"
        }
        puts $out "(* blackbox *)\nmodule [$master getName] ([join [lmap name [dict keys $buses] {expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] ? $name : "\\$name "}}] {, }]);"
        puts $out [join $declarations \n]
        puts $out "endmodule\n"
    }
}
close $out
