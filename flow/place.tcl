source flow/openroad.tcl
source flow/scan.tcl
# Stitching and repair run in a session of their own, since repair_design crashed
# (signal 11 in dbNetwork::net) when they followed global placement in one session.
open_stage $::env(GLOBAL_ODB)
read_mode func
set_parasitics
set reports $build/reports
file mkdir $reports

# a level with chains of its own stitches them in flow/DESIGN/scan.tcl
if {[file exists flow/$design/scan.tcl]} {
    source flow/$design/scan.tcl
} else {
    stitch_scan_chains $scan_chains
}

# electrical repair, then one round of setup repair
# repair_design passes over a net that case analysis holds constant, so scan_en is
# buffered with its case lifted
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
# Every switching port gets a buffer of its own, since repair leaves a short port net unbuffered. A port wired
# straight to a partition pin runs over the partition on the top layer, and its buffer is placed in front of
# that pin, because a buffer left to the placer stood in the strips beside the partitions, where the router
# left a short (top-route-j). Both halves of such a net are then kept from repair.
set held {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set pin [lindex [$net getITerms] 0]
    set inst [$pin getInst]
    if {[[$inst getMaster] getName] ni $partitions} continue
    lassign [$pin getAvgXY] found x y
    set step [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
    set y [expr {$y + $step * round($partition_port_offset * $dbu)}]
    set name [$net getName]
    set index [llength $held]
    insert_buffer -net [get_nets $name] -buffer_cell $partition_port_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name partition_port_$index -net_name partition_port_net_$index
    foreach part [list [$bterm getNet] [$pin getNet]] { lappend held [$part getName] }
}
puts "place: [expr {[llength $held] / 2}] ports wired to a partition pin, each buffered in front of the pin"
foreach name $held { set_dont_touch [get_nets $name] }
buffer_ports -inputs -outputs
repair_design -slew_margin $place_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
write_stage 3_2_repair

detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner with derates and uncertainty
estimate_parasitics -placement
check_constrained
report_checks -path_delay max -group_path_count 10 -scenes ss -format full_clock_expanded \
    -fields {slew capacitance input_pin fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 10 -scenes ss -format end > $reports/3_place_ends.rpt
set slow [sta::find_scene ss]
set handle [open $reports/3_place_summary.rpt w]
puts $handle [format "wns_ss_ps %.1f" [expr {[sta::worst_slack_scene $slow max] * 1e12}]]
puts $handle [format "tns_ss_ps %.1f" [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]]
close $handle
report_design_area > $reports/3_place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# cells added by repair get their supplies
global_connect
write_stage 3_place
write_verilog $build/3_place.v

# congestion estimate; the routed guides are not kept
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt
