# Once the tree is built the SDC counts port budgets from the mean register arrival, which needs the
# clock nets' parasitics, so estimate or extract them before calling this.
proc read_clocked_mode {mode} {
    set ::clock_tree_built 1
    read_mode $mode
    set_propagated_clock [all_clocks]
}

# Hold is read with scan_en free, so that the scan chains count as well as the functional paths.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
}

proc hold_scan_enable {} {
    set_case_analysis 0 [get_ports scan_en]
}

proc capture {args} {
    sta::redirect_string_begin
    uplevel 1 $args
    return [sta::redirect_string_end]
}

proc report_stage {name} {
    set reports $::build/reports
    file mkdir $reports
    set fields {slew capacitance input_pin fanout}
    set summary {}

    # setup as the mode reads
    report_checks -path_delay max -group_path_count 10 -scenes ss -format full_clock_expanded \
        -fields $fields -digits 1 > $reports/${name}_setup.rpt
    report_checks -path_delay max -group_path_count 100 -scenes ss -format end > $reports/${name}_ends.rpt
    set slow [sta::find_scene ss]
    dict set summary wns_ss_ps [format %.1f [expr {[sta::worst_slack_scene $slow max] * 1e12}]]
    dict set summary tns_ss_ps [format %.1f [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]]

    free_scan_enable
    foreach corner {ss ff} {
        report_checks -path_delay min -group_path_count 10 -scenes $corner -format full_clock_expanded \
            -fields $fields -digits 1 > $reports/${name}_hold_$corner.rpt
        set scene [sta::find_scene $corner]
        dict set summary hold_${corner}_ps [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
        dict set summary hold_tns_${corner}_ps [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
    hold_scan_enable

    # tree, from the rising edge
    set handle [open $reports/${name}_clock.rpt w]
    foreach corner {ss ff} {
        set skew [capture report_clock_skew -setup -scenes $corner -digits 1]
        set latency [capture report_clock_latency -scenes $corner -digits 1]
        puts $handle "corner $corner\n$skew\n$latency"
        set value nan
        regexp -line {^\s*(-?[\d.]+) setup skew} $skew -> value
        dict set summary skew_${corner}_ps $value
        lassign {nan nan} low high
        regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $latency -> low high
        dict set summary latency_min_${corner}_ps $low
        dict set summary latency_max_${corner}_ps $high
    }
    close $handle

    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt
    set area [capture report_design_area]
    set handle [open $reports/${name}_area.rpt w]
    puts $handle $area
    close $handle
    set utilization nan
    regexp {(\d+)% utilization} $area -> utilization
    dict set summary utilization_pct $utilization

    set cells 0
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        incr cells
        if {[string match ICG* [$master getName]]} { incr gates }
    }
    dict set summary instances $cells
    dict set summary clock_gates $gates

    set handle [open $reports/${name}_summary.rpt w]
    dict for {key value} $summary {
        puts $handle [format "%-20s %s" $key $value]
    }
    close $handle
    puts "$name: [join [lmap {key value} $summary {format %s=%s $key $value}] { }]"
}

# Repairs leave the built clock tree as the tree stage balanced it. On the top of a clean rebuild, setup
# repair at global route swapped the delay buffers and root gate of u_slice_6 to the fastest flavor, which
# clocked that slice's registers about 50 ps ahead of the other slices on the routed top. Every cell from a
# clock source to the registers' clock pins is marked dont_touch for the repairs, and the marks come off
# after them, since global_connect skips a dont_touch cell and left 638 tree cells of the top unpowered.
proc protect_clock_network {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            set port [$block findBTerm $name]
            if {$port ne "NULL"} {
                set net [$port getNet]
            } else {
                set net [[sta::sta_to_db_pin $source] getNet]
            }
            if {$net eq "NULL"} { error "clock [get_name $clock] has no net at $name" }
            lappend nets $net
        }
    }
    if {![llength $nets]} { error "no clock to protect" }
    set seen {}
    set count 0
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[string match ICG* [$master getName]]} {
                if {[[$pin getMTerm] getName] ne "CLK"} continue
            } elseif {[$master isSequential]} {
                continue
            }
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            $inst setDoNotTouch 1
            incr count
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    puts "clock network: $count cells kept from repair"
    return $count
}

proc release_clock_network {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
    }
}
