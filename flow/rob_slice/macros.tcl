# ring banks: two at each end against the north edge, pin edges facing the centre
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} { error "expected four ring banks, found [llength $banks]: $banks" }

set master [[$block findInst [lindex $banks 0]] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set site_width [expr {[[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth] / double($dbu)}]

# x on the site grid; y on the M4 track grid, so that the macro's M4 pins sit on tracks
set m4_pitch 0.048
proc grid_down {value step} { return [expr {floor($value / $step + 1e-6) * $step}] }
proc grid_up {value step} { return [expr {ceil($value / $step - 1e-6) * $step}] }
set y [grid_down [expr {$die_height - $height}] $m4_pitch]

# the west pair is mirrored so that its pins face east
set outer_east [grid_down [expr {$die_width - $width}] $site_width]
set places [list \
    [lindex $banks 0] 0.0 MY \
    [lindex $banks 1] [grid_up [expr {$width + $macro_pin_channel}] $site_width] MY \
    [lindex $banks 2] [grid_down [expr {$outer_east - $macro_pin_channel - $width}] $site_width] R0 \
    [lindex $banks 3] $outer_east R0]
foreach {name x orientation} $places {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts [format "macro %s at (%.3f, %.3f) %s" $name $x $y $orientation]
}
