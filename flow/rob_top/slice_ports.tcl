source flow/openroad.tcl
open_stage $::env(SOURCE_ODB)
set block [ord::get_db_block]

# A top port that is wired straight to a slice pin runs over the slice on M7 and is buffered inside the
# slice. A buffer placed for it in front of the port lands in the end strip beside the slice, where its M1
# pin could only be reached past the slice's blockage and the strap beside it (a short that the router
# left after 64 passes), so such buffers are taken out and the port joins the slice pin's net.
set removed 0
foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [$port_net getSigType] ne "SIGNAL"} continue

    # follow single buffers from the port until a net that reaches a slice pin
    set chain {}
    set nets [list $port_net]
    set net $port_net
    set slice_net ""
    while {[llength [$net getITerms]] <= 2} {
        set next ""
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[[$inst getMaster] getName] in $partitions} { set slice_net $net; break }
            if {[string match BUF* [[$inst getMaster] getName]] && $inst ni $chain} { set next $inst }
        }
        if {$slice_net ne "" || $next eq ""} break
        lappend chain $next
        set net ""
        foreach pin [$next getITerms] {
            set candidate [$pin getNet]
            if {$candidate ne "NULL" && [$candidate getSigType] eq "SIGNAL" && $candidate ni $nets} { set net $candidate }
        }
        if {$net eq ""} break
        lappend nets $net
    }
    if {$slice_net eq "" || ![llength $chain] || [llength [$slice_net getITerms]] != 2} continue

    puts "slice_ports: [$bterm getName] joins [$slice_net getName], [llength $chain] buffers removed"
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    foreach inst $chain { odb::dbInst_destroy $inst }
    $bterm connect $slice_net
    foreach net $nets {
        if {$net ne $slice_net} { odb::dbNet_destroy $net }
    }
    incr removed [llength $chain]
}
puts "slice_ports: $removed port buffers removed"
if {$removed} {
    set report $build/reports/5_2_route_ports_drc.rpt
    file delete $report
    detailed_route -output_drc $report -verbose 1
    set markers 0
    if {[file exists $report]} {
        set handle [open $report]
        set markers [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    if {$markers || ![design_is_routed]} { error "slice_ports: $markers router violations after the reroute" }
}
write_db $::env(OUT_ODB)
