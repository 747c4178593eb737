source flow/openroad.tcl
source flow/backend.tcl
open_stage $::env(ROUTE_ODB)
set_parasitics
set block [ord::get_db_block]
set reports $build/reports

# routed wires, extracted at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
foreach corner {ss ff} {
    write_spef $build/5_3_eco_before_$corner.spef
    read_spef -corner $corner $build/5_3_eco_before_$corner.spef
}
read_clocked_mode func
report_stage 5_3_eco_before

proc worst_slack {corner side} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}
proc worst_hold {} {
    free_scan_enable
    set hold [expr {min([worst_slack ss min], [worst_slack ff min])}]
    hold_scan_enable
    return $hold
}
set setup [worst_slack ss max]
set hold [worst_hold]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup $hold]

# Each instance's master outline and pin shapes, which a threshold-voltage swap keeps. The kit's three
# flavors of a cell differ only in their implant layers, so a swap needs no new wires.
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
proc instance_footprints {} {
    set footprints {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![info exists ::shapes_of($name)]} { set ::shapes_of($name) [pin_shapes $master] }
        dict set footprints [$inst getName] [list [$inst getLocation] [$inst getOrient] $::shapes_of($name)]
    }
    return $footprints
}

# Setup is repaired by threshold-voltage swaps alone, which leave the routing as it is. An incremental
# detailed route after sizing and buffering was tried on this block and broke the existing wires, so
# moves that change a cell's pins are not used here.
set swaps 0
if {$setup < 0} {
    set before [instance_footprints]
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    # The global router follows every master swap and crashes unless its incremental mode is open. It is
    # never closed, since no net needs a new route.
    global_route -start_incremental

    # Registers keep their flavor. A faster flop broke hold on its scan path to the next flop by 2.2 ps
    # at FF, since that path has no logic.
    set registers [all_registers -cells]
    set_dont_touch $registers
    sta::set_crpr_enabled 0
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp
    sta::set_crpr_enabled 1
    unset_dont_touch $registers

    # In this session the timing after the swaps missed a hold path that a new session found, so the
    # extracted values are read back before the repair is judged.
    puts [format "eco: hold %.1f ps before the parasitics are read back" [worst_hold]]
    foreach corner {ss ff} {
        read_spef -corner $corner $build/5_3_eco_before_$corner.spef
    }
    set after [instance_footprints]
    if {[dict size $before] != [dict size $after]} {
        error "eco: repair changed the instance count from [dict size $before] to [dict size $after]"
    }
    dict for {name footprint} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $footprint} {
            error "eco: repair moved $name or changed its pins"
        }
        if {[dict get $masters $name] ne [[[$block findInst $name] getMaster] getName]} { incr swaps }
    }
    set setup [worst_slack ss max]
}
set hold_after [worst_hold]
puts [format "eco: %d threshold-voltage swaps, setup %.1f ps, hold %.1f ps" $swaps $setup $hold_after]

# Hold repair inserts buffers, which need new wires, so a hold miss is reported and left to sign-off.
if {$hold_after < 0} {
    puts [format "eco: hold miss of %.1f ps left unrepaired" $hold_after]
}
if {$setup < 0} {
    puts [format "eco: setup miss of %.1f ps left after the swaps" $setup]
}
report_stage 5_3_eco
write_stage 5_3_eco
