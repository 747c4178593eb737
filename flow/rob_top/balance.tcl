source flow/openroad.tcl
source flow/backend.tcl
open_stage $::env(CTS_ODB)
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_clocked_mode func
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# the slice's mean register arrival behind its clock pin, written beside its view
proc slice_insertion {corner} {
    set lib [lindex [partition_files lib $corner] 0]
    set handle [open [file dirname $lib]/[lindex $::partitions 0]_clock_$corner.txt]
    set text [read $handle]
    close $handle
    if {![regexp -line {^mean_ps (\S+)$} $text -> value]} { error "no mean_ps in the slice's clock file of $corner" }
    return $value
}

set handle [open $reports/4_cts_balance.rpt w]
set summary {}
# Arrivals are the late rise over both corners, which is the slow one's.
foreach corner {ss} {
    set internal [slice_insertion $corner]
    set targets {}
    puts $handle "corner $corner, slice insertion $internal ps"
    puts $handle [format "%-12s %10s %10s" instance pin_ps sinks_ps]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $partitions} continue
        set pin [get_pins [$inst getName]/$slice_clock_pin]
        set arrival [get_property $pin arrival_max_rise]
        lappend targets [expr {$arrival + $internal}]
        puts $handle [format "%-12s %10.1f %10.1f" [$inst getName] $arrival [expr {$arrival + $internal}]]
    }

    set registers {}
    foreach pin [all_registers -clock_pins -clock clk -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $partitions} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} { lappend registers $arrival }
    }
    set registers [lsort -real $registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set all [lsort -real [concat $registers $targets]]
    set skew [expr {[lindex $all end] - [lindex $all 0]}]
    set offset [expr {$mean - [tcl::mathop::+ {*}$targets] / [llength $targets]}]
    puts $handle [format "top registers %d: min %.1f mean %.1f max %.1f ps" [llength $registers] \
        [lindex $registers 0] $mean [lindex $registers end]]
    puts $handle [format "registers against slices %.1f ps, spread of both %.1f ps\n" $offset $skew]
    dict set summary offset_${corner}_ps [format %.1f $offset]
    dict set summary spread_${corner}_ps [format %.1f $skew]
}
close $handle
puts "balance: [join [lmap {key value} $summary {format %s=%s $key $value}] { }]"
