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
# area, with VSS shared. Metal5 stays off the core grid. In the same grid as
# the rails the builder stops (PDN-0179, channels it cannot repair, even with
# Metal1 and Metal5 joined to TopMetal1 separately), and in a later pass the
# rails' via stacks cut its stripes to pieces.
foreach {grid domain} {grid_aon CORE grid_trl TRL} {
    define_pdn_grid -name $grid -voltage_domains $domain
    add_pdn_stripe -grid $grid -layer Metal1 -width 0.44 -followpins
    add_pdn_stripe -grid $grid -layer TopMetal1 -width 3.28 -pitch 75.6 -offset 13.6 -spacing 4.0 \
        -extend_to_boundary
    add_pdn_connect -grid $grid -layers {Metal1 TopMetal1}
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

# SUPPLY TAPS
# The chip's TopMetal2 lands on five TopMetal1 taps a rail. A tap is the end
# of a strap at the die edge, lengthened to the edge where the strap stops at
# the core.
set die [$block getDieArea]
set top_metal [[$db getTech] findLayer TopMetal1]
set reach [dbu 20.0]
set tap_length [dbu 10.0]

proc strap_ends {net edge} {
    global die reach
    set ends {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            if {$edge eq "north" && [$wire yMax] >= [$die yMax] - $reach} {
                lappend ends [list [$wire xMin] [$wire xMax] [$wire yMax] $swire]
            }
            if {$edge eq "south" && [$wire yMin] <= [$die yMin] + $reach} {
                lappend ends [list [$wire xMin] [$wire xMax] [$wire yMin] $swire]
            }
        }
    }
    return [lsort -integer -index 0 $ends]
}

proc add_taps {net_name edge count} {
    global block die top_metal tap_length
    set net [$block findNet $net_name]
    set ends [strap_ends $net $edge]
    if {[llength $ends] < $count} {
        error "taps: $net_name has [llength $ends] straps at the $edge edge, $count wanted"
    }
    set step [expr {double([llength $ends]) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $ends [expr {int(($index + 0.5) * $step)}]] x_min x_max y swire
        if {$edge eq "north"} {
            set y_min [expr {[$die yMax] - $tap_length}]
            set y_max [$die yMax]
            odb::dbSBox_create $swire $top_metal $x_min [expr {min($y, $y_min)}] $x_max $y_max STRIPE
        } else {
            set y_min [$die yMin]
            set y_max [expr {[$die yMin] + $tap_length}]
            odb::dbSBox_create $swire $top_metal $x_min $y_min $x_max [expr {max($y, $y_max)}] STRIPE
        }
        set bterm [odb::dbBTerm_create $net "${net_name}_${edge}_$index"]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $top_metal $x_min $y_min $x_max $y_max
        $bpin setPlacementStatus FIRM
    }
    puts "taps: $count on $net_name at the $edge edge"
}

add_taps VDD_AON north 5
add_taps VDD_TRL south 5
add_taps VSS south 3
add_taps VSS north 2

# SUPPLY NETS
# Each check fails the stage if a shape of its net is cut off from the rest.
foreach net_name {VDD_AON VDD_TRL VSS} {
    check_power_grid -net $net_name
}

save_stage 6_grid
