source flow/openroad.tcl
set reports $build/reports

# Detailed routing takes half an hour, so it starts only from a global route whose setup is within the allowance.
set handle [open $reports/5_1_grt_summary.rpt]
set text [read $handle]
close $handle
if {![regexp -line {^wns_ss_ps\s+(\S+)} $text -> wns]} { error "no setup figure in 5_1_grt_summary.rpt" }
if {$wns < -$grt_setup_allowance} {
    error "global route: setup at ss is $wns ps, beyond the allowance of $grt_setup_allowance ps"
}

read_db $::env(GRT_ODB)

detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/5_2_route_antennas.rpt

set markers 0
if {[file exists $reports/5_2_route_drc.rpt]} {
    set handle [open $reports/5_2_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
set unrouted [expr {![design_is_routed]}]
puts "route: $markers router violations, [expr {$unrouted ? {unrouted nets left} : {every net routed}}]"

# a failed route is kept under another name for inspection
if {$markers || $unrouted} {
    write_db $build/5_2_route_failed.odb
    error "route: $markers router violations, unrouted nets $unrouted"
}
write_stage 5_2_route
