source flow/setup.tcl

# SCAN PORTS
# The netlist ties every scan output low. A port whose tie passes the
# always-on scan clamp, or drives it alone, belongs to the always-on domain,
# and one whose tie passes another clamp gate to the trailer. The chain ends
# on the clamp's tied input or on the port itself.
proc is_tie {inst} {
    return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Placement buffers the tie nets, so a constant is traced back through
# buffers and inverters.
proc tied {net} {
    set driver [driver_of $net]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[is_tie $inst]} {
            return 1
        }
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return 0
        }
        set input [[$inst findITerm A] getNet]
        set driver [expr {$input eq "NULL" ? "NULL" : [driver_of $input]}]
    }
    return 0
}

set port_domain [dict create]
set port_end [dict create]
for {set k 0} {[$block findBTerm "scan_out\[$k\]"] ne "NULL"} {incr k} {
    set net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver eq "NULL"} {
        error "scan: scan_out\[$k\] has no driver"
    }
    set gate [$driver getInst]
    set tied_inputs {}
    set free_inputs 0
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[tied [$iterm getNet]]} {
            lappend tied_inputs $iterm
        } else {
            incr free_inputs
        }
    }
    if {[string match u_clamp_scan_aon* [$gate getName]] && [llength $tied_inputs] == 1} {
        dict set port_domain $k PD_AON
        dict set port_end $k [lindex $tied_inputs 0]
    } elseif {[is_tie $gate] || [tied $net]} {
        dict set port_domain $k PD_AON
        dict set port_end $k port
    } elseif {$free_inputs == 1 && [llength $tied_inputs] == 1} {
        dict set port_domain $k PD_TRL
        dict set port_end $k [lindex $tied_inputs 0]
    } else {
        error "scan: scan_out\[$k\] is driven by [$gate getName], neither a tie nor a clamp gate"
    }
}
set ports [dict size $port_domain]
if {$ports == 0} {
    error "scan: no scan_out ports"
}

# GROUPS
# Each group is one domain and one clock, as the swap stage listed them.
set groups [dict create]
set list_file [open $build/scan_flops.tsv]
while {[gets $list_file line] >= 0} {
    lassign [split $line "\t"] name domain clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan: $name of scan_flops.tsv is not in the design"
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        error "scan: $name already has its scan data pin connected"
    }
    set box [$inst getBBox]
    dict lappend groups [list $domain $clock] \
        [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
close $list_file

# CHAINS PER GROUP
# A domain's ports are shared among its clocks so that the longest chain is
# as short as it can be, one chain at least for every clock.
set chain_count [dict create]
foreach domain [lsort -unique [dict values $port_domain]] {
    set domain_ports [lsort -integer [dict keys [dict filter $port_domain value $domain]]]
    set keys [lsort [lmap key [dict keys $groups] {expr {[lindex $key 0] eq $domain ? $key : [continue]}}]]
    if {[llength $keys] > [llength $domain_ports]} {
        error "scan: $domain has [llength $keys] clocks and [llength $domain_ports] scan ports"
    }
    foreach key $keys {
        dict set chain_count $key 1
    }
    for {set spare [expr {[llength $domain_ports] - [llength $keys]}]} {$spare > 0} {incr spare -1} {
        set longest ""
        set longest_length -1
        foreach key $keys {
            set length [expr {([llength [dict get $groups $key]] + [dict get $chain_count $key] - 1) / [dict get $chain_count $key]}]
            if {$length > $longest_length} {
                set longest $key
                set longest_length $length
            }
        }
        dict incr chain_count $longest
    }
    set next 0
    foreach key $keys {
        dict set group_ports $key [lrange $domain_ports $next [expr {$next + [dict get $chain_count $key] - 1}]]
        incr next [dict get $chain_count $key]
    }
}
foreach key [dict keys $groups] {
    if {![dict exists $chain_count $key]} {
        error "scan: no scan port for [lindex $key 0] [lindex $key 1]"
    }
}

# CLUSTERS
# Each group is cut in two along its longer side until every part holds one
# chain, with the flops shared in proportion to the chains.
proc split_cluster {points chains} {
    if {$chains == 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set left_chains [expr {$chains / 2}]
    set cut [expr {int(round(double([llength $points]) * $left_chains / $chains))}]
    return [concat [split_cluster [lrange $sorted 0 [expr {$cut - 1}]] $left_chains] \
                [split_cluster [lrange $sorted $cut end] [expr {$chains - $left_chains}]]]
}

# SERPENTINE ORDER
# Bands run along the longer side and are about twice the mean flop pitch
# wide, which keeps the wire between neighbours near its shortest.
proc serpentine {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $x0 + 1}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $y0 + 1}]
    set pitch [expr {sqrt(double($width) * $height / [llength $points])}]
    set band [expr {max(1.0, 2 * $pitch)}]
    set keyed {}
    foreach point $points {
        lassign $point inst x y
        if {$width >= $height} {
            set index [expr {int(($y - $y0) / $band)}]
            set along [expr {$index % 2 ? -$x : $x}]
        } else {
            set index [expr {int(($x - $x0) / $band)}]
            set along [expr {$index % 2 ? -$y : $y}]
        }
        lappend keyed [list $inst $index $along]
    }
    set by_band [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    return [lmap entry $by_band {lindex $entry 0}]
}

# POCKETS
# The rows between two SRAMs stacked one above the other are open only at
# their ends. A chain that wanders in and out of such a row takes a wire
# through its mouth each time, and the mouths of the tile cache's pair rows
# were the worst spots of global routing, so each chain visits every such
# row once and takes all of its flops there in one run.
set ::pockets {}
set sram_boxes [lmap inst [$block getInsts] {
    expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? [$inst getBBox] : [continue]}
}]
foreach upper $sram_boxes {
    foreach lower $sram_boxes {
        set gap [expr {[$upper yMin] - [$lower yMax]}]
        set left [expr {max([$upper xMin], [$lower xMin])}]
        set right [expr {min([$upper xMax], [$lower xMax])}]
        if {$gap > 0 && $gap < [$lower getDY] && 2 * ($right - $left) > [$upper getDX]} {
            lappend ::pockets [list $left [$lower yMax] $right [$upper yMin]]
        }
    }
}

proc pocket_of {x y} {
    set index 0
    foreach box $::pockets {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            return $index
        }
        incr index
    }
    return -1
}

proc gather_pockets {points order} {
    set where [dict create]
    set members [dict create]
    foreach point $points {
        lassign $point inst x y
        set pocket [pocket_of $x $y]
        dict set where $inst $pocket
        if {$pocket >= 0} {
            dict lappend members $pocket $point
        }
    }
    set result {}
    set done {}
    foreach inst $order {
        set pocket [dict get $where $inst]
        if {$pocket < 0} {
            lappend result $inst
            continue
        }
        if {$pocket in $done} {
            continue
        }
        lappend done $pocket
        set run [serpentine [dict get $members $pocket]]
        if {[llength $result] > 0} {
            set previous [[lindex $result end] getBBox]
            set distance {}
            foreach end [list [lindex $run 0] [lindex $run end]] {
                set box [$end getBBox]
                lappend distance [expr {abs([$box xMin] - [$previous xMin]) + abs([$box yMin] - [$previous yMin])}]
            }
            if {[lindex $distance 1] < [lindex $distance 0]} {
                set run [lreverse $run]
            }
        }
        lappend result {*}$run
    }
    return $result
}

# No chain may end on the first stage of a synchronizer, whose capture would
# then come straight from the port. Such a flop is moved ahead of the last
# plain flop.
proc fix_chain_end {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match *stage1_q* [[lindex $order $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan: a chain holds synchronizer first stages only"
    }
    if {$index == $last} {
        return $order
    }
    set flop [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $flop]]
}

# STITCH
proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
        $q connect $net
    }
    return $net
}

set table [open $build/scan_chains.tsv w]
puts $table "chain\torder\tinstance\tdomain\tclock"
set report {}
foreach key [lsort [dict keys $groups]] {
    lassign $key domain clock
    set clusters [split_cluster [dict get $groups $key] [dict get $chain_count $key]]
    foreach k [dict get $group_ports $key] points $clusters {
        # The chain ends at whichever end of its serpentine lies nearer its scan_out pin.
        set order [gather_pockets $points [serpentine $points]]
        set pin_box [[$block findBTerm "scan_out\[$k\]"] getBBox]
        set distance {}
        foreach end [list [lindex $order 0] [lindex $order end]] {
            set box [$end getBBox]
            lappend distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
        }
        if {[lindex $distance 0] < [lindex $distance 1]} {
            set order [lreverse $order]
        }
        set order [fix_chain_end $order]

        set in_port [$block findBTerm "scan_in\[$k\]"]
        if {$in_port eq "NULL"} {
            error "scan: no port scan_in\[$k\]"
        }
        set in_net [$in_port getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
            $in_port connect $in_net
        }
        set previous $in_net
        set index 0
        set length 0.0
        set last_xy {}
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [q_net $inst]
            set box [$inst getBBox]
            if {$last_xy ne ""} {
                set length [expr {$length + abs([$box xMin] - [lindex $last_xy 0]) + abs([$box yMin] - [lindex $last_xy 1])}]
            }
            set last_xy [list [$box xMin] [$box yMin]]
            puts $table "$k\t$index\t[$inst getName]\t$domain\t$clock"
            incr index
        }

        set end [dict get $port_end $k]
        if {$end eq "port"} {
            # The tie and its buffer are taken off with the port's old net.
            set out_port [$block findBTerm "scan_out\[$k\]"]
            set old_net [$out_port getNet]
            $out_port disconnect
            $out_port connect $previous
            set pending [list $old_net]
            while {[llength $pending] > 0} {
                set net [lindex $pending 0]
                set pending [lrange $pending 1 end]
                if {[llength [$net getBTerms]] > 0} {
                    continue
                }
                set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
                if {[llength $loads] > 0} {
                    continue
                }
                set driver [driver_of $net]
                odb::dbNet_destroy $net
                if {$driver ne "NULL"} {
                    set cell [$driver getInst]
                    set inputs [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
                    odb::dbInst_destroy $cell
                    lappend pending {*}$inputs
                }
            }
        } else {
            $end disconnect
            $end connect $previous
        }
        lappend report [format "%-8s %-10s scan_out\[%d\] %5d flops %8.0f um" $domain $clock $k [llength $order] [um $length]]
    }
}
close $table
foreach line $report {
    puts "scan chain: $line"
}
puts "scan: [llength $::pockets] rows between stacked SRAMs, each taken in one run per chain"

save_stage 7_stitch
write_verilog $build/7_stitch.v
