set flat_design_only 1
source scripts/flat_timing.tcl
set limit_ps 100

# Before the tree every register hangs on one unbuffered net, and its arrival spread is a load figure.
if {[llength $untreed]} {
    puts "clock_skew: FAIL no clock tree at [join $untreed {, }]; the spread of clk is meaningless before clock tree synthesis"
    exit 1
}

# late arrival of the rising edge at every clk sink
# Clock gates are left out, since they are not sinks of the register tree. The ring macros are sinks of clk
# like the registers and are held to the same limit.
set sinks {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "no clock arrival at [get_full_name $pin]" }
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_slice_\d+)/} $name -> slice] ? $slice : "rob_top"}]
    set kind [expr {$cell in $macro_masters ? "macro" : "register"}]
    lappend sinks [list $arrival $name $level $kind]
}
set sinks [lsort -real -index 0 $sinks]
set registers [lmap sink $sinks { if {[lindex $sink 3] ne "register"} continue; set sink }]
set macros [lmap sink $sinks { if {[lindex $sink 3] ne "macro"} continue; set sink }]
if {[llength $registers] < 1000} { error "only [llength $registers] clk registers found" }
if {[llength $macros] != 4 * [llength $slices]} {
    error "[llength $macros] ring macro clock pins found, not four in each of [llength $slices] slices"
}

lassign [lindex $sinks 0] low low_pin
lassign [lindex $sinks end] high high_pin
set spread [expr {$high - $low}]
set register_spread [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]

# per level, for information: registers, macros and the spread over both
puts [format "%-10s %9s %9s %9s %7s %9s %9s %9s" level registers min_ps max_ps macros macro_min macro_max spread_ps]
foreach level [concat rob_top $slices] {
    set times [lmap sink $registers { if {[lindex $sink 2] ne $level} continue; lindex $sink 0 }]
    if {![llength $times]} { error "no clk registers in $level" }
    set line [format "%-10s %9d %9.1f %9.1f" $level [llength $times] [lindex $times 0] [lindex $times end]]
    set leads [lmap sink $macros { if {[lindex $sink 2] ne $level} continue; lindex $sink 0 }]
    if {[llength $leads]} {
        append line [format " %7d %9.1f %9.1f" [llength $leads] [lindex $leads 0] [lindex $leads end]]
    } else {
        append line [format " %7d %9s %9s" 0 - -]
    }
    set all [lsort -real [concat $times $leads]]
    puts [format "%s %9.1f" $line [expr {[lindex $all end] - [lindex $all 0]}]]
}
puts [format "clock_skew: %s earliest %.1f ps at %s" $corner $low $low_pin]
puts [format "clock_skew: %s latest %.1f ps at %s" $corner $high $high_pin]

# worst skew between launch and capture of a timed path, for information
# The report adds the clock uncertainty, which is taken out again, since the limit is on the tree alone. It
# also counts the clock-gating checks, whose capture is a gate's clock pin ahead of its registers by design,
# so the limit is held on the spread of the sink arrivals, which bounds the skew of every pair of sinks.
foreach check {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$check -digits 1
    set log [sta::redirect_string_end]
    puts -nonewline $log
    set pattern {Clock clk\n\s*(-?[\d.]+) source latency.*\n\s*(-?[\d.]+) target latency.*\n.*\n\s*(-?[\d.]+) CRPR}
    if {![regexp -line $pattern $log -> source target pessimism]} { error "no $check skew of clk in report_clock_skew" }
    set pair_skew($check) [expr {$source + $target + $pessimism}]
}

puts [format "clock_skew: %s spread %.1f ps over %d sinks (%d registers, %d macros), registers alone %.1f ps" \
    $corner $spread [llength $sinks] [llength $registers] [llength $macros] $register_spread]
puts [format "clock_skew: %s pair skew setup %.1f ps hold %.1f ps, limit %d ps on the spread" \
    $corner $pair_skew(setup) $pair_skew(hold) $limit_ps]
if {$spread > $limit_ps} {
    puts [format "FAIL spread %.1f ps above %d ps at %s" $spread $limit_ps $corner]
    exit 1
}
puts "clock_skew: PASS $corner"
