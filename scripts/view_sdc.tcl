source flow/openroad.tcl
set corner $::env(CORNER)
set source_sdc $::env(SDC_SOURCE)
set out $::env(OUT)

# one corner a session, as for the Liberty views
source scripts/kit_liberty.tcl
source $platform_dir/liberty_suppressions.tcl
read_kit_liberty $corner $::env(LIBERTY_DIR)
foreach lib [macro_files lib] { read_liberty $lib }
foreach lib $::env(PARTITION_LIBS) { read_liberty $lib }
read_db $::env(SOURCE_ODB)
read_spef $::env(SOURCE_SPEF)

# the flow's constraints, one command at a time
set handle [open $source_sdc]
set text [string trimright [read $handle] "\n"]
close $handle
set commands {}
set command ""
foreach line [split $text "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
        lappend commands $command
        set command ""
    }
}
if {$command ne ""} { error "$source_sdc ends inside a command" }

set last_call -1
set index 0
foreach command $commands {
    if {[regexp {\mat_mean_arrival\M} $command]} { set last_call $index }
    incr index
}
if {$last_call < 0} { error "$source_sdc has no port budget against the mean clock arrival" }

# The mean is taken over the registers' midpoints between early and late arrival, and the budgets count
# from the register nearest it. Ties go to the first name, as in the signoff reading.
proc nearest_register {clock} {
    set skipped [concat $::macro_masters $::partitions]
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell] || $cell in $skipped} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "no arrival of $clock at [get_full_name $pin]"
        }
        lappend registers [list [get_full_name $pin] $early $late]
    }
    if {![llength $registers]} { error "$clock reaches no register" }

    set sum 0.0
    foreach register $registers {
        lassign $register name early late
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    set mean [expr {$sum / [llength $registers]}]
    set ranked [lmap register $registers {
        lassign $register name early late
        list [expr {abs(($early + $late) / 2 - $mean)}] $name $early $late
    }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name early late
    return [dict create clock $clock pin $name early $early late $late mean $mean count [llength $registers]]
}

# An input budget adds the reference latency to its delay and an output budget takes it off, the late one
# for -max and the early one for -min, which is how the timer reads a reference pin.
proc resolve {command} {
    set pattern {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:(-max|-min)\s+)?(\S+)\s+(.+?)\s*$}
    if {![regexp $pattern $command -> indent kind name side value objects]} {
        error "unresolved budget: [string trim $command]"
    }
    if {![dict exists $::references $name] || ![string is double -strict $value]} {
        error "unresolved budget: [string trim $command]"
    }
    set reference [dict get $::references $name]
    set lines ""
    foreach bound [expr {$side eq "" ? {-max -min} : [list $side]}] {
        set latency [dict get $reference [expr {$bound eq "-max" ? "late" : "early"}]]
        set delay [expr {$kind eq "set_input_delay" ? $value + $latency : $value - $latency}]
        append lines [format "%s%s -clock %s %s %.1f %s\n" $indent $kind [dict get $reference clock] $bound \
            $delay $objects]
    }
    return $lines
}

# each command as the view has it, read into the session up to the last budget reference
set references {}
set output ""
set index 0
foreach command $commands {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $command]} {
        set resolved "# the budgets count the tree's latency, so the clocks are propagated\n"
        append resolved "set_propagated_clock \[all_clocks\]\n"
    } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> name clock]} {
        set reference [nearest_register $clock]
        dict set references $name $reference
        set resolved [format "# %s reaches the register nearest its mean arrival of %.1f ps over %d registers,\n" \
            $clock [dict get $reference mean] [dict get $reference count]]
        append resolved [format "# %s, at %.1f ps early and %.1f ps late\n" [dict get $reference pin] \
            [dict get $reference early] [dict get $reference late]]
        puts [format "view_sdc: %s %s early %.1f late %.1f mean %.1f ps over %d registers" $clock \
            [dict get $reference pin] [dict get $reference early] [dict get $reference late] \
            [dict get $reference mean] [dict get $reference count]]
    } elseif {[regexp {\{\*\}\$} $command]} {
        set resolved [resolve $command]
    } else {
        set resolved $command
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}} $resolved]} {
        error "unresolved command: [string trim $command]"
    }
    append output $resolved

    if {$index < $last_call} {
        utl::redirectStringBegin
        set failed [catch {uplevel #0 $resolved} message]
        set log [utl::redirectStringEnd]
        puts -nonewline $log
        if {$failed} { error "$source_sdc: $message" }
        if {[regexp -line {^\[WARNING STA-\d+\].* not found\.$} $log line]} { error "$source_sdc: $line" }
    }
    incr index
}

set handle [open $out w]
puts $handle "# generated by scripts/view_sdc.tcl from $source_sdc, do not edit"
puts $handle [format "# %s at %s, timed on %s with %s" $design [string toupper $corner] $::env(SOURCE_ODB) \
    [file tail $::env(SOURCE_SPEF)]]
puts $handle "# port budgets in ps from the clock edge at the clock port\n"
puts -nonewline $handle $output
close $handle
puts "view_sdc: [file tail $out] from $source_sdc at $corner, [dict size $references] clocks resolved"
