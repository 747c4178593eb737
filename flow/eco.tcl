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

# Setup is repaired by threshold-voltage swaps alone, which leave the routing as it is. An incremental
# detailed route after sizing and buffering was tried on this block and broke the existing wires, so
# moves that change a cell's pins are not used here. The global router's callbacks also cut the wires
# of every net on a swapped cell, so this session only finds the swaps, and flow/eco_swap.tcl makes
# them on the routed database in a session of its own.
proc placed_masters {} {
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $placed
}

set before [placed_masters]
protect_clock_network

# The global router follows every master swap and crashes unless its incremental mode is open.
global_route -start_incremental

if {$setup < 0} {
    # Registers keep their flavor. A faster flop broke hold on its scan path to the next flop by 2.2 ps
    # at FF, since that path has no logic.
    set registers [all_registers -cells]
    set_dont_touch $registers
    sta::set_crpr_enabled 0
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp
    sta::set_crpr_enabled 1
    unset_dont_touch $registers
    puts [format "eco: setup %.1f ps after the swaps, in this session" [worst_slack ss max]]
}

# The driver of a net over the slew limit at either corner takes the fastest flavor of its cell.
set drivers {}
foreach corner {ss ff} {
    set report [capture report_check_types -max_slew -violators -scenes $corner]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $report] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -quiet $pin]] \
                -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
}
foreach name [dict keys $drivers] {
    if {[[sta::sta_to_db_inst [get_cells $name]] isDoNotTouch]} continue
    set inst [get_cells $name]
    set fastest [regsub {_(R|L)$} [get_property $inst ref_name] _SL]
    set cell [get_lib_cells -quiet */$fastest]
    if {$fastest ne [get_property $inst ref_name] && [llength $cell]} {
        replace_cell $inst [lindex $cell 0]
    }
}

# A hold miss takes the slowest flavor on the cells of its data path, launch register included, one
# cell at a time, and a swap that costs setup below its starting figure is taken back.
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set setup_floor [expr {min(0.0, [worst_slack ss max])}]
set slowed 0
free_scan_enable
for {set pass 0} {$pass < 3} {incr pass} {
    set ends {}
    foreach corner {ss ff} {
        lappend ends {*}[find_timing_paths -path_delay min -scenes $corner -group_path_count 100 -slack_max 0]
    }
    if {![llength $ends]} break

    # the paths are read before any swap, which leaves them stale
    set path_cells {}
    foreach end $ends {
        foreach pin [lrange [[$end path] pins] 1 end] {
            set cell [get_cells -quiet -of_objects $pin]
            if {![llength $cell]} break
            set name [get_full_name $cell]
            if {$name ni $path_cells} { lappend path_cells $name }
            if {[dict exists $registers $name]} break
        }
    }
    foreach name $path_cells {
        if {[dict exists $drivers $name]} continue
        if {[[sta::sta_to_db_inst [get_cells $name]] isDoNotTouch]} continue
        set inst [get_cells $name]
        set current [get_property $inst ref_name]
        set slowest [get_lib_cells -quiet */[regsub {_(SL|L)$} $current _R]]
        if {![llength $slowest] || [get_name [lindex $slowest 0]] eq $current} continue
        replace_cell $inst [lindex $slowest 0]
        hold_scan_enable
        set setup [worst_slack ss max]
        free_scan_enable
        if {$setup < $setup_floor} {
            replace_cell $inst [lindex [get_lib_cells */$current] 0]
        } else {
            incr slowed
        }
    }
}
hold_scan_enable
puts [format "eco: %d cells slowed for hold, hold %.1f ps, setup %.1f ps in this session" $slowed [worst_hold] \
    [worst_slack ss max]]

set swaps {}
set after [placed_masters]
if {[dict size $before] != [dict size $after]} {
    error "eco: repair changed the instance count from [dict size $before] to [dict size $after]"
}
dict for {name placed} $after {
    if {![dict exists $before $name]} { error "eco: repair added $name" }
    lassign [dict get $before $name] location orient master
    if {[lindex $placed 0] ne $location || [lindex $placed 1] ne $orient} {
        error "eco: repair moved $name"
    }
    if {[lindex $placed 2] ne $master} { lappend swaps [list $name [lindex $placed 2]] }
}
puts [format "eco: %d threshold-voltage swaps, %d drivers of nets over the slew limit" [llength $swaps] [dict size $drivers]]

set handle [open $build/5_3_eco_swaps.txt w]
foreach swap $swaps { puts $handle $swap }
close $handle
