# FANOUT TREES
# The scan enable and the large reset nets get buffer trees of their own, one
# for each domain under the net's driver, with eight loads at most on every
# net, the kit's fanout limit. Before placement the loads are grouped by name,
# so that bits of one register share a buffer. After global placement every
# tree is built again from the loads' places.
set tree_fanout 8

# Each buffer is sized by the span of its loads, so that it drives wires up to
# a millimetre long without repeaters. Reset loads are sparse, and even their
# leaves span several hundred microns.
proc tree_buffer_master {group} {
    set xs [lmap node $group {lindex $node 1}]
    set ys [lmap node $group {lindex $node 2}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDefUnits])}]
    if {$span < 150} {
        set master sg13g2_buf_4
    } elseif {$span < 400} {
        set master sg13g2_buf_8
    } else {
        set master sg13g2_buf_16
    }
    return [[ord::get_db] findMaster $master]
}

proc is_tree_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc in_trailer_group {inst} {
    set group [$inst getGroup]
    return [expr {$group ne "NULL" && [$group getName] eq "PD_TRL"}]
}

# Buffers and loads below a net, through buffers only
proc tree_cone {root} {
    set buffers {}
    set sinks {}
    set nets {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL" && [llength [$out getBTerms]] == 0} {
                    lappend buffers $inst
                    lappend pending $out
                    continue
                }
            }
            lappend sinks $iterm
        }
    }
    return [list $buffers $sinks $nets]
}

proc remove_tree {root} {
    lassign [tree_cone $root] buffers sinks
    foreach iterm $sinks {
        if {[$iterm getNet] ne $root} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    set nets [lmap inst $buffers {[$inst findITerm X] getNet}]
    foreach inst $buffers {
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return [llength $buffers]
}

proc iterm_place {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_by_name {nodes} {
    set sorted [lsort -dictionary -index 3 $nodes]
    set groups {}
    for {set first 0} {$first < [llength $sorted]} {incr first $::tree_fanout} {
        lappend groups [lrange $sorted $first [expr {$first + $::tree_fanout - 1}]]
    }
    return $groups
}

# Halves along the longer side until a group fits one buffer. The first half
# takes a multiple of the fanout, so that only one group a split runs short.
proc split_by_location {nodes} {
    set count [llength $nodes]
    if {$count <= $::tree_fanout} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $nodes]
    set half [expr {$::tree_fanout * int(ceil($count / (2.0 * $::tree_fanout)))}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]]] \
        [split_by_location [lrange $sorted $half end]]]
}

proc build_tree {root prefix mode} {
    set block [ord::get_db_block]
    set trailer [$block findGroup PD_TRL]
    set removed [remove_tree $root]
    set sinks [dict create aon {} trl {}]
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set domain [expr {[in_trailer_group $inst] ? "trl" : "aon"}]
        lassign [iterm_place $iterm] x y
        dict lappend sinks $domain [list $iterm $x $y [$inst getName]]
    }

    set made 0
    set report {}
    foreach domain {aon trl} {
        set nodes [dict get $sinks $domain]
        set loads [llength $nodes]
        if {$loads <= $::tree_fanout} {
            continue
        }
        set level 0
        while {[llength $nodes] > 1} {
            set groups [expr {$mode eq "location" ? [split_by_location $nodes] : [split_by_name $nodes]}]
            set parents {}
            set index 0
            foreach group $groups {
                set name "${prefix}_${domain}_${level}_$index"
                set buffer [odb::dbInst_create $block [tree_buffer_master $group] $name]
                set net [odb::dbNet_create $block ${name}_net]
                [$buffer findITerm X] connect $net
                set sum_x 0
                set sum_y 0
                foreach node $group {
                    lassign $node iterm x y
                    $iterm disconnect
                    $iterm connect $net
                    incr sum_x $x
                    incr sum_y $y
                }
                set x [expr {$sum_x / [llength $group]}]
                set y [expr {$sum_y / [llength $group]}]
                if {$mode eq "location"} {
                    $buffer setLocation $x $y
                    $buffer setPlacementStatus PLACED
                }
                if {$domain eq "trl"} {
                    $trailer addInst $buffer
                }
                lappend parents [list [$buffer findITerm A] $x $y $name]
                incr index
                incr made
            }
            set nodes $parents
            incr level
        }
        [lindex $nodes 0 0] connect $root
        lappend report "$domain $loads loads in $level levels"
    }
    puts "trees: [$root getName] by $mode, $removed buffers removed, $made made ([join $report {, }])"
}

# Reset nets whose loads are mostly the flops' reset pins
proc reset_roots {least} {
    set roots {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set loads 0
        set resets 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                    incr resets
                }
            }
        }
        if {$loads >= $least && $resets >= 0.9 * $loads} {
            lappend roots $net
        }
    }
    return $roots
}

proc scan_enable_root {} {
    set net [[[ord::get_db_block] findBTerm scan_en] getNet]
    if {$net eq "NULL"} {
        error "trees: port scan_en has no net"
    }
    return $net
}

# Marks every tree buffer and the nets below it down to the loads. The net
# into the top buffer is marked only when it is given among the roots, since
# repair may buffer it from the driver, but the placer must not before the
# tree is built again.
proc set_tree_dont_touch {value {roots {}}} {
    set nets 0
    foreach root $roots {
        $root setDoNotTouch $value
        incr nets
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *_tree_* [$inst getName]] || ![is_tree_buffer $inst]} {
            continue
        }
        $inst setDoNotTouch $value
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
            continue
        }
        lassign [tree_cone $output] buffers sinks cone
        foreach net $cone {
            $net setDoNotTouch $value
            incr nets
        }
        foreach buffer $buffers {
            $buffer setDoNotTouch $value
        }
    }
    return $nets
}

# The roots are kept in the database by name, for the stages after placement.
proc save_tree_roots {roots} {
    set block [ord::get_db_block]
    set names [lmap net $roots {$net getName}]
    set property [odb::dbStringProperty_find $block tree_roots]
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $block tree_roots [join $names "\n"]
    } else {
        $property setValue [join $names "\n"]
    }
}

proc tree_roots {} {
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block tree_roots]
    if {$property eq "NULL"} {
        error "trees: no tree roots recorded"
    }
    return [lmap name [split [$property getValue] "\n"] {$block findNet $name}]
}

# TIES AT THE SRAMS
# Synthesis ties the SRAMs' constant pins to the same tie net as the reset pins
# of the flops without a reset, which becomes a reset tree across the die. The
# SRAM pins leave it for tie cells of their own, one for every few neighbouring
# pins of a macro, in the macro's domain. The placer puts them by their pins,
# and global routing sets them beside the pins.
proc macro_ties {pins_per_tie} {
    set block [ord::get_db_block]
    set trailer [$block findGroup PD_TRL]
    set made 0
    set ties [lmap inst [$block getInsts] {expr {[string match sg13g2_tie* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    foreach tie $ties {
        set master [$tie getMaster]
        set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$output eq "" || [$output getNet] eq "NULL"} {
            continue
        }
        lassign [tree_cone [$output getNet]] buffers sinks
        set by_macro [dict create]
        foreach iterm $sinks {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                dict lappend by_macro [[$iterm getInst] getName] $iterm
            }
        }
        if {[dict size $by_macro] == 0} {
            continue
        }
        dict for {name pins} $by_macro {
            set ordered [lsort -integer -index 0 [lmap iterm $pins {list {*}[iterm_pin_place $iterm] $iterm}]]
            for {set first 0} {$first < [llength $ordered]} {incr first $pins_per_tie} {
                set part [lrange $ordered $first [expr {$first + $pins_per_tie - 1}]]
                set new_tie [odb::dbInst_create $block $master "${name}_tie$made"]
                set new_net [odb::dbNet_create $block "${name}_tie${made}_net"]
                [$new_tie findITerm [[$output getMTerm] getName]] connect $new_net
                foreach entry $part {
                    set iterm [lindex $entry 2]
                    $iterm disconnect
                    $iterm connect $new_net
                }
                if {[string match u_trl.* $name]} {
                    $trailer addInst $new_tie
                }
                incr made
            }
        }
        # Buffers that drove only SRAM pins are left without loads
        remove_tree [$output getNet]
    }
    return $made
}

proc iterm_pin_place {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
