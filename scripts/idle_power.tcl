set flat_design_only 1
source scripts/flat_timing.tcl
set limit_pct 15
set min_coverage_pct 95
set period_ns 1.111

proc read_toggles {path} {
    set handle [open $path]
    gets $handle header
    if {![regexp {^# window (\w+) (\d+) (\d+)$} $header -> name start end]} { error "no window line in $path" }
    set toggles [dict create]
    while {[gets $handle line] >= 0} {
        lassign [split $line "\t"] bit count
        dict set toggles $bit $count
    }
    close $handle
    if {![dict size $toggles]} { error "no toggle counts in $path" }
    return [list $name [expr {$end - $start}] $toggles]
}

# RTL names of the registers and clock gates
# Yosys names each flop after the register bit it holds, plus a cell suffix ($_DFF_P_, $_SDFFE_PN0P_), and
# the clock gates keep their RTL instance names. The gated clock is annotated as well as the flops, because
# the power engine would derive it from the enable with a duty of one half.
set flops {}
set others {}
foreach cell [all_registers -cells] {
    set name [string map {\\ "" / .} [get_full_name $cell]]
    if {[regexp {^(.*)\$_\w+_$} $name -> register]} {
        lappend flops [list $register [get_pins -of_objects $cell -filter direction==output]]
    } elseif {[get_property $cell ref_name] ni $macro_masters} {
        lappend others $name
    }
}
if {[llength $others]} {
    error "[llength $others] registers that are not Yosys flops: [join [lrange $others 0 4] {, }]"
}
set gates {}
foreach cell [get_cells -hierarchical -filter ref_name=~ICG*] {
    set name [string map {\\ "" / .} [get_full_name $cell]]
    lappend gates [list $name.GCLK [get_pins -of_objects $cell -filter direction==output]]
}
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in {clk ring_clk}} continue; get_full_name $port }]

set results {}
foreach path $env(ACTIVITY) {
    lassign [read_toggles [need_file $path]] window span toggles
    set cycles [expr {$span / $period_ns}]

    # annotation
    # Pins are grouped by toggle count, one command a group, because every command is slow on the flat design.
    set coverage {}
    set groups {}
    set missed {}
    foreach {kind entries} [list flops $flops gates $gates] {
        set found 0
        foreach entry $entries {
            lassign $entry key pins
            if {![dict exists $toggles $key]} {
                lappend missed $key
                continue
            }
            dict lappend groups [dict get $toggles $key] {*}$pins
            incr found
        }
        dict set coverage $kind [list $found [llength $entries]]
    }
    dict for {count pins} $groups {
        set_power_activity -pins $pins -activity [expr {$count / $cycles}] -clock clk
    }
    if {[llength $missed]} { puts "idle_power: not in the activity: [join [lrange $missed 0 9] {, }]" }
    set found 0
    foreach port $inputs {
        if {![dict exists $toggles $port]} continue
        set_power_activity -input_ports [get_ports $port] -activity [expr {[dict get $toggles $port] / $cycles}] -clock clk
        incr found
    }
    dict set coverage inputs [list $found [llength $inputs]]

    # power from a thin annotation means nothing, so the run stops there
    foreach {kind counts} $coverage {
        lassign $counts found total
        set share [expr {$total ? 100.0 * $found / $total : 0.0}]
        puts [format "idle_power: %s annotation %s %d of %d (%.1f%%)" $window $kind $found $total $share]
        if {$share < $min_coverage_pct} {
            puts [format "FAIL %s annotation of %s at %.1f%%, below %d%%" $window $kind $share $min_coverage_pct]
            exit 1
        }
    }
    report_activity_annotation

    # power, in W, without the ring macros
    sta::redirect_string_begin
    report_power -digits 6
    set log [sta::redirect_string_end]
    puts -nonewline $log
    set groups {}
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $log -> internal switching leakage total]} {
            error "no $group line in report_power"
        }
        if {![string is double -strict $total]} { error "report_power gave $total for $group" }
        dict set groups $group $total
    }
    set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
    if {$cells <= 0} { error "no standard-cell power in the $window window" }
    dict set results $window $cells
    puts [format "idle_power: %s window %d ns, standard cells %.4f mW, clock %.4f mW, macros %.4f mW (not counted)" \
        $window $span [expr {$cells * 1e3}] [expr {[dict get $groups Clock] * 1e3}] [expr {[dict get $groups Macro] * 1e3}]]
}

foreach window {workload idle} {
    if {![dict exists $results $window]} { error "no $window window among $env(ACTIVITY)" }
}
set ratio [expr {100.0 * [dict get $results idle] / [dict get $results workload]}]
puts [format "idle_power: idle %.4f mW over workload %.4f mW is %.1f%%, limit %d%%" \
    [expr {[dict get $results idle] * 1e3}] [expr {[dict get $results workload] * 1e3}] $ratio $limit_pct]
if {$ratio > $limit_pct} { fail [format "idle power %.1f%% of the workload's, above %d%%" $ratio $limit_pct] }

if {[llength $failures]} {
    puts "idle_power: FAIL, [llength $failures] failures"
    exit 1
}
puts "idle_power: PASS"
