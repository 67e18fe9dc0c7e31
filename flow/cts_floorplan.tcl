source flow/setup.tcl
source flow/domains.tcl
source flow/fanout_trees.tcl
source flow/trees_placed.tcl

set reports $build/reports
file mkdir $reports

# CLOCK TREES
# clk_fabric and tck are built by the tree builder, eight loads a net at most
# (the kit's fanout limit), with a skew bound that keeps it from spending skew
# on data paths.
set_tree_dont_touch 1

# The fabric reset's synchronizer is clk_fabric's port register of fabric_rst_n.
# It stands apart from the other always-on clk_fabric registers, and its branch
# came out 0.54 ns after clk_fabric's mean arrival (limit 0.5 ns) in the layout
# of commit bd3a2a8, so it is clocked 0.4 ns earlier.
set_clock_latency -0.4 [get_pins -hierarchical {u_fabric_reset_sync.stage1_q*/CLK u_fabric_reset_sync.stage2_q*/CLK}]
clock_tree_synthesis -clk_nets {clk_fabric tck} -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none -latency_as_skew

# CLK_CORE
# The builder's tree of clk_core was 4.9 ns deep at the slow corner: it ran
# from the port at the west edge to the gates, which it had moved to the east
# end of the always-on band, and back across the die, and then padded every
# branch to the latest. The tree is built here from the floorplan instead,
# from the port to the registers. Each gate drives one strong buffer beside
# it, which feeds a root buffer at the centre of each group of sinks behind
# the gate. Below a root, the sinks are cut in halves of equal count along
# the longer side: four ways at a level while a group holds more than 512
# sinks, eight ways below, so that a leaf drives eight pins at most. SRAMs and
# port registers get trees of their own, so that they can be clocked apart
# from the rest. The branches are then balanced with delay buffers ahead of
# every cell whose sinks all come early.
set tree_insts {}
set tree_nets {}
set tree_count 0
set trailer_box [lindex [[$block findRegion PD_TRL] getBoundaries] 0]
set trailer_group [$block findGroup PD_TRL]
set repeater_span 900
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[um [$box xMin]] - 6}] [expr {[um [$box yMin]] - 6}] \
            [expr {[um [$box xMax]] + 6}] [expr {[um [$box yMax]] + 6}]]
    }
}

# PLACES
# A trailer cell is kept inside the fence and an always-on one outside it,
# through the fence's nearer side, and neither on an SRAM. A place on an SRAM
# goes to its nearer side, from where wires reach the channels above and
# below it, unless an edge is within 20 um.
proc tree_spot {x y trailer} {
    set x_min [expr {[um [$::trailer_box xMin]] + 4}]
    set y_min [expr {[um [$::trailer_box yMin]] + 4}]
    set x_max [expr {[um [$::trailer_box xMax]] - 8}]
    set y_max [expr {[um [$::trailer_box yMax]] - 8}]
    if {$trailer} {
        set x [expr {min(max($x, $x_min), $x_max)}]
        set y [expr {min(max($y, $y_min), $y_max)}]
    } elseif {$x < $x_max + 8 && $y < $y_max + 8} {
        if {$y_max - $y < $x_max - $x} {
            set y [expr {$y_max + 12}]
        } else {
            set x [expr {$x_max + 14}]
        }
    }
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            if {min($y - $bottom, $top - $y) < 20} {
                set y [expr {$y - $bottom < $top - $y ? $bottom : $top}]
            } else {
                set x [expr {$x - $left < $right - $x ? $left : $right}]
            }
            break
        }
    }
    return [list $x $y]
}

proc tree_buffer {name master input x y trailer} {
    lassign [tree_spot $x $y $trailer] x y
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$trailer} {
        $::trailer_group addInst $inst
    }
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::tree_insts $inst
    lappend ::tree_nets $net
    return $net
}

# The SRAMs block Metal1 to Metal4, so a wire can cross one only
# horizontally, on Metal5. A vertical leg that would cross an SRAM is moved to
# the nearest free column between the two places, and the repeaters are set
# along that way.
proc column_free {x y0 y1} {
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $high > $bottom && $low < $top} {
            return 0
        }
    }
    return 1
}

# Length of a horizontal leg that runs over SRAMs
proc over_macros {y x0 x1} {
    set low [expr {min($x0, $x1)}]
    set high [expr {max($x0, $x1)}]
    set length 0.0
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$y > $bottom && $y < $top} {
            set length [expr {$length + max(0.0, min($high, $right) - max($low, $left))}]
        }
    }
    return $length
}

# Of the two L shapes and the ways through a free column, the shortest whose
# vertical legs miss the SRAMs, with each micron over an SRAM counted three
# times: Metal5 is the only horizontal layer there, and it is the one that
# overflows.
proc wire_path {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set columns [list $x0 $x1]
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        lappend columns [expr {$left - 4}] [expr {$right + 4}]
    }
    set best ""
    foreach x $columns {
        if {![column_free $x $y0 $y1]} {
            continue
        }
        set cost [expr {abs($x - $x0) + abs($x - $x1) + abs($y1 - $y0) \
            + 3 * ([over_macros $y0 $x0 $x] + [over_macros $y1 $x $x1])}]
        if {$best eq "" || $cost < $best_cost - 1e-6} {
            set best $x
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        return [list $from [list $x1 $y0] $to]
    }
    if {$best == $x1} {
        return [list $from [list $x1 $y0] $to]
    }
    if {$best == $x0} {
        return [list $from [list $x0 $y1] $to]
    }
    return [list $from [list $best $y0] [list $best $y1] [list $x1 $y1]]
}

proc tree_wire {name input from to trailer} {
    set path [wire_path $from $to]
    set length 0.0
    foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    }
    set count [expr {max(int(ceil($length / $::repeater_span)) - 1, 0)}]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$length * $i / ($count + 1)}]
        foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
            lassign $start x0 y0
            lassign $end x1 y1
            set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$along <= $leg} {
                set share [expr {$leg > 0 ? $along / $leg : 0.0}]
                break
            }
            set along [expr {$along - $leg}]
        }
        set x [expr {$x0 + ($x1 - $x0) * $share}]
        set y [expr {$y0 + ($y1 - $y0) * $share}]
        set net [tree_buffer ${name}_r$i sg13g2_buf_16 $net $x $y $trailer]
    }
    return $net
}

# SINK GROUPS
# A sink is {iterm x y}.
proc sink_centre {sinks} {
    set count [llength $sinks]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $count}]
    return [list $x $y]
}

# Two halves across the longer side. Where the sinks leave a gap, such as an
# SRAM between two rows of registers, within the middle third of the count,
# the cut falls in the widest gap, so that no group straddles the SRAM.
proc halves {sinks} {
    set count [llength $sinks]
    set best_gap 0
    set best {}
    foreach axis {1 2} {
        set sorted [lsort -real -index $axis $sinks]
        set values [lmap sink $sorted {lindex $sink $axis}]
        set spans($axis) [expr {[lindex $values end] - [lindex $values 0]}]
        for {set i [expr {$count / 3}]} {$i <= 2 * $count / 3 && $i < $count} {incr i} {
            if {$i == 0} {
                continue
            }
            set gap [expr {[lindex $values $i] - [lindex $values [expr {$i - 1}]]}]
            if {$gap > $best_gap} {
                set best_gap $gap
                set best [list $axis $i]
            }
        }
        set ordered($axis) $sorted
    }
    if {$best_gap > 30} {
        lassign $best axis index
    } else {
        set axis [expr {$spans(1) >= $spans(2) ? 1 : 2}]
        set index [expr {$count / 2}]
    }
    return [list [lrange $ordered($axis) 0 [expr {$index - 1}]] [lrange $ordered($axis) $index end]]
}

# Cut into 2, 4 or 8 groups by halving one to three times
proc cut {sinks ways} {
    set groups [list $sinks]
    for {set parts 1} {$parts < $ways} {set parts [expr {$parts * 2}]} {
        set next {}
        foreach group $groups {
            if {[llength $group] > 1} {
                lappend next {*}[halves $group]
            } else {
                lappend next $group
            }
        }
        set groups $next
    }
    return $groups
}

# Ways of each level below a root of this many sinks, leaves of 8 at most
proc tree_levels {count} {
    set levels {}
    while {$count > 512} {
        lappend levels 4
        set count [expr {int(ceil($count / 4.0))}]
    }
    while {$count > 8} {
        lappend levels 8
        set count [expr {int(ceil($count / 8.0))}]
    }
    return $levels
}

proc span_master {from sinks} {
    lassign $from x0 y0
    set wire 0.0
    foreach sink $sinks {
        set wire [expr {$wire + abs([lindex $sink 1] - $x0) + abs([lindex $sink 2] - $y0)}]
    }
    if {$wire > 500} {
        return sg13g2_buf_16
    } elseif {$wire > 150} {
        return sg13g2_buf_8
    }
    return sg13g2_buf_4
}

# A buffer at the centre of the sinks, fed from a place, and the levels below.
# A leaf whose pins spread over more than 120 um is split once more.
proc tree_node {name input from sinks trailer} {
    set at [tree_spot {*}[sink_centre $sinks] $trailer]
    set input [tree_wire $name $input $from $at $trailer]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set levels [tree_levels [llength $sinks]]
    if {[llength $levels] == 0 && ($span <= 120 || [llength $sinks] == 1)} {
        set net [tree_buffer $name [span_master $at $sinks] $input {*}$at $trailer]
        foreach sink $sinks {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        return $net
    }
    if {[llength $levels] == 0} {
        set groups [halves $sinks]
    } else {
        set groups [cut $sinks [lindex $levels 0]]
    }
    set centres [lmap group $groups {concat [list {}] [sink_centre $group]}]
    set net [tree_buffer $name [span_master $at $centres] $input {*}$at $trailer]
    set index 0
    foreach group $groups {
        tree_node ${name}_$index $net $at $group $trailer
        incr index
    }
    return $net
}

# SRAM clock pins in groups of two SRAMs within 250 um, each fed straight
# from the gate's buffer, so that the SRAMs come as early as they can.
proc sram_groups {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= 4 && $span < 250} {
        return [list $sinks]
    }
    return [concat {*}[lmap half [halves $sinks] {sram_groups $half}]]
}

proc sram_leaves {name input from sinks trailer} {
    set index 0
    foreach group [sram_groups $sinks] {
        set at [tree_spot {*}[sink_centre $group] $trailer]
        set net [tree_buffer ${name}$index sg13g2_buf_16 [tree_wire ${name}$index $input $from $at $trailer] {*}$at $trailer]
        foreach sink $group {
            [lindex $sink 0] connect $net
        }
        incr index
    }
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm [um $x] [um $y]]
        }
    }
    return $sinks
}

proc inst_place {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The gate drives one strong buffer beside it, which feeds each group's root
# and the gates behind it.
proc gate_tree {name gate port_pins} {
    set gclk [[$gate findITerm GCLK] getNet]
    # The trailer's root gate is always-on, and all it drives lies in the trailer.
    set trailer [expr {[string match u_trl.* [$gate getName]] || [$gate getName] eq "u_cg_trl.u_cell"}]
    set registers {}
    set ports {}
    set srams {}
    set gates {}
    foreach sink [clock_sinks $gclk] {
        set inst [[lindex $sink 0] getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend srams $sink
        } elseif {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
            lappend gates $sink
        } elseif {[dict exists $port_pins [lindex $sink 0]]} {
            lappend ports $sink
        } else {
            lappend registers $sink
        }
    }
    puts "clock tree $name: [llength $registers] registers, [llength $ports] port registers,\
        [llength $srams] SRAM pins, [llength $gates] gates"
    foreach sink [concat $registers $ports $srams $gates] {
        [lindex $sink 0] disconnect
    }
    lassign [inst_place $gate] x y
    set at [tree_spot $x [expr {$trailer ? $y - 6 : $y + 6}] $trailer]
    set drive [tree_buffer ${name}_drive sg13g2_buf_16 $gclk {*}$at $trailer]
    if {[llength $registers] > 0} {
        tree_node ${name}_t $drive $at $registers $trailer
    }
    if {[llength $ports] > 0} {
        tree_node ${name}_p $drive $at $ports $trailer
    }
    if {[llength $srams] > 0} {
        sram_leaves ${name}_m $drive $at $srams $trailer
    }
    set index 0
    foreach sink $gates {
        set pin [lindex $sink 0]
        set to [tree_spot [lindex $sink 1] [lindex $sink 2] 1]
        set feed [tree_buffer ${name}_g${index} sg13g2_buf_16 $drive {*}$at $trailer]
        set feed [tree_wire ${name}_g${index} $feed $at $to 1]
        $pin connect $feed
        incr index
    }
}

# BALANCE
# Each sink has a wanted arrival relative to the registers (SRAMs early, port
# registers late). Going down from the port, every cell whose sinks all come
# at least one step before their wanted arrival gets that many buffers ahead
# of its input; what a cell has got counts for all cells below it.
proc clock_input {inst} {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

proc net_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::tree_cells $inst] && $iterm eq [clock_input $inst]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Least early margin of the sinks below a net
proc cone_margin {net} {
    if {[dict exists $::cone_margins $net]} {
        return [dict get $::cone_margins $net]
    }
    set margin 1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[dict exists $::sink_margins $iterm]} {
            set margin [expr {min($margin, [dict get $::sink_margins $iterm])}]
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::tree_cells $inst] && $iterm eq [clock_input $inst]} {
            set margin [expr {min($margin, [cone_margin [output_net $inst]])}]
        }
    }
    dict set ::cone_margins $net $margin
    return $margin
}

proc delay_ahead {inst count} {
    set input [clock_input $inst]
    set net [$input getNet]
    set trailer [in_trailer $inst]
    lassign [inst_place $inst] x y
    $input disconnect
    for {set i 0} {$i < $count} {incr i} {
        incr ::tree_count
        set net [tree_buffer clk_core_delay$::tree_count sg13g2_buf_4 $net $x $y $trailer]
    }
    $input connect $net
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# The first buffer of a chain drives the cell's own input and takes about
# 0.2 ns at the slow corner, each further one the step.
set first_delay 0.2

proc pad_below {net given step} {
    foreach inst [net_cells $net] {
        set out [output_net $inst]
        set count [expr {int(floor(([cone_margin $out] - $given - $::first_delay + $step) / $step))}]
        set added 0.0
        if {$count > 0} {
            delay_ahead $inst $count
            incr ::padded $count
            set added [expr {$::first_delay + ($count - 1) * $step}]
        }
        pad_below $out [expr {$given + $added}] $step
    }
}

proc sink_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp -line {^\(clk_core \^\) r (\S+):(\S+) f} $text -> early late] && [string is double -strict $early]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Offsets hold each sink's wanted arrival after the registers', in ns.
proc balance_tree {offsets step {target ""}} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set arrivals {}
    foreach pin [concat [all_registers -rise_clock clk_core -edge_triggered -clock_pins] \
        [get_pins -quiet -hierarchical {*/A_CLK */A_BIST_CLK}]] {
        set arrival [sink_arrival $pin slow]
        if {$arrival eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set offset [expr {[dict exists $offsets $iterm] ? [dict get $offsets $iterm] : 0.0}]
        lappend arrivals [list $iterm [expr {$arrival - $offset}]]
    }
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
    }
    set ::sink_margins [dict create]
    foreach entry $arrivals {
        dict set ::sink_margins [lindex $entry 0] [expr {$target - [lindex $entry 1]}]
    }
    set ::cone_margins [dict create]
    set ::tree_cells [dict create]
    foreach inst [concat $::tree_insts $::clock_gates] {
        dict set ::tree_cells $inst 1
    }
    set ::padded 0
    pad_below [[$::block findBTerm clk_core] getNet] 0.0 $step
    puts [format "clock tree: target %.3f ns, %d delay buffers" $target $::padded]
    return $target
}

# TRUNK AND GATE TREES
set clock_gates [lmap name {u_cg_aon.u_cell u_cg_trl.u_cell u_trl.u_corr.u_cg.u_cell u_trl.u_remap.u_cg.u_cell} {
    $block findInst $name
}]
lassign $clock_gates gate_aon gate_trl gate_corr gate_remap

# The correlator's and the remapper's gates stand just inside the fence below
# the trailer's gate, which makes the SRAMs behind them early enough to be
# clocked 1.3 ns ahead of the registers without delaying these further.
lassign [inst_place $gate_trl] trl_x trl_y
$gate_corr setLocation [dbu [expr {$trl_x - 30}]] [dbu [expr {$trl_y - 30}]]
$gate_remap setLocation [dbu [expr {$trl_x + 30}]] [dbu [expr {$trl_y - 30}]]

# Trunk from the port, along the always-on band to the two root gates
set clk_core [[$block findBTerm clk_core] getNet]
[$gate_aon findITerm CLK] disconnect
[$gate_trl findITerm CLK] disconnect
lassign [[$block findBTerm clk_core] getFirstPinLocation] found port_x port_y
set port_at [list [expr {[um $port_x] + 15}] [um $port_y]]
set split_at [list [expr {([lindex [inst_place $gate_aon] 0] + $trl_x) / 2}] [expr {$trl_y + 12}]]
set root [tree_buffer clk_core_root sg13g2_buf_16 $clk_core {*}$port_at 0]
set split [tree_buffer clk_core_split sg13g2_buf_16 [tree_wire clk_core_trunk $root $port_at $split_at 0] {*}$split_at 0]
[$gate_aon findITerm CLK] connect $split
[$gate_trl findITerm CLK] connect $split

# The stream ports' registers and the always-on scan chains' first and last
# registers are port registers (scan_in and scan_out are timed in every
# mode). Their branches of the builder's tree came out 0.6 ns before the mean
# arrival, against the specification's 0.5 ns, so they get a tree of their
# own, clocked 0.4 ns after the other always-on registers.
set port_registers {}
foreach pin [get_fanout -from [get_ports {in_* scan_in*}] -endpoints_only -flat] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [get_ports {out_* in_tready scan_out*}] -startpoints_only -flat] {
    if {![catch {get_cells -of_objects $pin} cell]} {
        lappend port_registers [get_full_name $cell]
    }
}
set port_registers [lsearch -all -inline -not -glob $port_registers u_trl.*]
set port_pins [dict create]
foreach name [lsort -unique $port_registers] {
    set clock_pin [get_pins -quiet "$name/CLK"]
    if {[llength $clock_pin] == 1} {
        dict set port_pins [sta::sta_to_db_pin $clock_pin] 1
    }
}
puts "port registers: [dict size $port_pins] clocked later"

gate_tree clk_aon $gate_aon $port_pins
gate_tree clk_trl $gate_trl $port_pins
gate_tree clk_corr $gate_corr $port_pins
gate_tree clk_remap $gate_remap $port_pins
puts "clock tree: [llength $tree_insts] buffers"
place_added_cells

# The SRAMs are clocked 1.3 ns before their registers at the slow corner
# (about half as much at the fast one). Hold into their inputs, 0.41 ns at
# the fast corner, then needs no delay cells, which crowded the SRAM rows,
# and their read paths gain the same time.
# The always-on registers are clocked 0.25 ns before the trailer's. The two
# domains' branches part at the root gates, so the paths from the
# configuration registers into the trailer carry the 5% derates of both
# branches, and they missed setup by 0.26 ns at global route with the
# domains balanced. 0.4 ns, as the builder had it, left 0.34 ns less setup
# than 0.25 ns. The port registers keep their 0.4 ns over the other
# always-on registers.
set offsets [dict create]
set always_on_offset -0.25
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    if {![string match u_trl.* [get_full_name $pin]]} {
        dict set offsets [sta::sta_to_db_pin $pin] $always_on_offset
    }
}
dict for {pin flag} $port_pins {
    dict set offsets $pin [expr {$always_on_offset + 0.4}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_offset [expr {[in_trailer $inst] ? -1.3 : $always_on_offset - 1.3}]
        dict set offsets [$inst findITerm A_CLK] $sram_offset
        dict set offsets [$inst findITerm A_BIST_CLK] $sram_offset
    }
}

# The balance reads the tree on global routes, with the layer reserves of the
# global route stage. Estimates from placement missed the detours around the
# SRAMs and the always-on band's congestion by up to 0.6 ns, which put the
# always-on registers 0.17 ns after the trailer's at global route and cost
# 900 hold buffers there. The second pass keeps the first one's target and
# fills what the legal places and the delay cells' own loads left.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.30
set_global_routing_layer_adjustment Metal5 0.20
set target [balance_tree $offsets 0.13]
place_added_cells
balance_tree $offsets 0.13 $target

buffer_bare_clocks

# LEGAL PLACES, EACH CELL IN ITS DOMAIN
# The tree is kept from the repairs once its cells are legal.
place_added_cells
foreach inst $tree_insts {
    $inst setDoNotTouch 1
}
foreach net $tree_nets {
    $net setDoNotTouch 1
}

source flow/cts_finish.tcl
