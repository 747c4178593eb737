# north row R0 and south row MX, pin edges facing the spine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partitions} { lappend slices [$inst getName] }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 2 * $slice_columns} {
    error "expected [expr {2 * $slice_columns}] slices, found [llength $slices]: $slices"
}

set master [[$block findInst [lindex $slices 0]] getMaster]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set slice_sites [expr {round([$master getWidth] / double($dbu) / $site_width)}]
set slice_rows [expr {round([$master getHeight] / double($dbu) / $row_height)}]
set die [$block getDieArea]
if {[$die xMax] != round((2 * $end_sites + $slice_columns * $slice_sites + ($slice_columns - 1) * $channel_sites) * $site_width * $dbu)
    || [$die yMax] != round((2 * $slice_rows + $spine_rows) * $row_height * $dbu)} {
    error "die_area does not match $slice_columns slices of $slice_sites sites by $slice_rows rows"
}

set spine_low [expr {$slice_rows * $row_height}]
set spine_high [expr {($slice_rows + $spine_rows) * $row_height}]
foreach name $slices {
    set index [lsearch -exact $slices $name]
    set column [expr {$index % $slice_columns}]
    set x [expr {($end_sites + $column * ($slice_sites + $channel_sites)) * $site_width}]
    if {$index < $slice_columns} {
        place_macro -macro_name $name -location [list $x $spine_high] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x 0.0] -orientation MX
    }
    set box [[$block findInst $name] getBBox]
    puts [format "slice %s at (%.3f, %.3f) to (%.3f, %.3f) %s" $name [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
        [[$block findInst $name] getOrient]]
}
puts [format "spine: %d rows from %.3f to %.3f um" $spine_rows $spine_low $spine_high]

source flow/rob_top/fences.tcl
