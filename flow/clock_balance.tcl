# late rising arrival in ps at one corner
proc clock_arrival {pin corner} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set arrival ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq $corner} {
            set arrival [expr {[$path arrival] * 1e12}]
        }
    }
    $paths finish
    if {$arrival eq ""} { error "no clock arrival at [get_full_name $pin] for $corner" }
    return $arrival
}

# Register clock pins go to the group of the gate above them, or to "ungated". The walk passes every buffer,
# since the tree builder's long-wire repair adds sizes that are not in its list. Where a net's loads clock
# different groups, each load that clocks one group alone is that group's entry, where its delay goes.
# Macros keep their early clock, and the tree's dummy loads belong to no group. With clock_balance_taps set,
# ungated registers form one group for each buffer that drives them.
proc clock_cone {net group} {
    set cones {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {[string match ICG* [$master getName]]} {
            set cone [clock_cone [[$inst findITerm GCLK] getNet] [$inst getName]]
        } elseif {[$master isBlock]} {
            set cone macro
        } elseif {[$master isSequential]} {
            set own $group
            if {$group eq "ungated" && $::clock_balance_taps} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal]} { set own "ungated [[$driver getInst] getName]" }
                }
            }
            dict lappend ::balance_registers $own $pin
            set cone [list $own]
        } elseif {[string match BUF* [$master getName]]} {
            set cone {}
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend cone {*}[clock_cone [$out getNet] $group]
                }
            }
            set cone [lsort -unique $cone]
        } else {
            set cone {}
        }
        lappend cones $pin $cone
    }

    set groups [lsort -unique [concat {*}[dict values $cones]]]
    if {[llength $groups] > 1} {
        dict for {pin cone} $cones {
            if {[llength $cone] == 1 && [lindex $cone 0] ne "macro"} {
                dict lappend ::balance_entries [lindex $cone 0] $pin
            }
        }
    }
    return $groups
}

proc group_arrivals {corner} {
    sta::find_timing_cmd 0
    set arrivals {}
    dict for {group pins} $::balance_registers {
        set values [lsort -real [lmap pin $pins { clock_arrival $pin $corner }]]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set arrivals $group [list [lindex $values 0] $mean [lindex $values end]]
    }
    return $arrivals
}

proc balance_summary {label arrivals} {
    set lines {}
    foreach corner {ss ff} {
        set means [lmap {group values} [dict get $arrivals $corner] { lindex $values 1 }]
        set lows [lmap {group values} [dict get $arrivals $corner] { lindex $values 0 }]
        set highs [lmap {group values} [dict get $arrivals $corner] { lindex $values 2 }]
        set skew [capture report_clock_skew -setup -scenes $corner -digits 1]
        set value nan
        regexp -line {^\s*(-?[\d.]+) setup skew} $skew -> value
        lappend lines [format "%s %s: registers %.1f to %.1f ps, group means %.1f to %.1f ps, clock skew %s ps" \
            $label $corner [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
            [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $value]
    }
    return $lines
}

# groups and their entries
set balance_registers {}
set balance_entries {}
set clock_root [[$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]] getNet]
clock_cone $clock_root ungated
dict for {group pins} $balance_registers {
    if {![dict exists $balance_entries $group]} { error "clock group $group has no entry of its own" }
}
set grouped [llength [concat {*}[dict values $balance_registers]]]
set registers [llength [lmap pin [all_registers -clock clk -clock_pins -edge_triggered] {
    expr {[get_property [get_cells -of_objects $pin] ref_name] in [concat $macro_masters $partitions] ? [continue] : 1}
}]]
if {$grouped != $registers} { error "clock balance: $grouped of $registers clk registers found in the tree" }

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set before [dict create ss [group_arrivals ss] ff [group_arrivals ff]]
set summary [balance_summary before $before]

# target
set means [lsort -real [lmap {group values} [dict get $before ss] { lindex $values 1 }]]
switch $clock_balance_target {
    latest { set target [lindex $means end] }
    median { set target [lindex $means [expr {[llength $means] / 2}]] }
    default {
        if {![string is double -strict $clock_balance_target]} {
            error "clock_balance_target is latest, median or an arrival in ps, not $clock_balance_target"
        }
        set target $clock_balance_target
    }
}

# Each pass puts one buffer ahead of every entry of a group that is still more than the tolerance early.
# The chains grow towards the gates, and each pass sees the delay of the last.
set buffer [lindex $cts_buffers 0]
set added {}
set count 0
set dbu [$block getDbUnitsPerMicron]
for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
    set arrivals [group_arrivals ss]
    set early 0
    dict for {group pins} $balance_entries {
        if {$target - [lindex [dict get $arrivals $group] 1] <= $clock_balance_tolerance} continue
        incr early
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set name balance_buffer_$count
            insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name $name -net_name balance_net_$count \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            incr count
        }
        dict incr added $group
    }
    if {!$early} break
    estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement
set after [dict create ss [group_arrivals ss] ff [group_arrivals ff]]
lappend summary {*}[balance_summary after $after]

# report
file mkdir $build/reports
set handle [open $build/reports/4_1_balance.rpt w]
puts $handle [format "target %s, %.1f ps at ss, %d buffers\n" $clock_balance_target $target $count]
puts $handle [format "%-48s %5s %7s %21s %21s %21s %21s" group sinks buffers "ss before" "ss after" \
    "ff before" "ff after"]
foreach group [lsort -dictionary [dict keys $balance_registers]] {
    set line [format "%-48s %5d %7d" $group [llength [dict get $balance_registers $group]] \
        [expr {[dict exists $added $group] ? [dict get $added $group] : 0}]]
    foreach corner {ss ff} {
        foreach stage [list $before $after] {
            append line [format " %6.1f %6.1f %6.1f" {*}[dict get $stage $corner $group]]
        }
    }
    puts $handle $line
}
puts $handle "\n[join $summary \n]"
close $handle
puts "clock balance: $count buffers to $clock_balance_target"
puts [join $summary \n]
