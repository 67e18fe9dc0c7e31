source flow/setup.tcl

# INVENTORY
# Areas and macros are measured on the linked netlist and handed to the
# floorplan script as JSON.
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set cell_area 0.0
set scan_area 0.0
set buffer_area 0.0
set cells 0
set buffers 0
set flops 0
set unit_area [dict create]
set unit_scan [dict create]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros [format {{"name": "%s", "master": "%s", "width": %.3f, "height": %.3f}} \
            [string map {\\ \\\\} $name] [$master getName] [um [$master getWidth]] [um [$master getHeight]]]
        continue
    }
    set cells [expr {$cells + 1}]
    set cell_area [expr {$cell_area + $area}]
    set master_name [$master getName]
    if {[string match "sg13g2_buf_*" $master_name]} {
        incr buffers
        set buffer_area [expr {$buffer_area + $area}]
    }
    set parts [split $name "."]
    set unit [lindex $parts 0]
    if {$unit eq "u_trl" && [llength $parts] > 2} {
        set unit [join [lrange $parts 0 1] "."]
    }
    if {[llength $parts] == 1} {
        set unit "top"
    }
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
        dict set unit_scan $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    if {[dict exists $scan_twin $master_name]} {
        incr flops
        set twin [$db findMaster [dict get $scan_twin $master_name]]
        set twin_area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
        dict set unit_scan $unit [expr {[dict get $unit_scan $unit] + $twin_area - $area}]
    }
}

set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [format {{"name": "%s", "direction": "%s"}} [string map {\\ \\\\} [$bterm getName]] \
        [$bterm getIoType]]
}
set units {}
set scans {}
dict for {unit area} $unit_area {
    lappend units [format {"%s": %.1f} [string map {\\ \\\\} $unit] $area]
    lappend scans [format {"%s": %.1f} [string map {\\ \\\\} $unit] [dict get $unit_scan $unit]]
}
set site [[lindex [$db getLibs] 0] findSite CoreSite]

set inventory [open $build/inventory.json w]
puts $inventory "\{"
puts $inventory [format {"cells": %d, "cell_area": %.1f, "buffers": %d, "buffer_area": %.1f,} \
    $cells $cell_area $buffers $buffer_area]
puts $inventory [format {"flops": %d, "scan_area": %.1f,} $flops $scan_area]
puts $inventory [format {"site": [%.3f, %.3f],} [um [$site getWidth]] [um [$site getHeight]]]
puts $inventory "\"units\": \{[join $units {, }]\},"
puts $inventory "\"unit_scan\": \{[join $scans {, }]\},"
puts $inventory "\"macros\": \[\n  [join $macros ",\n  "]\n\],"
puts $inventory "\"ports\": \[\n  [join $ports ",\n  "]\n\]"
puts $inventory "\}"
close $inventory

# OUTLINE
exec $::env(PYTHON) flow/floorplan.py $build/inventory.json $::env(FLOW_CORR_TRIAL) \
    $build/plan.json $build/plan_floorplan.tcl $build/plan_boxes.tcl >@ stdout
source $build/plan_floorplan.tcl
source $build/plan_boxes.tcl

# TRACKS
# Signal layers take the cells' grid, 0.48 um across and 0.42 um up, so that
# every pin of a cell lies on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ROWS CUT AT THE DOMAIN GAP
# No row crosses the gap between the trailer region and the east strip, so
# every Metal1 rail belongs to one supply.
lassign [lmap value $gap_box {dbu $value}] gap_x0 gap_y0 gap_x1 gap_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $gap_y1 || [$box yMax] <= $gap_y0} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x_min [$box xMin]
    set x_max [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($gap_x0 - $x_min) / $site_width}]
    set east_start [expr {$x_min + (($gap_x1 - $x_min + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($x_max - $east_start) / $site_width}]
    odb::dbRow_create $block ${name}_trl $site $x_min $y $orient HORIZONTAL $west_sites $site_width
    odb::dbRow_create $block ${name}_aon $site $east_start $y $orient HORIZONTAL $east_sites $site_width
}

save_stage 1_floorplan
