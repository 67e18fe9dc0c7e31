# CORNER
set corner $::env(FLOW_CORNER)
set libraries $::env(FLOW_CORNER_LIBS)
foreach lib $libraries {
    read_liberty $lib
}

# DESIGN
read_db $::env(FLOW_IN)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set top $::env(FLOW_TOP)
set out $::env(FLOW_HANDOFF)
set work $::env(FLOW_HANDOFF_WORK)
file mkdir $out $out/reports $work

# SUPPLY PINS
# The grid stage makes each tap a terminal of its own (VDD_AON_north_0 and
# so on). The chip connects one supply port per rail, as the UPF names them,
# so the taps become the pins of one terminal per net before any view is
# written. The database is not saved.
foreach name {VDD_AON VDD_TRL VSS} {
    set net [$block findNet $name]
    set boxes {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBTerm_destroy $bterm
    }
    if {[llength $boxes] != 5} {
        error "handoff: $name has [llength $boxes] taps, 5 expected"
    }
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    foreach box $boxes {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin {*}$box
        $bpin setPlacementStatus FIRM
    }
}

# VIA RESISTANCE
# The database keeps the estimate values that the platform's setRC.tcl gave
# the cut layers (2 ohm a Via1 to Via4 cut, where the LEF has 20). Extraction
# takes the cut layer's value, and sign-off the technology LEF's, so the LEF's
# values are set back first.
set lef [open [lindex $::env(FLOW_LEFS) 0]]
set cut 0
set restored 0
foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        incr restored
        set cut 0
    }
}
close $lef
if {$restored == 0} {
    error "handoff: no via resistance in [lindex $::env(FLOW_LEFS) 0]"
}

# PARASITICS
# The rules hold one model. The slow corner's capacitance is 1.12 times the
# extracted one and the fast corner's 0.88, as sign-off reads IHP's, and the
# factor goes into the SPEF's *C_UNIT line, so resistance stays as extracted.
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
set spef $out/${top}_$corner.spef
set scale $::env(FLOW_CAP_SCALE)
write_spef $work/$corner.spef
set source [open $work/$corner.spef]
set target [open $spef w]
set scaled 0
while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $target "*C_UNIT [format %g [expr {$value * $scale}]] $unit"
        set scaled 1
        break
    }
    puts $target $line
}
fcopy $source $target
close $source
close $target
file delete $work/$corner.spef
if {!$scaled} {
    error "handoff: no *C_UNIT line in the SPEF"
}
read_spef -name $corner $spef

# MODES
# Each mode gets a scene of its own, set up before its SDC is read, because
# the port budgets measure the tree's mean arrival while the SDC is read.
set ::clock_tree_built 1
set modes [expr {$corner eq "typ" ? $::env(FLOW_MODES) : "func"}]
foreach mode $modes {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libraries -spef $corner
    read_sdc $::env(FLOW_SDC_DIR)/${top}_$mode.sdc
    if {$corner eq "typ"} {
        write_sdc -mode $mode $out/${top}_$mode.sdc
    } else {
        write_sdc -mode $mode $work/${corner}_$mode.sdc
    }
}
set_mode func

# TIMING MODEL
# The model is written from the resolved functional constraints without their
# set_driving_cell lines, which would put an input buffer into every arc.
set resolved [expr {$corner eq "typ" ? "$out/${top}_func.sdc" : "$work/${corner}_func.sdc"}]
set source [open $resolved]
set target [open $work/${corner}_model.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $target $line
    }
}
close $source
close $target
set_mode model
define_scene model -mode model -liberty $libraries -spef $corner
read_sdc $work/${corner}_model.sdc
write_timing_model -scene model -library_name ${top}_$corner $out/${top}_$corner.lib

# MEAN ARRIVALS
# Measured without driving cells, since the model counts from the clock pins.
# The functional mode's driving cell adds about 0.12 ns at the slow corner.
set mean_arrival [dict create]
foreach clock {clk_core clk_fabric tck} {
    dict set mean_arrival $clock [mean_clock_arrival $clock model]
}

# PORT BUDGETS
# A budget counts from its reference register's late clock arrival for a max
# delay and from its early one for a min delay, inputs and outputs alike, as
# sign-off and the chip's timer read -reference_pin. This tool reads an
# output's reference as a capture clock instead (early for max and late for
# min, less the common path), about 0.5 ns stricter at the slow corner. The
# port report therefore times the budgets with the arrivals written in.
set references [dict create]
set source [open $work/${corner}_model.sdc]
set target [open $work/${corner}_ports.sdc w]
foreach line [split [read $source] \n] {
    set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
    if {[regexp $pattern $line -> command direction delay clock side pin ports]} {
        if {![dict exists $references $clock]} {
            with_output_to_variable text [list report_arrival -scene model -digits 6 [get_pins $pin]]
            if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
                error "handoff: no rising arrival of $clock at $pin"
            }
            dict set references $clock [list $pin $early $late]
        }
        lassign [dict get $references $clock] reference early late
        if {$reference ne $pin} {
            error "handoff: budgets of $clock count from $reference and $pin"
        }
        set arrival [expr {$side eq "max" ? $late : $early}]
        set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        set line [format {%s %.6f -clock [get_clocks {%s}] -%s -add_delay %s} $command $delay $clock $side $ports]
    } elseif {[string match *-reference_pin* $line]} {
        error "handoff: unparsed budget: $line"
    }
    puts $target $line
}
close $source
close $target
set_mode ports
define_scene ports -mode ports -liberty $libraries -spef $corner
read_sdc $work/${corner}_ports.sdc

# PORT REPORT
# Each clock's mean arrival and reference register, the worst slack of the
# functional mode, and the worst slack of the paths from each input and to
# each output under the model's constraints with the budgets as numbers.
set report [open $out/reports/ports_$corner.txt w]
puts $report "corner $corner, mode func without driving cells, budgets at the reference arrivals, SPEF capacitance x$scale"
dict for {clock time} $mean_arrival {
    puts $report [format "mean_arrival %-10s %8.4f ns" $clock $time]
}
dict for {clock reference} $references {
    lassign $reference pin early late
    puts $report [format "reference %-10s %8.4f %8.4f ns %s" $clock $early $late $pin]
}
foreach {side check} {max setup min hold} {
    set worst [lmap path [find_timing_paths -path_delay $side -scenes func -group_path_count 1] {
        get_property $path slack
    }]
    puts $report [format "worst_%-5s func       %8.4f ns" $check [tcl::mathfunc::min {*}$worst]]
}
puts $report [format "%-18s %-6s %10s %10s" port dir setup hold]
set ends {}
foreach port [lsort -dictionary [lmap pin [all_inputs -no_clocks] {get_full_name $pin}]] {
    lappend ends [list $port in [list -from [get_ports $port]]]
}
foreach port [lsort -dictionary [lmap pin [all_outputs] {get_full_name $pin}]] {
    lappend ends [list $port out [list -to [get_ports $port]]]
}
foreach end $ends {
    lassign $end port direction filter
    set slacks {}
    foreach side {max min} {
        set paths [find_timing_paths {*}$filter -path_delay $side -scenes ports -sort_by_slack -group_path_count 1]
        if {[llength $paths] == 0} {
            lappend slacks -
        } else {
            lappend slacks [format %.4f [get_property [lindex $paths 0] slack]]
        }
    }
    puts $report [format "%-18s %-6s %10s %10s" $port $direction {*}$slacks]
}
close $report

# VIEWS WITHOUT A CORNER
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    write_verilog -remove_cells {sg13g2_fill_*} $out/$top.v
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $out/${top}_pg.v

    # Each rail must leave as one pin with its five taps on TopMetal1, on the
    # edge that the grid gave it.
    set abstract [open $out/$top.lef]
    set text [read $abstract]
    close $abstract
    set height [expr {[[$block getDieArea] yMax] / double([$block getDefUnits])}]
    foreach {name edges} {VDD_AON north VDD_TRL south VSS {north south}} {
        if {![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $text -> body]} {
            error "handoff: no pin $name in the abstract"
        }
        set ports [regexp -all -inline {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body]
        if {[llength $ports] != 30} {
            error "handoff: pin $name has [expr {[llength $ports] / 6}] taps in the abstract, 5 expected"
        }
        foreach {- layer x_min y_min x_max y_max} $ports {
            set edge [expr {$y_min == 0 ? "south" : ($y_max == $height ? "north" : "inside")}]
            if {$layer ne "TopMetal1" || $edge ni $edges} {
                error "handoff: a tap of $name lies on $layer at the $edge edge"
            }
        }
    }
    if {[regexp -all {\n  PIN (?:VDD|VSS)} $text] != 3} {
        error "handoff: the abstract has supply pins other than VDD_AON, VDD_TRL and VSS"
    }
}
