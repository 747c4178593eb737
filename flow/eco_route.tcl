source flow/openroad.tcl
source flow/backend.tcl
open_stage $::env(SWAP_ODB)
set block [ord::get_db_block]
set reports $build/reports

# The swaps keep every outline and pin shape, so the routed database's extraction still holds.
set_parasitics
foreach corner {ss ff} {
    read_spef -corner $corner $build/5_3_eco_before_$corner.spef
}
read_clocked_mode func
report_stage 5_3_eco_swap

proc worst_slack {corner side} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}
proc worst_hold {} {
    free_scan_enable
    set hold [expr {min([worst_slack ss min], [worst_slack ff min])}]
    hold_scan_enable
    return $hold
}
puts [format "eco_route: swapped setup %.1f ps, hold %.1f ps" [worst_slack ss max] [worst_hold]]

remove_fillers

# cells and connections before the edits
proc placement {inst} {
    return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc connections {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set placed_before {}
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [placement $inst]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [connections $net]
}

# repair
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Registers keep their master, as in the swap session. Their cells are barred from sizing rather than set
# dont_touch, because dont_touch also bars hold buffers from their data pins (RSZ-3006).
set register_masters {}
foreach cell [all_registers -cells] {
    dict set register_masters [regsub {x[0-9p]+_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] x*] 1
}
foreach family [dict keys $register_masters] {
    set_dont_use [get_lib_cells */$family]
}

# The repair keeps to the kit's slew and capacitance limits and lifts the flow's fanout limit. Split by
# fanout on the routed slice, nets got chains of small buffers that cost 120 ps of setup.
set_max_fanout 1000 [current_design]

# The database's extraction holds for the untouched nets, and the repair estimates new nets without wires
# (EST-0027).
free_scan_enable
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -hold -hold_margin $hold_margin
hold_scan_enable

# Only new and resized cells may move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} continue
    if {[placement $inst] ne [dict get $placed_before $name]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
check_placement -verbose
foreach inst $locked { $inst setPlacementStatus PLACED }

set added 0
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]} {
        incr added
    } elseif {[placement $inst] eq [dict get $placed_before $name]} {
        continue
    }
    lappend changed_cells $inst
}

# Wires of nets whose pins changed or moved are destroyed, so that the detailed router routes them anew
# from the incremental global route.
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [connections $net] ne [dict get $pins_before $name]} {
        dict set changed_nets $name $net
    }
}
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
    }
}
proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
dict for {name net} $changed_nets { destroy_wire $net }
puts [format "eco_route: %d cells added, %d cells moved or resized, %d nets to route" $added \
    [expr {[llength $changed_cells] - $added}] [dict size $changed_nets]]

global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# The router can stop at a pin of an untouched net that lost its access point next to a new cell
# (DRT-1231). That net's wire is destroyed as well and the route is run again.
set drc_report $reports/5_3_eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1} message]} break
    if {$attempt == 3 || ![string match *DRT-1231* $message]} { error $message }
    set nets {}
    foreach {match pin} [regexp -all -inline {(?:pin|Pin|PIN)\s+(\S+)} $message] {
        set iterm [$block findITerm [string trimright $pin .,:]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    foreach {match name} [regexp -all -inline {net\s+(\S+)} $message] {
        set net [$block findNet [string trimright $name .,:]]
        if {$net ne "NULL"} { lappend nets $net }
    }
    if {![llength $nets]} { error "eco_route: no net found in $message" }
    foreach net $nets {
        puts "eco_route: rerouting [$net getName] after DRT-1231"
        destroy_wire $net
    }
}
check_antennas -report_file $reports/5_3_eco_antennas.rpt

set markers 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
set unrouted [expr {![design_is_routed]}]
puts "eco_route: $markers router violations, [expr {$unrouted ? {unrouted nets left} : {every net routed}}]"
if {$markers || $unrouted} {
    write_db $build/5_3_eco_failed.odb
    error "eco_route: $markers router violations, unrouted nets $unrouted"
}

# fill, as in the final stage
set fillers {}
foreach cell $fill_cells {
    foreach flavor {R L SL} { lappend fillers [regsub {_R$} $cell _$flavor] }
}
filler_placement [lsort -unique $fillers]
check_placement -verbose
global_connect
write_stage 5_3_eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
foreach corner {ss ff} {
    write_spef $build/5_3_eco_$corner.spef
    read_spef -corner $corner $build/5_3_eco_$corner.spef
}
report_stage 5_3_eco
puts [format "eco_route: %d buffers, setup %.1f ps, hold %.1f ps after routing" $added [worst_slack ss max] \
    [worst_hold]]
