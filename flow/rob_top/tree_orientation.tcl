source flow/openroad.tcl
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Mirroring breaks ties between orientations of the stacked delay buffers in the order in which it
# visits them, and at 8 threads that order changes from run to run. The buffers take the orientation
# that they have in the release 1.0 top, so that the top repeats that release.
set handle [open flow/rob_top/tree_orientation.txt]
set turned 0
set listed 0
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign $line name master x y orient
    incr listed
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "tree_orientation: no $name, so the tree is not release 1.0's" }
    lassign [$inst getLocation] found_x found_y
    if {[[$inst getMaster] getName] ne $master
        || $found_x != round($x * $units) || $found_y != round($y * $units)} {
        error "tree_orientation: $name is not where release 1.0 has it"
    }
    if {[$inst getOrient] ne $orient} {
        puts "tree_orientation: $name [$inst getOrient] to $orient"
        $inst setOrient $orient
        $inst setLocation $found_x $found_y
        incr turned
    }
}
close $handle

set buffers 0
foreach inst [$block getInsts] {
    if {[string match delaybuf_*_clk [$inst getName]]} { incr buffers }
}
if {$buffers != $listed} { error "tree_orientation: $buffers delay buffers, $listed listed" }
puts "tree_orientation: $turned of $listed delay buffers turned"
write_db $::env(OUT_ODB)
