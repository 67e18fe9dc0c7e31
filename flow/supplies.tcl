# SUPPLY PINS BY DOMAIN
# Global connection by region left cells on the first rule's supply, so each
# cell's supply pins are connected here from its fence group, and counted.
proc connect_supplies {} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach {name type} {VDD_AON POWER VDD_TRL POWER VSS GROUND} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $net setSigType $type
        }
        $net setSpecial
        dict set nets $name $net
    }

    set count [dict create PD_AON 0 PD_TRL 0]
    set pins 0
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if {$group ne "NULL" && [$group getName] eq "PD_TRL"} {
            set domain PD_TRL
        } elseif {[[$inst getMaster] isBlock] && [string match "u_trl.*" [$inst getName]]} {
            set domain PD_TRL
        } else {
            set domain PD_AON
        }
        set power [dict get $nets [expr {$domain eq "PD_TRL" ? "VDD_TRL" : "VDD_AON"}]]
        set connected 0
        foreach iterm [$inst getITerms] {
            switch [$iterm getSigType] {
                POWER {
                    $iterm connect $power
                    incr pins
                    set connected 1
                }
                GROUND {
                    $iterm connect [dict get $nets VSS]
                    incr pins
                }
            }
        }
        if {$connected} {
            dict incr count $domain
        }
    }
    puts [format "supplies: %d cells on VDD_AON, %d on VDD_TRL, %d supply pins connected" \
        [dict get $count PD_AON] [dict get $count PD_TRL] $pins]

    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open > 0} {
        error "supplies: $open supply pins left open"
    }
    return $count
}
