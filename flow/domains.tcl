source flow/supplies.tcl

# DOMAIN OF ADDED CELLS
# Cells that the flow adds get no fence group. One whose loads all lie in the
# trailer domain joins PD_TRL, and one that drives anything always-on leaves
# it, so every buffer on a trailer net is placed and powered in the trailer.
proc in_trailer {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] eq "PD_TRL"} {
        return 1
    }
    return [expr {[[$inst getMaster] isBlock] && [string match "u_trl.*" [$inst getName]]}]
}

proc assign_added_cells {} {
    set block [ord::get_db_block]
    set first [odb::dbIntProperty_find $block netlist_last_id]
    if {$first eq "NULL"} {
        error "domains: the netlist's last instance was not recorded"
    }
    set last_id [$first getValue]
    set group [$block findGroup PD_TRL]
    set joined 0
    set left 0
    for {set pass 0} {$pass < 8} {incr pass} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getId] <= $last_id || [[$inst getMaster] isBlock]} {
                continue
            }
            set loads 0
            set trailer_loads 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        incr loads
                        incr trailer_loads [in_trailer [$load getInst]]
                    }
                }
            }
            set wanted [expr {$loads > 0 && $loads == $trailer_loads}]
            set member [in_trailer $inst]
            if {$wanted && !$member} {
                $group addInst $inst
                incr joined
                set changed 1
            } elseif {!$wanted && $member} {
                $group removeInst $inst
                incr left
                set changed 1
            }
        }
        if {!$changed} {
            break
        }
    }
    puts "domains: $joined added cells joined PD_TRL, $left left it"
    connect_supplies
}
