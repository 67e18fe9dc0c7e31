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

# TILE PORT BESIDE THE AXI PINS
# The read FIFO's words are written from axi_rdata within the port's input
# budget, so they stand beside the AXI pins on the west edge, held there
# through global placement. Their long way east to the remapper is then on the
# FIFO's read side, which the crossing's bound times without clock latency.
source $build/plan_boxes.tcl
set axi_y {}
foreach bterm [$block getBTerms] {
    if {[string match axi_rdata* [$bterm getName]]} {
        set pin [$bterm getBBox]
        lappend axi_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
}
set fifo_words {}
foreach inst [$block getInsts] {
    if {[string match u_trl.u_tile_port.u_fill_fifo.store_q* [$inst getName]]} {
        lappend fifo_words $inst
    }
}
if {[llength $axi_y] == 0 || [llength $fifo_words] == 0} {
    error "tile port: no AXI data pins or no read FIFO words"
}
lassign [lmap value $trailer_box {dbu $value}] trailer_x0 trailer_y0 trailer_x1 trailer_y1
set word_width [[[lindex $fifo_words 0] getMaster] getWidth]
set pitch [expr {$word_width * 2}]
set columns 16
set rows [expr {([llength $fifo_words] + $columns - 1) / $columns}]
set x0 [expr {$trailer_x0 + [dbu 20]}]
set mean_y [expr {[tcl::mathop::+ {*}$axi_y] / [llength $axi_y]}]
set y0 [expr {min($mean_y - $rows * $row_height / 2, $trailer_y1 - [dbu 10] - $rows * $row_height)}]
set y0 [expr {$trailer_y0 + ($y0 - $trailer_y0) / $row_height * $row_height}]
set index 0
foreach flop $fifo_words {
    $flop setLocation [expr {$x0 + ($index % $columns) * $pitch}] [expr {$y0 + ($index / $columns) * $row_height}]
    $flop setPlacementStatus FIRM
    lappend read_registers $flop
    incr index
}
puts "tile port: [llength $fifo_words] read FIFO words placed beside the AXI pins"

proc sequential {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_*df* $master] || [string match sg13g2_*dl* $master]
        || [string match sg13g2_*lgcp* $master]}
}

# CACHE REGISTERS AT THE PINS
# Each other register that a cache SRAM pin alone reads, or that alone reads
# one, stands in front of that pin in one of the three rows nearest the SRAM,
# by the pin's order, and is held there through global placement. The placer
# had put a quarter of the write data registers up to a pair row's length from
# their pins, and their wires ran along the row beside the fill bus.
set at_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_trl.u_remap.u_cache* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set facing_down [expr {[$inst getOrient] eq "R0"}]
    set fronts {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set others [lmap other [$net getITerms] {expr {[$other getInst] eq $inst ? [continue] : $other}}]
        if {[llength [$net getITerms]] != 2 || [llength $others] != 1} {
            continue
        }
        set register [[lindex $others 0] getInst]
        if {![sequential $register] || [$register getPlacementStatus] in {FIXED FIRM}} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        lappend fronts [list [expr {round($pin_x)}] $register]
    }
    set index 0
    foreach front [lsort -integer -index 0 $fronts] {
        lassign $front pin_x register
        set height [[$register getMaster] getHeight]
        set row [expr {$index % 3}]
        set y [expr {$facing_down ? [$box yMin] - (2 + $row) * $height : [$box yMax] + (1 + $row) * $height}]
        $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $y
        $register setPlacementStatus FIRM
        lappend read_registers $register
        incr index
        incr at_pins
    }
}
puts "cache registers: $at_pins placed in front of their SRAM pins"

# CACHE COLUMN CLOSED
# The column is closed during global placement, so that the remapper's logic
# is spread around it at the placer's density. Left open, the placer filled
# its pair rows, and the cells that had to leave the column piled up at its
# west side.
set column_box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_trl.u_remap.u_cache* [$inst getName]]} {
        set box [$inst getBBox]
        if {$column_box eq ""} {
            set column_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $column_box x0 y0 x1 y1
            set column_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
}
set column_closed [odb::dbBlockage_create $block {*}$column_box]
# The strip of three gcells along the column's east face, where the upper
# SRAMs' corners leave the fewest vertical tracks, is closed as well, so the
# remapper's logic there does not pile against the face (runs 020 and 021).
lassign $column_box face_x0 face_y0 face_x1 face_y1
set east_face [odb::dbBlockage_create $block $face_x1 $face_y0 [expr {$face_x1 + [dbu 21.6]}] $face_y1]

# GLOBAL PLACEMENT
# The timing-driven placer buffers nets as it goes, so the scan enable and
# reset trees are kept from it until they are built again by place.
set roots [tree_roots]
set_tree_dont_touch 1 $roots
estimate_parasitics -placement
# LINE BUFFER ROW
# The placer filled the row between the two line buffers with the tile port's
# logic, which stands west of it beside the AXI pins, and the row's west mouth
# then carried the tile port's nets besides the line buffers' own. The row is
# closed during global placement to all but the read registers already set at
# the SRAM pins. Hold buffers and ties join it in later steps.
set line_buffers [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [string match u_trl.u_edge.u_line* [$inst getName]] ? [$inst getBBox] : [continue]}
}]
set row_bottom [tcl::mathfunc::min {*}[lmap box $line_buffers {$box yMax}]]
set row_top [tcl::mathfunc::max {*}[lmap box $line_buffers {$box yMin}]]
set row_x0 [tcl::mathfunc::max {*}[lmap box $line_buffers {$box xMin}]]
set row_x1 [tcl::mathfunc::min {*}[lmap box $line_buffers {$box xMax}]]
set line_row [odb::dbBlockage_create $block $row_x0 $row_bottom $row_x1 $row_top]

# The placer's routing estimate is held up by the gcells beside the SRAMs (its
# top percent reads about ten times the target), so its cell swelling has no
# aim, and it raised the target density to 0.95, packing the remapper's cells
# at the cache rows' mouths. Density as cells swell is capped at 0.80.
global_placement -timing_driven -routability_driven -density 0.70 -routability_max_density 0.80 -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $line_row
odb::dbBlockage_destroy $column_closed
odb::dbBlockage_destroy $east_face
set_tree_dont_touch 0 $roots
foreach flop $read_registers {
    $flop setPlacementStatus PLACED
}

# CACHE COMPARE CELLS
# The self-test compare logic of each cache bank reads the bank's read
# registers, and global placement, with the column closed, put it beside the
# column, so every bit of the bank ran along its pair row to reach it. The
# cells of this logic go into the pair row, each at the mean place of the
# cells that drive it, in the order found from the registers.
set cache_srams [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [string match u_trl.u_remap.u_cache* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set pair_rows {}
foreach {upper lower} $cache_srams {
    set upper_box [[$block findInst $upper] getBBox]
    set lower_box [[$block findInst $lower] getBBox]
    lappend pair_rows [list [expr {max([$upper_box xMin], [$lower_box xMin])}] [$lower_box yMax] \
        [expr {min([$upper_box xMax], [$lower_box xMax])}] [$upper_box yMin]]
}
set placed [dict create]
set frontier {}
foreach inst [$block getInsts] {
    if {[regexp {^u_trl\.u_remap\.u_cache\\\[(\d+)\\\]\.u_bank\.dout_q} [$inst getName] -> bank]} {
        dict set placed $inst [expr {$bank / 2}]
        lappend frontier $inst
    }
}
set compare_cells 0
while {[llength $frontier] > 0} {
    set next {}
    foreach source $frontier {
        set pair [dict get $placed $source]
        foreach output [$source getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [dict exists $placed $inst] || [[$inst getMaster] isBlock]
                    || [sequential $inst] || ![string match u_trl.u_remap.u_cache* [$inst getName]]} {
                    continue
                }
                set sum 0.0
                set count 0
                foreach input [$inst getITerms] {
                    set net [$input getNet]
                    if {![$input isInputSignal] || $net eq "NULL"} {
                        continue
                    }
                    foreach driver [$net getITerms] {
                        if {[$driver isOutputSignal] && [dict exists $placed [$driver getInst]]} {
                            lassign [[$driver getInst] getLocation] driver_x driver_y
                            set sum [expr {$sum + $driver_x}]
                            incr count
                        }
                    }
                }
                lassign [lindex $pair_rows $pair] row_x0 row_y0 row_x1 row_y1
                set x [expr {round($sum / $count)}]
                set x [expr {min(max($x, $row_x0 + [dbu 4]), $row_x1 - [[$inst getMaster] getWidth] - [dbu 4])}]
                $inst setLocation $x [expr {($row_y0 + $row_y1) / 2}]
                dict set placed $inst $pair
                lappend next $inst
                incr compare_cells
            }
        }
    }
    set frontier $next
}
puts "cache compare cells: $compare_cells placed in their pair rows"

# CACHE COLUMN
# Only the cache banks' own cells may stand in the column of cache SRAMs. The
# placer pulls the remapper's read multiplexers, whose inputs are the eight
# banks' outputs, towards the middle pair row, and the outputs of the other
# banks then crowd into that row. The few hundred cells that the closed
# column still holds after global placement, other than the banks' own, go
# to its west side in the same order.
lassign $column_box column_x0 column_y0 column_x1 column_y1
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIXED FIRM}
        || [string match u_trl.u_remap.u_cache* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x + [[$inst getMaster] getWidth] > $column_x0 && $x < $column_x1 && $y >= $column_y0 && $y < $column_y1} {
        set depth [expr {($x - $column_x0) / 8}]
        $inst setLocation [expr {$column_x0 - [[$inst getMaster] getWidth] - $depth - [dbu 2]}] $y
        incr moved
    }
}
puts "cache column: $moved cells moved to its west side"

# TREES BY PLACE
build_tree [lindex $roots 0] scan_en_tree location
set index 0
foreach root [lrange $roots 1 end] {
    build_tree $root reset_tree_$index location
    incr index
}

# TRAILER RESET REGISTER
# The power controller's register that releases the trailer's reset drives,
# through the reset gating, the top buffer of the trailer's reset tree, which
# stands at the middle of the trailer's registers. The placer puts the
# register at the always-on band's west end, beside the rest of the power
# controller, and its recovery path then crossed 1.6 mm of the band before the
# tree: 3.9 ns with a balanced clock tree, 0.6 ns short of the check (run 020).
# It stands on the band's lowest row straight above the top buffer instead;
# the register it reads from the controller is one cycle away, with the whole
# period for the move.
set release {}
foreach inst [$block getInsts] {
    if {[string match {u_power.trl_rst_n_q*} [$inst getName]]} {
        lappend release $inst
    }
}
if {[llength $release] != 1} {
    error "trailer reset: [llength $release] registers named u_power.trl_rst_n_q"
}
set release [lindex $release 0]
set top NULL
set pending [list [[$release findITerm Q] getNet]]
set seen {}
while {[llength $pending] > 0 && $top eq "NULL"} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [sequential $inst] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[string match reset_tree_*_trl_* [$inst getName]]} {
            set top $inst
            break
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
                lappend pending [$out getNet]
            }
        }
    }
}
if {$top eq "NULL"} {
    error "trailer reset: no trailer reset tree below [$release getName]"
}
lassign [$top getLocation] top_x top_y
lassign [lmap value $band_box {dbu $value}] band_x0 band_y0 band_x1 band_y1
$release setLocation $top_x $band_y0
puts "trailer reset: [$release getName] placed at the band's edge above [$top getName]"
assign_added_cells

save_stage 7_global
