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
set setup [worst_slack ss max]
free_scan_enable
set hold [expr {min([worst_slack ss min], [worst_slack ff min])}]
hold_scan_enable
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup >= 0 && $hold >= 0} {
    puts "eco: nothing to repair"
    write_stage 5_3_eco
    exit
}

# Each net's terminals and each cell's master and place, so that the nets that repair touches lose their
# wires. Buffer removal and pin swaps are left out, since they change nets without changing a cell.
proc net_terminals {} {
    set terminals {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set terminals [$net getName] [lsort $pins]
    }
    return $terminals
}
set before [net_terminals]

global_route -start_incremental
if {$hold < 0} {
    free_scan_enable
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_buffer_removal
    hold_scan_enable
}
if {$setup < 0} {
    sta::set_crpr_enabled 0
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
    sta::set_crpr_enabled 1
}
detailed_placement
check_placement -verbose

set touched 0
dict for {name pins} [net_terminals] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets changed and are routed again"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
global_connect

detailed_route -output_drc $reports/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set markers 0
if {[file exists $reports/5_3_eco_drc.rpt]} {
    set handle [open $reports/5_3_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
if {$markers || ![design_is_routed]} {
    write_db $build/5_3_eco_failed.odb
    error "eco: $markers router violations after the repair, or nets left unrouted"
}
write_stage 5_3_eco
