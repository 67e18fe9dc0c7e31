foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# WHOLE DIE AT ABOUT 1000 PIXELS ACROSS
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
if {[info exists ::env(FLOW_PICTURE_WIRES)] && $::env(FLOW_PICTURE_WIRES)} {
    gui::set_display_controls "Nets/*" visible true
} else {
    gui::set_display_controls "Nets/*" visible false
}
gui::fit
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 1000.0}] $::env(FLOW_PICTURE)
exit
