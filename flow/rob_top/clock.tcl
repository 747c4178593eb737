source flow/openroad.tcl
open_stage $::env(PLACE_ODB)
read_mode func
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $partitions ? [$inst getName] : [continue]}
}]]

# A slice's clock pin takes the whole unbuffered clock net of a placed slice (470 fF at ss), far beyond
# what the root gate can drive. Each pin therefore gets a driver of its own right in front of it, and the
# root gate drives only the short net to that driver. The driver joins no fence, since adding it to the
# fence's group crashed the session.
foreach name $slices {
    set inst [$block findInst $name]
    set pin [$inst findITerm $slice_clock_pin]
    lassign [$pin getAvgXY] found x y
    set step [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
    set y [expr {$y + $step * round($slice_driver_offset * $dbu)}]
    insert_buffer -buffer_cell $slice_clock_driver -load_pins [get_pins $name/$slice_clock_pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${name}_clock_driver -net_name ${name}_clock
}

detailed_placement
check_placement -verbose
global_connect
write_db $::env(OUT_ODB)
