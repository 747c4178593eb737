source flow/openroad.tcl
source flow/backend.tcl
open_stage $::env(ROUTE_ODB)
set_parasitics
set block [ord::get_db_block]
set reports $build/reports

proc worst_slack {corner side} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}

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

proc placed_cells {} {
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $placed
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names [lmap pin [$net getITerms] { format %s/%s [[$pin getInst] getName] [[$pin getMTerm] getName] }]
        lappend names {*}[lmap port [$net getBTerms] { $port getName }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc net_wires {} {
    set wires {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        dict set wires [$net getName] [list [$wire length] [$wire count]]
    }
    return $wires
}

proc destroy_wire {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

proc pin_count {net} {
    return [llength [concat [$net getITerms] [$net getBTerms]]]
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

# nets whose pins changed or moved
set changed {}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set changed $name 1 }
}
set cells_after [placed_cells]
dict for {name placed} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $placed} continue
    foreach pin [[$block findInst $name] getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
    }
}
foreach name [dict keys $changed] { destroy_wire $name }
global_route -end_incremental -congestion_report_file $reports/5_3_eco_route_congestion.rpt

# The global router's callbacks cut the wires of nets on swapped cells in the slice's repair, so a net
# left out of the edits whose wire is not the one it was read with loses the rest of it and is routed too.
set wires_after [net_wires]
foreach name [dict keys $wires_before] {
    if {[dict exists $changed $name] || [$block findNet $name] eq "NULL"} continue
    if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne [dict get $wires_before $name]} {
        puts "eco_route: $name lost wires outside the edits"
        destroy_wire $name
        dict set changed $name 1
    }
}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [pin_count $net] > 1 && ![llength [$net getGuides]]} {
        error "eco_route: no route guides for $name"
    }
}
puts "eco_route: [dict size $changed] nets to route"

# The router checks a clock wire that it reads back against the double spacing of the tree's rules
# (CTS_NDR_*) at the cell pins as well, although the route that drew the wire had passed it, and it leaves
# such wires as they are. On the top that gave 277 M1 and 105 M2 spacing markers on 82 clock nets that no
# edit had touched, so every net that keeps its wires is routed without its rule and gets it back after.
# New wires beside a clock net then keep only the layer's own spacing from it.
set rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $changed [$net getName]]} continue
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
}
puts "eco_route: [dict size $rules] nets keep their wires and leave their spacing rule for the route"

proc restore_rules {} {
    dict for {name rule} $::rules { [[ord::get_db_block] findNet $name] setNonDefaultRule $rule }
}

# detailed route
# A routed block can stop the router with DRT-1231 (a pin without an access point) on a net the edits did
# not touch; on the top it was a flop's scan input, in the third pass. Such nets lose their wires too, and
# the router runs again.
set rerouted [dict keys $changed]
set markers 0
set opens 0
file delete -force $reports/5_3_eco_route_drc.rpt
if {[dict size $changed]} {
    for {set attempt 1} {1} {incr attempt} {
        # a marker report after every pass, since one pass over the top takes about a quarter of an hour
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $reports/5_3_eco_route_drc.rpt -drc_report_iter_step 1 -verbose 1
        } message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set access {}
        # The message escapes brackets in names, so its words are split as text, not read as a Tcl list.
        foreach line [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $log] {
            foreach word [regexp -all -inline {[^\s(),]+} $line] {
                set pin [$block findITerm $word]
                if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] isSpecial]} continue
                dict set access [[$pin getNet] getName] 1
            }
        }
        if {$attempt == 3 || ![dict size $access]} {
            restore_rules
            write_db $build/5_3_eco_route_failed.odb
            error "eco_route: detailed route failed on attempt $attempt: $message"
        }
        puts "eco_route: attempt $attempt stopped with DRT-1231 on [dict size $access] nets, which lose their wires"
        foreach name [dict keys $access] {
            destroy_wire $name
            if {$name ni $rerouted} { lappend rerouted $name }
        }
    }
    # the router's own check of each net's pins against its wires, and its marker report
    if {![regexp {DRT-0199} $log] || ![file exists $reports/5_3_eco_route_drc.rpt]} {
        restore_rules
        write_db $build/5_3_eco_route_failed.odb
        error "eco_route: no router log or marker report to check"
    }
    set opens [regexp -all -line {pin not visited} $log]
    set handle [open $reports/5_3_eco_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    check_antennas -report_file $reports/5_3_eco_route_antennas.rpt
}
restore_rules

set unrouted [expr {![design_is_routed]}]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [pin_count $net] > 1} {
        puts "eco_route: [$net getName] has no wire"
        set unrouted 1
    }
}
set moved 0
dict for {name wire} [net_wires] {
    if {$name ni $rerouted && [dict exists $wires_before $name] && [dict get $wires_before $name] ne $wire} { incr moved }
}
puts "eco_route: [llength $rerouted] nets rerouted, $moved other nets rewritten by the router,\
    $markers router violations, $opens open nets, [expr {$unrouted ? {unrouted nets left} : {every net routed}}]"
if {$markers || $opens || $unrouted} {
    write_db $build/5_3_eco_route_failed.odb
    error "eco_route: $markers router violations, $opens open nets, unrouted nets $unrouted"
}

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
