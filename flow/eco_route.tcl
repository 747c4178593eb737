source flow/openroad.tcl
source flow/backend.tcl
source flow/eco_common.tcl
open_stage $::env(ROUTE_ODB)
set_parasitics
set block [ord::get_db_block]
set reports $build/reports

proc slew_misses {corner} {
    return [regexp -all -line {\(VIOLATED\)$} [capture report_check_types -max_slew -violators -scenes $corner]]
}

proc summarize {label} {
    free_scan_enable
    set hold_ss [worst_slack ss min]
    set hold_ff [worst_slack ff min]
    hold_scan_enable
    puts [format "eco_route: %s setup %.1f ps, hold %.1f ps at ss and %.1f ps at ff, %d and %d nets over the slew limit" \
        $label [worst_slack ss max] $hold_ss $hold_ff [slew_misses ss] [slew_misses ff]]
}

# Extraction rewrites every wire of the database it runs on (on the top, 69 entries and 28 shapes of one
# net became 30 and 4), and the detailed router then found 1,656 nets with pins off their wires and
# 340,407 violations. This session therefore reads the parasitics that the session which wrote the routed
# database extracted after writing it, and extracts only once the routes are written.
foreach corner {ss ff} {
    set spef [file rootname $::env(ROUTE_ODB)]_$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(ROUTE_ODB)]} {
        error "eco_route: no parasitics $spef extracted from $::env(ROUTE_ODB)"
    }
    read_spef -corner $corner $spef
}
read_clocked_mode func
report_stage 5_3_eco_route_before
summarize routed

# fillers come with the final stage
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { error "eco_route: filler [$inst getName] in the routed database" }
}

# edits
protect_clock_network
set cells_before [placed_cells]
set pins_before [net_pins]
set wires_before [net_wires]

# Repair legalizes its own buffers as it goes, and it moved 64 placed cells beside them on the top, so
# every placed cell is locked until the new and resized cells are legal.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set locked [$inst getName] $inst
    }
}

foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
free_scan_enable
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -hold -hold_margin $hold_margin
hold_scan_enable
release_clock_network

# legalize the new and resized cells only
set cells_after [placed_cells]
set added 0
set resized 0
set relocked {}
dict for {name placed} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex [dict get $cells_before $name] 2] ne [lindex $placed 2]} {
        incr resized
        set inst [$block findInst $name]
        if {![dict exists $locked $name] && [$inst getPlacementStatus] eq "LOCKED"} { lappend relocked $inst }
        $inst setPlacementStatus PLACED
    }
}
set removed [expr {[dict size $cells_before] + $added - [dict size $cells_after]}]
puts "eco_route: $added cells added, $resized resized, $removed removed"
detailed_placement
dict for {name inst} $locked { $inst setPlacementStatus PLACED }
foreach inst $relocked { $inst setPlacementStatus LOCKED }
check_placement -verbose

set rerouted [route_edits $cells_before $pins_before $wires_before 5_3_eco_route eco_route]

# database before extraction, which drops the router's patches
write_stage 5_3_eco_route
write_verilog $build/5_3_eco_route.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
foreach corner {ss ff} {
    write_spef $build/5_3_eco_route_$corner.spef
    read_spef -corner $corner $build/5_3_eco_route_$corner.spef
}
report_stage 5_3_eco_route
summarize rerouted
