set flat_design_only 1
source scripts/flat_timing.tcl
set limit_ps 100
# The ring macros lead the registers by design. The lead is bounded by the hold of their read data at the
# registers behind them, which the macros' fixed clock-to-output covers up to about 209 ps at FF.
set macro_limit_ps [expr {[info exists env(MACRO_LIMIT_PS)] && $env(MACRO_LIMIT_PS) ne "" ? $env(MACRO_LIMIT_PS) : 200}]

# Before the tree every register hangs on one unbuffered net, and its arrival spread is a load figure.
if {[llength $untreed]} {
    puts "clock_skew: FAIL no clock tree at [join $untreed {, }]; the spread of clk is meaningless before clock tree synthesis"
    exit 1
}

# late arrival of the rising edge at every clk register
# Clock gates are left out, since they are not sinks of the register tree. The ring macros are kept apart.
set arrivals {}
set macros {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "no clock arrival at [get_full_name $pin]" }
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_slice_\d+)/} $name -> slice] ? $slice : "rob_top"}]
    if {$cell in $macro_masters} {
        lappend macros [list $arrival $name $level]
    } else {
        lappend arrivals [list $arrival $name $level]
    }
}
if {[llength $arrivals] < 1000} { error "only [llength $arrivals] clk registers found" }
if {[llength $macros] != 4 * [llength $slices]} {
    error "[llength $macros] ring macro clock pins found, not four in each of [llength $slices] slices"
}

set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] low low_pin
lassign [lindex $arrivals end] high high_pin
set spread [expr {$high - $low}]
set macros [lsort -real -index 0 $macros]
lassign [lindex $macros 0] macro_low macro_low_pin
lassign [lindex $macros end] macro_high macro_high_pin
set offset [expr {$high - $macro_low}]

# macro columns: the level's macros, and its latest register less the earliest of them
puts [format "%-10s %9s %9s %9s %9s %7s %9s %9s %9s" level registers min_ps max_ps spread_ps \
    macros macro_min macro_max offset_ps]
foreach level [concat rob_top $slices] {
    set times [lmap entry $arrivals { if {[lindex $entry 2] ne $level} continue; lindex $entry 0 }]
    if {![llength $times]} { error "no clk registers in $level" }
    set first [lindex $times 0]
    set last [lindex $times end]
    set line [format "%-10s %9d %9.1f %9.1f %9.1f" $level [llength $times] $first $last [expr {$last - $first}]]
    set leads [lmap entry $macros { if {[lindex $entry 2] ne $level} continue; lindex $entry 0 }]
    if {[llength $leads]} {
        append line [format " %7d %9.1f %9.1f %9.1f" [llength $leads] [lindex $leads 0] [lindex $leads end] \
            [expr {$last - [lindex $leads 0]}]]
    } else {
        append line [format " %7d %9s %9s %9s" 0 - - -]
    }
    puts $line
}
puts [format "clock_skew: %s earliest %.1f ps at %s" $corner $low $low_pin]
puts [format "clock_skew: %s latest %.1f ps at %s" $corner $high $high_pin]
puts [format "clock_skew: %s macros %d, earliest %.1f ps at %s" $corner [llength $macros] $macro_low $macro_low_pin]
puts [format "clock_skew: %s macros %d, latest %.1f ps at %s" $corner [llength $macros] $macro_high $macro_high_pin]

# worst skew between launch and capture of a timed path, for information
# The report adds the clock uncertainty, which is taken out again, since the limit is on the tree alone. It
# also counts the clock-gating checks, whose capture is a gate's clock pin ahead of its registers by design,
# so the limit is held on the spread of the register arrivals, which bounds the skew of every register pair.
foreach check {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$check -digits 1
    set log [sta::redirect_string_end]
    puts -nonewline $log
    set pattern {Clock clk\n\s*(-?[\d.]+) source latency.*\n\s*(-?[\d.]+) target latency.*\n.*\n\s*(-?[\d.]+) CRPR}
    if {![regexp -line $pattern $log -> source target pessimism]} { error "no $check skew of clk in report_clock_skew" }
    set pair_skew($check) [expr {$source + $target + $pessimism}]
}

puts [format "clock_skew: %s spread %.1f ps over %d registers, pair skew setup %.1f ps hold %.1f ps, limit %d ps" \
    $corner $spread [llength $arrivals] $pair_skew(setup) $pair_skew(hold) $limit_ps]
puts [format "clock_skew: %s macro offset %.1f ps from the earliest macro to the latest register, limit %s ps" \
    $corner $offset $macro_limit_ps]
set failed 0
foreach {what value limit} [list spread $spread $limit_ps "macro offset" $offset $macro_limit_ps] {
    if {$value > $limit} {
        puts [format "FAIL %s %.1f ps above %s ps at %s" $what $value $limit $corner]
        set failed 1
    }
}
if {$failed} { exit 1 }
puts "clock_skew: PASS $corner"
