source flow/supplies.tcl

# DOMAIN OF ADDED CELLS
# Cells that the flow adds get no fence group. One whose loads all lie in the
# trailer domain joins PD_TRL, and so does a buffer or inverter driven from
# the trailer, whatever it drives; any other leaves it. Every buffer on a
# trailer net is then placed and powered in the trailer. A trailer signal
# reaches always-on loads only through the isolation clamps, which hold their
# outputs while the trailer is off, so a trailer buffer may feed them.
# Buffers that a trailer net shared between its trailer loads and a clamp had
# been always-on, and the legalizer took them out of the fence to the band: a
# correlator template bit that is also a scan chain's last register crossed
# 1 mm to the band and back to its columns, 3.3 ns of setup at the clock tree
# stage (run 020). Each pass settles one more level of a chain of added cells,
# so the passes go on until nothing changes.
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
    set settled 0
    for {set pass 0} {$pass < 200} {incr pass} {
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
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            set from_trailer 0
            if {[llength $inputs] == 1 && [regexp {^sg13g2_(buf|inv|dly)} [[$inst getMaster] getName]]} {
                foreach driver [[lindex $inputs 0] getITerms] {
                    if {[$driver isOutputSignal] && [in_trailer [$driver getInst]]} {
                        set from_trailer 1
                    }
                }
            }
            set wanted [expr {$from_trailer || ($loads > 0 && $loads == $trailer_loads)}]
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
            set settled 1
            break
        }
    }
    if {!$settled} {
        error "domains: the added cells' domains did not settle in $pass passes"
    }
    puts "domains: $joined added cells joined PD_TRL, $left left it, in [expr {$pass + 1}] passes"
    connect_supplies
}
