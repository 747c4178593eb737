source flow/openroad.tcl
source flow/backend.tcl
open_stage $::env(CTS_ODB)
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_clocked_mode func
set reports $build/reports
file mkdir $reports

# global route, which stops on any overflow
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
pin_access
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# repair on routed estimates, around the clock tree; the cells that moved are routed again
protect_clock_network
free_scan_enable
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
hold_scan_enable

# A crowded level can lose the repair's gain when hold buffers are legalized and their nets routed again,
# so it may take further rounds on the new routes (grt_repair_rounds).
set rounds [expr {[info exists grt_repair_rounds] ? $grt_repair_rounds : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} {
        estimate_parasitics -global_routing
        set setup [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
        free_scan_enable
        set hold [expr {min([sta::worst_slack_scene [sta::find_scene ss] min], \
            [sta::worst_slack_scene [sta::find_scene ff] min]) * 1e12}]
        hold_scan_enable
        puts [format "grt: round %d starts at setup %.1f ps, hold %.1f ps" $round $setup $hold]
        if {$setup >= 0 && $hold >= 0} break
    }

    # Setup repair runs without clock reconvergence pessimism removal. Its path tags made each step about
    # a hundred times slower on the slice's gated tree, and leaving it out only adds pessimism.
    sta::set_crpr_enabled 0
    repair_timing -setup -setup_margin $setup_margin
    sta::set_crpr_enabled 1
    free_scan_enable
    repair_timing -hold -hold_margin $hold_margin
    hold_scan_enable
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair.rpt
    check_placement -verbose
}
release_clock_network

# ASAP7's technology LEF has no antenna rules, so this finds nothing there
if {[check_antennas -report_file $reports/5_1_grt_antennas.rpt]} {
    repair_antennas -iterations 5 -ratio_margin 20
    check_placement -verbose
}

write_guides $build/5_1_grt.guide
write_stage 5_1_grt

estimate_parasitics -global_routing
report_stage 5_1_grt

