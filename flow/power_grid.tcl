source flow/setup.tcl
source flow/supplies.tcl

connect_supplies

# SRAMS BY DOMAIN
# The grid builder takes instance names as regular expressions, and names
# below the top hold escaped brackets, so every name is quoted.
set sram_aon {}
set sram_trl {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pattern "^[regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&}]\$"
        if {[string match "u_trl.*" [$inst getName]]} {
            lappend sram_trl $pattern
        } else {
            lappend sram_aon $pattern
        }
    }
}

# DOMAINS
set_voltage_domain -name CORE -power VDD_AON -ground VSS
set_voltage_domain -name TRL -region PD_TRL -power VDD_TRL -ground VSS

# STANDARD CELL GRIDS
# Metal1 rails and TopMetal1 straps, one grid for each domain over its own
# area, with VSS shared. The VSS straps lie halfway between the power straps,
# so both can be widened later. Metal5 stays off the core grid. In the same
# grid as the rails the builder stops (PDN-0179, channels it cannot repair,
# even with Metal1 and Metal5 joined to TopMetal1 separately), and in a later
# pass the rails' via stacks cut its stripes to pieces.
# Each rail joins a strap through two cuts on each via layer, the fewest that
# the wide-metal rule allows where a stack meets wide Metal5 at the spines. A
# stack as wide as the strap took seven of the fifteen Metal2 and Metal4 tracks
# in every gcell under a strap, which is where the vertical overflow beside the
# cache column was. Two cuts may carry 0.8 mA, more than the 0.44 um rail.
foreach {grid domain} {grid_aon CORE grid_trl TRL} {
    define_pdn_grid -name $grid -voltage_domains $domain
    add_pdn_stripe -grid $grid -layer Metal1 -width 0.44 -followpins
    add_pdn_stripe -grid $grid -layer TopMetal1 -width 3.28 -pitch 75.6 -offset 13.6 -spacing 34.52 \
        -extend_to_boundary
    add_pdn_connect -grid $grid -layers {Metal1 TopMetal1} -max_columns 2
}

# SRAM GRIDS
# The SRAMs' supply pins run north and south on Metal4. Metal5 stripes cross
# each of them closer than the shortest pin (38.8 um) and join TopMetal1.
proc sram_grid {name domain instances} {
    define_pdn_grid -macro -name $name -voltage_domains $domain -instances $instances \
        -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
    add_pdn_stripe -grid $name -layer Metal5 -width 2.2 -pitch 12.6 -offset 3.0 -spacing 2.0
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}
sram_grid sram_aon CORE $sram_aon
pdngen -dont_add_pins

# The grid builder makes no shapes for an SRAM grid inside a region domain
# (PDN-0232), so the trailer SRAMs get theirs in a second pass, with VDD_TRL
# as the only domain and the first pass kept as existing wires. The first
# pass's own check still reports these SRAMs' pins as open (PSM-0038,
# PSM-0039), because it runs before the second pass.
pdngen -reset
set_voltage_domain -name CORE -power VDD_TRL -ground VSS
define_pdn_grid -existing
sram_grid sram_trl CORE $sram_trl
pdngen -dont_add_pins

# SRAM SUPPLY PINS
# Every Metal4 supply pin of every SRAM must hold at least one via of its own
# net up to the Metal5 stripes.
set metal4 [[$db getTech] findLayer Metal4]
set srams [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
set vias [dict create]
foreach net_name {VDD_AON VDD_TRL VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                continue
            }
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
                set via [$wire getTechVia]
            }
            if {[$via getBottomLayer] ne $metal4} {
                continue
            }
            set box [$wire getBox]
            foreach inst $srams {
                if {[[[$inst getBBox] getBox] overlaps $box]} {
                    dict lappend vias "[$inst getName] $net_name" $box
                }
            }
        }
    }
}
set pins 0
set open {}
foreach inst $srams {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        incr pins
        set key "[$inst getName] [[$iterm getNet] getName]"
        set landed 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $metal4} {
                    continue
                }
                set rect [$shape getBox]
                $transform apply $rect
                foreach box [expr {[dict exists $vias $key] ? [dict get $vias $key] : {}}] {
                    if {[$rect overlaps $box]} {
                        set landed 1
                        break
                    }
                }
                if {$landed} {
                    break
                }
            }
            if {$landed} {
                break
            }
        }
        if {!$landed} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts "grid: [expr {$pins - [llength $open]}] of $pins SRAM supply pins connected"
if {[llength $open] > 0} {
    error "grid: [llength $open] SRAM supply pins unconnected, such as [lrange $open 0 2]"
}

# EDGE SPINES
# Every rail is fed at its own edge only, through five taps, so all straps of
# a rail meet a TopMetal1 spine along that edge: VDD_TRL (outer) and VSS
# (inner) on the south edge, VDD_AON on the north edge. A strap that meets
# another rail's spine is cut there, and a Metal5 bridge under the spine
# carries it across and picks up the via stacks of the rows below.
set tech [$db getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set top_metal [$tech findLayer TopMetal1]
set metal5 [$tech findLayer Metal5]
set top_via [$tech findLayer TopVia1]
set trl_box [lindex [[$block findRegion PD_TRL] getBoundaries] 0]
set strap_width [dbu 16.0]
set strip_width [dbu 28.0]
set gap [dbu 2.0]
set landing [dbu 6.0]
set bridge_width [dbu 5.0]
set south_outer [list [$die yMin] [expr {[$die yMin] + [dbu 20.0]}]]
set south_inner [list [expr {[$die yMin] + [dbu 22.0]}] [expr {[$die yMin] + [dbu 42.0]}]]
set north_outer [list [expr {[$die yMax] - [dbu 20.0]}] [$die yMax]]

# Straps are the vertical TopMetal1 wires of a net taller than 200 um. The
# builder also feeds the rail ends east of the cache SRAMs with short pieces,
# which stay as drawn.
proc straps {net_name {short 0}} {
    global block top_metal
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $top_metal || [$wire getDY] <= [$wire getDX]} {
                continue
            }
            if {([$wire getDY] < [dbu 200.0]) == $short} {
                lappend boxes $wire
            }
        }
    }
    return $boxes
}

# The VSS straps of the two domain grids end 3 um apart at the top of the
# trailer region, where only the rails joined them, so they are made one.
proc join_straps {net_name} {
    global top_metal
    set columns [dict create]
    foreach wire [straps $net_name] {
        dict lappend columns [list [$wire xMin] [$wire xMax]] $wire
    }
    set joined 0
    dict for {column wires} $columns {
        set wires [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $wires]
        set lower [lindex $wires 0]
        foreach upper [lrange $wires 1 end] {
            if {[$upper yMin] - [$lower yMax] > [dbu 10.0]} {
                set lower $upper
                continue
            }
            lassign $column x_min x_max
            set y_min [$lower yMin]
            set y_max [expr {max([$lower yMax], [$upper yMax])}]
            set swire [$lower getSWire]
            odb::dbSBox_destroy $lower
            odb::dbSBox_destroy $upper
            set lower [odb::dbSBox_create $swire $top_metal $x_min $y_min $x_max $y_max STRIPE]
            incr joined
        }
    }
    return $joined
}

# The builder draws the straps 3.28 um wide, so the via stacks from Metal1
# keep run 011's footprint on the routing layers. They are widened here on
# TopMetal1 alone, short of the other nets' short pieces.
proc cut_straps {net_name bands} {
    global top_metal strap_width strip_width gap trl_box
    set pieces {}
    foreach other {VDD_AON VDD_TRL VSS} {
        if {$other ne $net_name} {
            lappend pieces {*}[straps $other 1]
        }
    }
    set cuts {}
    foreach wire [straps $net_name] {
        set swire [$wire getSWire]
        set center [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set width [expr {$center > [$trl_box xMax] ? $strip_width : $strap_width}]
        set x_min [expr {$center - $width / 2}]
        set x_max [expr {$x_min + $width}]
        foreach piece $pieces {
            if {[$piece yMax] + $gap <= [$wire yMin] || [$piece yMin] - $gap >= [$wire yMax]} {
                continue
            }
            if {[$piece xMax] <= [$wire xMin]} {
                set x_min [expr {max($x_min, [$piece xMax] + $gap)}]
            } elseif {[$piece xMin] >= [$wire xMax]} {
                set x_max [expr {min($x_max, [$piece xMin] - $gap)}]
            }
        }
        set spans [list [list [$wire yMin] [$wire yMax]]]
        foreach band $bands {
            lassign $band low high
            set low [expr {$low - $gap}]
            set high [expr {$high + $gap}]
            set kept {}
            foreach span $spans {
                lassign $span y_min y_max
                if {$y_max <= $low || $y_min >= $high} {
                    lappend kept $span
                    continue
                }
                set below [expr {$y_min < $low}]
                set above [expr {$y_max > $high}]
                lappend cuts [list $swire $x_min $x_max $center $low $high $below $above]
                if {$y_min < $low} {
                    lappend kept [list $y_min $low]
                }
                if {$y_max > $high} {
                    lappend kept [list $high $y_max]
                }
            }
            set spans $kept
        }
        odb::dbSBox_destroy $wire
        foreach span $spans {
            lassign $span y_min y_max
            odb::dbSBox_create $swire $top_metal $x_min $y_min $x_max $y_max STRIPE
        }
    }
    return $cuts
}

# TopVia1 over a landing, as a column of 3 by 2 cut vias down the middle of
# the strap, where the stacks from Metal1 have theirs, and clear of their
# cuts. The IR solver joins the nodes of a wide strap poorly across its
# width, and a landing as wide as the strap gained nothing there. The kit's
# enclosures are 0.1 um on Metal5 and 0.59 by 0.42 um on TopMetal1.
proc top_via {swire x y_min y_max} {
    global block tech metal5 top_via top_metal
    set via [$block findVia top_via_3x2]
    if {$via eq "NULL"} {
        set params [odb::new_dbViaParams]
        $params setBottomLayer $metal5
        $params setCutLayer $top_via
        $params setTopLayer $top_metal
        $params setXCutSize [dbu 0.42]
        $params setYCutSize [dbu 0.42]
        $params setXCutSpacing [dbu 0.42]
        $params setYCutSpacing [dbu 0.42]
        $params setXBottomEnclosure [dbu 0.1]
        $params setYBottomEnclosure [dbu 0.1]
        $params setXTopEnclosure [dbu 0.59]
        $params setYTopEnclosure [dbu 0.42]
        $params setNumCutCols 3
        $params setNumCutRows 2
        set via [odb::dbVia_create $block top_via_3x2]
        $via setViaGenerateRule [$tech findViaGenerateRule viagen56]
        $via setViaParams $params
    }
    set half [dbu 1.64]
    set stacks {}
    foreach wire [$swire getWires] {
        if {[$wire isVia] && [$wire getBlockVia] ne "NULL" && [[$wire getBlockVia] getTopLayer] eq $top_metal
            && [$wire xMin] < $x + $half && [$wire xMax] > $x - $half
            && [$wire yMin] < $y_max && [$wire yMax] > $y_min} {
            lappend stacks [expr {([$wire yMin] + [$wire yMax]) / 2}]
        }
    }
    set pitch [dbu 1.68]
    set height [dbu 2.1]
    set count [expr {($y_max - $y_min - $height) / $pitch + 1}]
    set y_first [expr {($y_min + $y_max) / 2 - ($count - 1) * $pitch / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set y [expr {$y_first + $index * $pitch}]
        set clear 1
        foreach stack $stacks {
            if {abs($y - $stack) < [dbu 1.26]} {
                set clear 0
            }
        }
        if {$clear} {
            odb::dbSBox_create $swire $via $x $y STRIPE
        }
    }
}

# A bridge is 5 um wide, over the strap's own via stacks, since Metal5 also
# carries signals along the south edge. None is drawn over an SRAM, whose own
# Metal5 stripes lie there.
proc bridge {cut} {
    global block metal5 landing core bridge_width
    lassign $cut swire x_min x_max center low high below above
    set y_min [expr {$below ? max($low - $landing, [$core yMin]) : max($low, [$core yMin])}]
    set y_max [expr {$above ? $high + $landing : min($high, [$core yMax])}]
    if {$y_max <= $y_min} {
        return 0
    }
    set box [odb::Rect]
    set margin [dbu 2.5]
    $box init [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
        [expr {$x_max + $margin}] [expr {$y_max + $margin}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[[$inst getBBox] getBox] overlaps $box]} {
            return 0
        }
    }
    odb::dbSBox_create $swire $metal5 [expr {$center - $bridge_width / 2}] $y_min \
        [expr {$center + $bridge_width / 2}] $y_max STRIPE
    if {$below} {
        top_via $swire $center $y_min $low
    }
    if {$above} {
        top_via $swire $center $high $y_max
    }
    return 1
}

proc spine {net_name band x_min x_max holes} {
    global block top_metal strap_width gap
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    lassign $band y_min y_max
    set left $x_min
    foreach hole [lsort -integer $holes] {
        set right [expr {$hole - $strap_width / 2 - $gap}]
        if {$right > $left} {
            odb::dbSBox_create $swire $top_metal $left $y_min $right $y_max STRIPE
        }
        set left [expr {$hole + $strap_width / 2 + $gap}]
    }
    if {$x_max > $left} {
        odb::dbSBox_create $swire $top_metal $left $y_min $x_max $y_max STRIPE
    }
}

proc tap_centers {net_name count} {
    set centers [lsort -integer -unique [lmap wire [straps $net_name] {
        expr {([$wire xMin] + [$wire xMax]) / 2}
    }]]
    set step [expr {double([llength $centers]) / $count}]
    set picked {}
    for {set index 0} {$index < $count} {incr index} {
        lappend picked [lindex $centers [expr {int(($index + 0.5) * $step)}]]
    }
    return $picked
}

puts "spines: [join_straps VSS] VSS straps joined across the domain edge"

set vss_south [tap_centers VSS 3]
set vss_north [tap_centers VSS 2]
set trl_south [tap_centers VDD_TRL 5]
set aon_north [tap_centers VDD_AON 5]

set cuts [concat \
    [cut_straps VDD_TRL [list $south_inner]] \
    [cut_straps VSS [list [list [$die yMin] [lindex $south_outer 1]] $north_outer]] \
    [cut_straps VDD_AON [list [list [$die yMin] [lindex $south_inner 1]]]]]
set bridges 0
foreach cut $cuts {
    incr bridges [bridge $cut]
}
puts "spines: [llength $cuts] straps cut, $bridges bridged on Metal5"

spine VDD_TRL $south_outer [$trl_box xMin] [$trl_box xMax] $vss_south
spine VSS $south_inner [$die xMin] [$die xMax] {}
spine VDD_AON $north_outer [$die xMin] [$die xMax] $vss_north

# SUPPLY TAPS
# The chip's TopMetal2 lands on five TopMetal1 taps a rail, each as wide as a
# strap and over one. The VSS taps pass through gaps in the outer spines.
set tap_length [dbu 10.0]

proc add_tap {net_name edge center y_min y_max} {
    global block die top_metal strap_width tap_length
    set net [$block findNet $net_name]
    set x_min [expr {$center - $strap_width / 2}]
    set x_max [expr {$x_min + $strap_width}]
    odb::dbSBox_create [lindex [$net getSWires] 0] $top_metal $x_min $y_min $x_max $y_max STRIPE
    set index [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getName}] "*_${edge}_*"]]
    set bterm [odb::dbBTerm_create $net "${net_name}_${edge}_$index"]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set bpin [odb::dbBPin_create $bterm]
    if {$edge eq "north"} {
        odb::dbBox_create $bpin $top_metal $x_min [expr {[$die yMax] - $tap_length}] $x_max [$die yMax]
    } else {
        odb::dbBox_create $bpin $top_metal $x_min [$die yMin] $x_max [expr {[$die yMin] + $tap_length}]
    }
    $bpin setPlacementStatus FIRM
}

foreach center $trl_south {
    add_tap VDD_TRL south $center [$die yMin] [lindex $south_outer 1]
}
foreach center $vss_south {
    add_tap VSS south $center [$die yMin] [lindex $south_inner 0]
}
foreach center $vss_north {
    add_tap VSS north $center [expr {[lindex $north_outer 0] - 2 * $gap}] [$die yMax]
}
foreach center $aon_north {
    add_tap VDD_AON north $center [lindex $north_outer 0] [$die yMax]
}
puts "taps: 5 on VDD_AON at the north edge, 5 on VDD_TRL at the south edge, 3 and 2 on VSS"

# The stacks under a strap piece that was cut away would reach the spine
# above with their TopVia1, so each TopVia1 that no metal of its own net
# covers is removed.
foreach net_name {VDD_AON VDD_TRL VSS} {
    set own {}
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                if {[$wire getTechLayer] eq $top_metal} {
                    lappend own [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
                continue
            }
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
                set via [$wire getTechVia]
            }
            if {[$via getTopLayer] eq $top_metal} {
                lappend vias $wire
            }
        }
    }
    set removed 0
    foreach wire $vias {
        set covered 0
        foreach box $own {
            lassign $box x_min y_min x_max y_max
            if {[$wire xMin] >= $x_min && [$wire xMax] <= $x_max
                && [$wire yMin] >= $y_min && [$wire yMax] <= $y_max} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            odb::dbSBox_destroy $wire
            incr removed
        }
    }
    puts "spines: $removed TopVia1 on $net_name removed"
}

# SUPPLY NETS
# Each check fails the stage if a shape of its net is cut off from the rest.
foreach net_name {VDD_AON VDD_TRL VSS} {
    check_power_grid -net $net_name
}

save_stage 6_grid
