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

# WIRES AND CELLS
source $::env(FLOW_PLATFORM)/setRC.tcl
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
