source flow/setup.tcl
source flow/domains.tcl
source flow/fanout_trees.tcl

# NETLIST BOUNDARY
# Every instance made from here on has a larger id, which is how the domain
# script tells added cells from the netlist's own.
set last_id 0
foreach inst [$block getInsts] {
    set last_id [expr {max($last_id, [$inst getId])}]
}
odb::dbIntProperty_create $block netlist_last_id $last_id

# SRAM READ REGISTERS
# A_DOUT leaves the SRAM about 1 ns before the next edge at the slow corner, so
# each wrapper's dout_q flop stands in front of its pin, in the logic row that
# the pin edge faces. The flops are held there through global placement and
# legalized with the rest.
set row_height [dbu 3.78]
set halo [dbu 3.78]
set read_registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set wrapper [string range [$inst getName] 0 end-[string length u_macro]]
    set box [$inst getBBox]
    set flops {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        foreach load [$net getITerms] {
            set flop [$load getInst]
            if {[string first "${wrapper}dout_q" [$flop getName]] == 0} {
                lappend flops [list $flop [expr {([$pin xMin] + [$pin xMax]) / 2}]]
            }
        }
    }
    set lane_end {}
    foreach entry [lsort -integer -index 1 $flops] {
        lassign $entry flop pin_x
        set width [[$flop getMaster] getWidth]
        set x [expr {$pin_x - $width / 2}]
        set lane -1
        for {set index 0} {$index < [llength $lane_end]} {incr index} {
            if {[lindex $lane_end $index] <= $x} {
                set lane $index
                break
            }
        }
        if {$lane < 0 && [llength $lane_end] < 3} {
            set lane [llength $lane_end]
            lappend lane_end 0
        } elseif {$lane < 0} {
            set lane [lsearch -exact $lane_end [tcl::mathfunc::min {*}$lane_end]]
            set x [lindex $lane_end $lane]
        }
        lset lane_end $lane [expr {$x + $width}]
        if {[$inst getOrient] eq "R0"} {
            set y [expr {[$box yMin] - $halo - ($lane + 1) * $row_height}]
        } else {
            set y [expr {[$box yMax] + $halo + $lane * $row_height}]
        }
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        lappend read_registers $flop
    }
}
puts "read registers: [llength $read_registers] placed in front of their SRAM pins"

# GLOBAL PLACEMENT
# The timing-driven placer buffers nets as it goes, so the scan enable and
# reset trees are kept from it until they are built again by place.
set roots [tree_roots]
set_tree_dont_touch 1 $roots
estimate_parasitics -placement
global_placement -timing_driven -routability_driven -density 0.70 -pad_left 1 -pad_right 1
set_tree_dont_touch 0 $roots
foreach flop $read_registers {
    $flop setPlacementStatus PLACED
}

# TREES BY PLACE
build_tree [lindex $roots 0] scan_en_tree location
set index 0
foreach root [lrange $roots 1 end] {
    build_tree $root reset_tree_$index location
    incr index
}
assign_added_cells

save_stage 7_global
