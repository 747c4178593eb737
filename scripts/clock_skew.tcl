set flat_design_only 1
source scripts/flat_timing.tcl
set limit_ps 100

# Before the tree every register hangs on one unbuffered net, and its arrival spread is a load figure.
if {[llength $untreed]} {
    puts "clock_skew: FAIL no clock tree at [join $untreed {, }]; the spread of clk is meaningless before clock tree synthesis"
    exit 1
}

# late arrival of the rising edge at every clk register
# Clock gates and the ring macros are left out, since they are not sinks of the register tree.
set skipped [concat $macro_masters]
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell] || $cell in $skipped} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "no clock arrival at [get_full_name $pin]" }
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_slice_\d+)/} $name -> slice] ? $slice : "rob_top"}]
    lappend arrivals [list $arrival $name $level]
}
if {[llength $arrivals] < 1000} { error "only [llength $arrivals] clk registers found" }

set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] low low_pin
lassign [lindex $arrivals end] high high_pin
set spread [expr {$high - $low}]

puts [format "%-10s %9s %9s %9s %9s" level registers min_ps max_ps spread_ps]
foreach level [concat rob_top $slices] {
    set times [lmap entry $arrivals { if {[lindex $entry 2] ne $level} continue; lindex $entry 0 }]
    if {![llength $times]} { error "no clk registers in $level" }
    set first [lindex $times 0]
    set last [lindex $times end]
    puts [format "%-10s %9d %9.1f %9.1f %9.1f" $level [llength $times] $first $last [expr {$last - $first}]]
}
puts [format "clock_skew: %s earliest %.1f ps at %s" $corner $low $low_pin]
puts [format "clock_skew: %s latest %.1f ps at %s" $corner $high $high_pin]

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
set failed 0
foreach {what value} [list spread $spread] {
    if {abs($value) > $limit_ps} {
        puts [format "FAIL %s %.1f ps above %d ps at %s" $what $value $limit_ps $corner]
        set failed 1
    }
}
if {$failed} { exit 1 }
puts "clock_skew: PASS $corner"
