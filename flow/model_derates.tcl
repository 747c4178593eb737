# write_timing_model leaves out the SDC's derates, so the setup and hold checks of a written view's inputs
# are moved by what the derates take from each input's worst slack. On the slice's view of slice-final-h
# the top read the rst_n path 26 ps better than flat timing did. Outputs are left as written, because the
# level above derates the view's clock-to-output arcs as it derates every cell.
proc port_slacks {} {
    set slacks {}
    foreach port [all_inputs -no_clocks] {
        dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}

proc shift_values {line amount} {
    set open [string first "(" $line]
    set head [string range $line 0 $open]
    set tail [string range $line [expr {$open + 1}] end]
    set out ""
    while {[regexp -indices {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $tail match]} {
        lassign $match first last
        append out [string range $tail 0 [expr {$first - 1}]]
        append out [format %.5f [expr {[string range $tail $first $last] + $amount}]]
        set tail [string range $tail [expr {$last + 1}] end]
    }
    return "$head$out$tail"
}

# sdc_text is the SDC that was read, whose set_timing_derate lines are applied again afterwards
proc derate_model_checks {lib sdc_text} {
    set commands [regexp -all -inline -line {^\s*set_timing_derate\M.*$} $sdc_text]
    if {![llength $commands]} { error "model derates: the SDC has no set_timing_derate" }
    set derated [port_slacks]
    unset_timing_derate
    set nominal [port_slacks]
    foreach command $commands { uplevel #0 $command }

    set shifts {}
    dict for {name slacks} $derated {
        foreach check {max min} derated_slack $slacks nominal_slack [dict get $nominal $name] {
            set shift 0.0
            if {[string is double -strict $derated_slack] && [string is double -strict $nominal_slack]
                && abs($derated_slack) < 1e6 && abs($nominal_slack) < 1e6} {
                set shift [expr {max(0.0, $nominal_slack - $derated_slack)}]
            }
            dict set shifts $name $check $shift
        }
    }

    set handle [open $lib]
    set text [read $handle]
    close $handle
    set lines {}
    set pin ""
    set timing_type ""
    set group ""
    set moved {}
    set largest {max 0.0 min 0.0}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set timing_type "" }
        regexp {^\s*timing_type : (\w+);} $line -> timing_type
        regexp {^\s*(\w+)\(.*\{\s*$} $line -> group
        if {[regexp {^\s*values\(} $line] && [dict exists $shifts $pin] && [regexp {_constraint$} $group]} {
            set check [expr {[string match setup_* $timing_type] ? "max" : [string match hold_* $timing_type] ? "min" : ""}]
            if {$check ne "" && [dict get $shifts $pin $check] > 0.0} {
                set amount [dict get $shifts $pin $check]
                set line [shift_values $line $amount]
                dict set moved $pin 1
                dict set largest $check [expr {max([dict get $largest $check], $amount)}]
            }
        }
        lappend lines $line
    }
    if {![dict size $moved]} { error "model derates: no check of $lib moved" }
    set handle [open $lib w]
    puts -nonewline $handle [join $lines "\n"]
    close $handle
    return [format "derates moved the checks of %d inputs, setup by up to %.1f ps and hold by up to %.1f ps" \
        [dict size $moved] [dict get $largest max] [dict get $largest min]]
}
