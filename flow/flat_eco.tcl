# The top's own sessions time a slice through its view, which write_timing_model writes without the
# slice's derates, so a path across the slice boundary can pass there and miss in the flat design by a
# few ps. This session reads the flat design at one corner and mode. At SS in func it gives the top's cells
# on each flat setup miss a faster flavor; every other corner and mode then takes back any of those swaps
# that costs hold. Only the top's cells change, and a swap keeps the cell's outline and pins.
set flat_design_only 1
source scripts/flat_timing.tcl
source flow/rob_top/settings.tcl
set step $env(STEP)
set proposed $env(SWAPS)

set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

proc faster_flavor {master} {
    switch -regexp -matchvar match -- $master {
        {^(.*)_R$} { return [lindex $match 1]_L }
        {^(.*)_L$} { return [lindex $match 1]_SL }
    }
    return ""
}

proc lib_cell {name} {
    set cells [get_lib_cells -quiet */$name]
    if {![llength $cells]} { error "flat_eco: no library cell $name at $::corner" }
    return [lindex $cells 0]
}

proc worst_setup {} { return [expr {[sta::worst_slack_cmd max] * 1e12}] }

# worst hold slack of the paths through a cell's outputs, or an empty string if none is timed
proc hold_through {name} {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set paths [find_timing_paths -path_delay min -through $outputs -group_path_count 1]
    if {![llength $paths]} { return "" }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# An empty result passes only where the mode itself leaves the cell without a hold check: its outputs are
# held constant by the case analysis, or every path through it is a crossing under set_max_delay, whose hold
# the constraints leave out. Anything else stops the session, since a path that nothing times can hide a
# hold miss.
proc no_hold_reason {name} {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set values [lsort -unique [lmap pin $outputs {sta::pin_sim_logic_value $pin}]]
    if {[llength [lsearch -all -not -regexp $values {^[01]$}]] == 0} { return "outputs held at $values" }
    set ends [find_timing_paths -path_delay max -through $outputs -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    set crossings [llength [lmap end $ends { if {![$end is_path_delay]} continue; set end }]]
    if {[llength $ends] && $crossings == [llength $ends]} { return "$crossings max-delay crossing endpoints only" }
    error "flat_eco: no hold path through $name at $::corner in $::mode, with [llength $ends] setup endpoints of which\
        $crossings are max-delay crossings"
}

proc read_swaps {path} {
    set swaps {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 3} { error "flat_eco: bad line '$line' in $path" }
        lappend swaps $line
    }
    close $handle
    return $swaps
}

proc write_swaps {path swaps} {
    set handle [open $path w]
    foreach swap $swaps { puts $handle $swap }
    close $handle
}

if {$step eq "propose"} {
    if {$corner ne "ss" || $mode ne "func"} { error "flat_eco: swaps are proposed at ss in func" }
    set start [worst_setup]
    puts [format "flat_eco: flat setup %.1f ps at ss in func" $start]

    # top cells of every path below the margin, one flavor faster a pass
    set swaps {}
    set original {}
    for {set pass 0} {$pass < 2} {incr pass} {
        set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $flat_eco_setup_margin]
        if {![llength $ends]} break
        set changed 0
        set visited {}
        foreach end [lrange $ends 0 19] {
            puts [format "flat_eco: pass %d, %.1f ps at %s" $pass [expr {[$end slack] * 1e12}] \
                [get_full_name [[$end path] pin]]]
        }
        foreach end $ends {
            # The pins run back from the endpoint into the launch clock's tree. Only the data path is
            # taken, since the tree stays as it was balanced.
            set path [$end path]
            set pins [$path pins]
            set first [lsearch -exact $pins [[$path start_path] pin]]
            if {$first < 0} { error "flat_eco: no startpoint on the path to [get_full_name [$path pin]]" }
            foreach pin [lrange $pins 0 $first] {
                set instance [$pin instance]
                set name [get_full_name $instance]
                if {[dict exists $visited $name]} continue
                dict set visited $name 1
                if {[string first / $name] >= 0 || [dict exists $registers $name]} continue
                set master [[$instance cell] name]
                set faster [faster_flavor $master]
                if {$faster eq "" || ![llength [get_lib_cells -quiet */$faster]]} continue
                if {![dict exists $original $name]} { dict set original $name $master }
                replace_cell $instance [lib_cell $faster]
                dict set swaps $name $faster
                incr changed
            }
        }
        puts [format "flat_eco: pass %d, %d paths below %.1f ps, %d swaps, setup %.1f ps" $pass [llength $ends] \
            $flat_eco_setup_margin $changed [worst_setup]]
        if {!$changed} break
    }

    # hold at this corner, as the other sessions check theirs
    set kept {}
    dict for {name master} $swaps {
        set after [hold_through $name]
        if {$after eq ""} {
            puts "flat_eco: $name has no hold check at ss in func, [no_hold_reason $name]"
        }
        if {$after ne "" && $after < $flat_eco_hold_floor} {
            replace_cell [get_cells $name] [lib_cell [dict get $original $name]]
            set before [hold_through $name]
            if {$before ne "" && $after >= $before} {
                replace_cell [get_cells $name] [lib_cell $master]
                lappend kept [list $name [dict get $original $name] $master]
            } else {
                puts [format "flat_eco: %s stays %s, hold %.1f ps as %s" $name [dict get $original $name] $after $master]
            }
        } else {
            lappend kept [list $name [dict get $original $name] $master]
        }
    }
    write_swaps $proposed $kept
    puts [format "flat_eco: %d swaps proposed, flat setup %.1f to %.1f ps at ss in func" [llength $kept] $start \
        [worst_setup]]
} elseif {$step eq "check"} {
    # A swap is taken back where it takes hold below the floor, unless hold was already lower before it.
    set swaps [read_swaps $proposed]
    set before {}
    foreach swap $swaps {
        lassign $swap name master faster
        if {[get_property [get_cells $name] ref_name] ne $master} { error "flat_eco: $name is not $master" }
        dict set before $name [hold_through $name]
    }
    foreach swap $swaps {
        lassign $swap name master faster
        replace_cell [get_cells $name] [lib_cell $faster]
    }
    set rejected {}
    foreach swap $swaps {
        lassign $swap name master faster
        set after [hold_through $name]
        set was [dict get $before $name]
        if {$after eq ""} {
            puts "flat_eco: $name has no hold check at $corner in $mode, [no_hold_reason $name]"
            continue
        }
        if {$after >= $flat_eco_hold_floor || ($was ne "" && $after >= $was)} continue
        puts [format "flat_eco: %s stays %s, hold %.1f ps as %s at %s in %s" $name $master $after $faster $corner $mode]
        lappend rejected $swap
    }
    write_swaps $::env(REJECTED) $rejected
    puts [format "flat_eco: %d of %d swaps cost hold at %s in %s" [llength $rejected] [llength $swaps] $corner $mode]
} else {
    error "flat_eco: unknown step $step"
}
