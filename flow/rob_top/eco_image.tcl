read_db $::env(STAGE_ODB)

# the ECO's cells highlighted among the others, without wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name u_eco_* -highlight 0

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bounds {}
foreach inst [$block getInsts] {
    if {![string match u_eco_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $bounds]} { error "eco_image: no ECO cell in $::env(STAGE_ODB)" }

# their bounding box with 5 um around it, about 900 pixels across
set margin [expr {5.0 * $dbu}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $bounds {lindex $box 0}]] - $margin) / $dbu}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $bounds {lindex $box 1}]] - $margin) / $dbu}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $bounds {lindex $box 2}]] + $margin) / $dbu}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $bounds {lindex $box 3}]] + $margin) / $dbu}]
save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($x1 - $x0) / 900.0}] $::env(IMAGE)
puts [format "eco_image: %d cells within %.1f x %.1f um" [llength $bounds] [expr {$x1 - $x0 - 10}] [expr {$y1 - $y0 - 10}]]
exit
