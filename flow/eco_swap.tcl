source flow/openroad.tcl
source flow/backend.tcl
open_stage $::env(ROUTE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# The kit's three flavors of a cell differ only in their implant layers, so a swap keeps the outline and
# every pin shape, and the wires stand.
proc pin_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach pin [$mterm getMPins] {
            foreach box [$pin getGeometry] {
                lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $shapes
}

# swaps before any timing or routing command, whose callbacks would touch the swapped cells' wires
# A list holds the instance and its new master, after its old master where that is given.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_3_eco"}]
set swap_list [expr {[info exists ::env(SWAPS)] ? $::env(SWAPS) : "$build/5_3_eco_swaps.txt"}]
set swaps 0
set handle [open $swap_list]
while {[gets $handle line] >= 0} {
    set name [lindex $line 0]
    set master_name [lindex $line end]
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "eco_swap: no instance $name or master $master_name" }
    if {[pin_shapes [$inst getMaster]] ne [pin_shapes $master]} {
        error "eco_swap: $master_name has other pins than [[$inst getMaster] getName] ($name)"
    }
    $inst swapMaster $master
    incr swaps
}
close $handle
write_stage $stage
write_verilog $build/$stage.v

set_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
foreach corner {ss ff} {
    write_spef $build/${stage}_$corner.spef
    read_spef -corner $corner $build/${stage}_$corner.spef
}
read_clocked_mode func
report_stage $stage
puts "eco_swap: $swaps swaps on the routed database"
