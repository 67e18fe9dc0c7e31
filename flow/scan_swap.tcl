source flow/setup.tcl

# SCAN FLOP SWAP
# The placer has no scan commands, so each flop is rebuilt as its scan twin
# under the same name, in the same fence, on the same nets. The scan enable is
# wired to scan_en now; the scan data pins stay open until the chains are
# stitched by location after global placement.
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set unscanned {u_tap.*}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: port scan_en has no net"
}

# Clock of each flop, by its database name, before the netlist changes
set clock_of [dict create]
foreach clock [all_clocks] {
    foreach cell [all_registers -cells -clock $clock] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
}

set swapped 0
set kept 0
set groups [dict create]
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $old_master]} {
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $unscanned {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        incr kept
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set twin [$db findMaster [dict get $scan_twin $old_master]]
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $inst
        set domain [$group getName]
    } else {
        set domain PD_AON
    }
    set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}]
    dict lappend groups "$domain $clock" $name
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept left as they are ($unscanned)"

# TREES
source flow/fanout_trees.tcl
puts "ties: [macro_ties 4] tie cells beside the SRAMs' constant pins"
set roots [concat [list [scan_enable_root]] [reset_roots 64]]
save_tree_roots $roots
build_tree [lindex $roots 0] scan_en_tree name
set index 0
foreach root [lrange $roots 1 end] {
    build_tree $root reset_tree_$index name
    incr index
}

# CHAIN PLAN
# Sixteen chains, each within one domain and one clock, shared out by flop
# count. The stitch step reads this file and orders each chain by location.
set chains 16
set total $swapped
set plan [open $build/scan_groups.tsv w]
puts $plan "domain\tclock\tflops\tchains"
set given 0
set keys [lsort [dict keys $groups]]
foreach key $keys {
    set count [llength [dict get $groups $key]]
    set share [expr {max(1, int(round(double($chains) * $count / $total)))}]
    dict set shares $key $share
    incr given $share
}
# Rounding is settled on the largest group
set largest [lindex [lsort -command {apply {{a b} {
    expr {[llength [dict get $::groups $a]] - [llength [dict get $::groups $b]]}
}}} $keys] end]
dict set shares $largest [expr {[dict get $shares $largest] + $chains - $given}]
foreach key $keys {
    lassign $key domain clock
    puts $plan "$domain\t$clock\t[llength [dict get $groups $key]]\t[dict get $shares $key]"
}
close $plan

set members [open $build/scan_flops.tsv w]
foreach key $keys {
    lassign $key domain clock
    foreach name [dict get $groups $key] {
        puts $members "$name\t$domain\t$clock"
    }
}
close $members

save_stage 5_scan
