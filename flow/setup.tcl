# CORNERS
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
}

# DESIGN
if {[info exists ::env(FLOW_IN)] && $::env(FLOW_IN) ne ""} {
    read_db $::env(FLOW_IN)
} else {
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(FLOW_TOP)
}
read_sdc $::env(FLOW_SDC)

# WIRES
# Sign-off extracts with the platform's rules, takes each cut's resistance
# from the technology LEF, and scales all wire capacitance by 1.12 at the slow
# corner and 0.88 at the fast one. The estimates and the extraction of the
# routed stages follow it, so each corner has its own wire values here. The
# platform's script sets one value for every corner and 2 ohms a cut, a tenth
# of the LEF's.
set corner_capacitance {slow 1.12 fast 0.88}

source $::env(FLOW_PLATFORM)/setRC.tcl

set rc_script [open $::env(FLOW_PLATFORM)/setRC.tcl]
set rc_lines [split [read $rc_script] "\n"]
close $rc_script
foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc -layer \S+|set_wire_rc -\w+) -resistance (\S+) -capacitance (\S+)} $line -> command resistance capacitance]} {
        continue
    }
    dict for {corner factor} $corner_capacitance {
        {*}$command -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
}

set lef_file [open [lindex $::env(FLOW_LEFS) 0]]
set lef_text [read $lef_file]
close $lef_file
set cut_ohms [dict create]
set layer ""
foreach line [split $lef_text "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set cut_ohms $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
if {[dict size $cut_ohms] < 6} {
    error "setup: found the resistance of [dict size $cut_ohms] cut layers in the technology LEF, expected 6"
}
dict for {cut ohms} $cut_ohms {
    [[[ord::get_db] getTech] findLayer $cut] setResistance $ohms
    dict for {corner factor} $corner_capacitance {
        set_layer_rc -via $cut -corner $corner -resistance [expr {$ohms / 1000.0}]
    }
}

# Extraction of routed wires, one rules file for each corner's capacitance
set rules_slow $::env(FLOW_BUILD)/rules/rcx_slow.rules
set rules_fast $::env(FLOW_BUILD)/rules/rcx_fast.rules

# CELLS
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set build $::env(FLOW_BUILD)

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {int(round($value * $::dbu))}]
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5. The layers need the tracks, which the
# floorplan stage makes.
if {[info exists ::env(FLOW_IN)] && $::env(FLOW_IN) ne ""} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}
