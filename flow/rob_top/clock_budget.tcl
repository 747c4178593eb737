# The slice's share of the budget is the mean clock arrival of its registers behind its clock pin at SS,
# which the abstract writes beside the slice's view. The view's own clock tree paths include the macros.
set view_lib [lindex [partition_files lib ss] 0]
set handle [open $view_lib]
set view [read $handle]
close $handle
proc view_value {text type} {
    set pattern {timing_type\s*:\s*TYPE\s*;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*"([-\d.]+)"}
    if {![regexp [string map [list TYPE $type] $pattern] $text -> value]} {
        error "budget: no $type in the slice's view at ss"
    }
    return $value
}
set slice_early [view_value $view min_clock_tree_path]
set slice_late [view_value $view max_clock_tree_path]

set handle [open [file dirname $view_lib]/[lindex $partitions 0]_clock_ss.txt]
set slice_clock [read $handle]
close $handle
foreach key {min_ps mean_ps max_ps} {
    if {![regexp -line "^$key (\\S+)$" $slice_clock -> slice_$key]} { error "budget: no $key in the slice's clock file" }
}
set slice_latency $slice_mean_ps

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc top_register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock clk -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::partitions} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    return [lsort -real $arrivals]
}

proc slice_arrivals {} {
    set arrivals {}
    foreach name $::slices {
        dict set arrivals $name [expr {[get_property [get_pins $name/$::slice_clock_pin] arrival_max_rise] + \
            $::slice_latency}]
    }
    return $arrivals
}

# target
# The latest registers set the target, since a tree can be slowed but not sped up. The top's latest tenth
# is left out of it, because those registers are far-end port groups whose own subtrees are long.
set block [ord::get_db_block]
set slices [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $partitions ? [$inst getName] : [continue]}
}]]
set top_before [top_register_arrivals]
set slices_before [slice_arrivals]
set top_late [lindex $top_before [expr {int([llength $top_before] * $budget_percentile)}]]
set target [tcl::mathfunc::max $top_late {*}[dict values $slices_before]]

# slices
# Each root gate gets a chain of small buffers ahead of its clock pin until its slice's registers are
# within the tolerance of the target.
set dbu [$block getDbUnitsPerMicron]
set chains {}
foreach name $slices {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/$slice_clock_pin]] \
        -filter "direction == output"]]
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $driver \
        -filter "direction == input"]] -filter "direction == output"]]
    set gate_clock [get_pins -of_objects $gate -filter "name == CLK"]
    set count 0
    while {$target - [dict get [slice_arrivals] $name] > $clock_balance_tolerance} {
        if {$count == $slice_delay_limit} {
            error "budget: $name still early after $count buffers ahead of [get_full_name $gate_clock]"
        }
        lassign [[sta::sta_to_db_pin $gate_clock] getAvgXY] found x y
        insert_buffer -buffer_cell $slice_delay_cell -load_pins $gate_clock \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${name}_clock_delay_$count -net_name ${name}_clock_delay_$count
        incr count
        estimate_parasitics -placement
    }
    dict set chains $name $count
}
set slices_after [slice_arrivals]

# the top's groups follow in the balancing step
set clock_balance_target [format %.1f $target]

file mkdir $build/reports
set handle [open $build/reports/4_0_budget.rpt w]
puts $handle [format "slice view at ss: clock tree path early %.1f, late %.1f ps" $slice_early $slice_late]
puts $handle [format "slice registers behind the pin at ss: %.1f to %.1f, mean %.1f ps" $slice_min_ps $slice_max_ps \
    $slice_mean_ps]
puts $handle [format "top registers: %d, %.1f to %.1f ps, %.0f%% by %.1f ps" [llength $top_before] \
    [lindex $top_before 0] [lindex $top_before end] [expr {$budget_percentile * 100}] $top_late]
puts $handle [format "target %.1f ps\n" $target]
puts $handle [format "%-10s %8s %8s %7s" slice before after buffers]
foreach name $slices {
    puts $handle [format "%-10s %8.1f %8.1f %7d" $name [dict get $slices_before $name] \
        [dict get $slices_after $name] [dict get $chains $name]]
}
close $handle
puts [format "budget: target %.1f ps, %d buffers ahead of the root gates" $target \
    [tcl::mathop::+ {*}[dict values $chains]]]
