source flow/settings.tcl
source flow/rob_slice/settings.tcl
# Black boxes are found by the unlinked check below, so the linker's warning for each one is muted.
suppress_msg 198 1111 1212
set corner $env(CORNER)
set mode $env(MODE)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc need_file {path} {
    if {![file readable $path]} { error "missing file $path" }
    return $path
}

# libraries of one corner
# KIT_LIBERTY=own reads the kit's sequential files as shipped, which only the fails targets do, to show that
# shift then times no register behind a clock gate.
source scripts/kit_liberty.tcl
if {[info exists env(KIT_LIBERTY)] && $env(KIT_LIBERTY) eq "own"} {
    foreach lib [kit_libs $corner $place_flavors] { read_liberty $lib }
    set liberty "the kit's own"
} else {
    if {![info exists env(LIBERTY_DIR)] || $env(LIBERTY_DIR) eq ""} { error "LIBERTY_DIR is not set" }
    read_kit_liberty $corner $env(LIBERTY_DIR)
    set liberty "copies in $env(LIBERTY_DIR)"
}
foreach lib [macro_files lib] { read_liberty $lib }

# flat design
# The slice's abstract is never read, so every slice copy links to the slice's netlist.
read_verilog [need_file $env(TOP_NETLIST)]
read_verilog [need_file $env(SLICE_NETLIST)]
sta::redirect_string_begin
set linked [link_design rob_top]
set log [sta::redirect_string_end]
puts -nonewline $log
if {!$linked} { error "rob_top does not link" }

# Taps are physical only and have no Liberty view. Any other cell without one is an unlinked instance.
set physical [concat $tap_cell $fill_cells]
set unlinked {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set instance [$leaves next]
    if {[$instance liberty_cell] ne "NULL"} continue
    set cell [[$instance cell] name]
    if {$cell ni $physical} { lappend unlinked "[get_full_name $instance] ($cell)" }
}
$leaves finish
if {[llength $unlinked]} {
    error "[llength $unlinked] unlinked instances: [join [lrange $unlinked 0 9] {, }]"
}

set slices [lsort -dictionary [lmap cell [get_cells -filter ref_name==rob_slice *] {get_full_name $cell}]]
if {[llength $slices] != 8} { error "expected 8 copies of rob_slice, found [llength $slices]" }

# parasitics
# Every level reads its own SPEF, or none does, so that no level is timed with wires and another without.
set top_spef [string trim $env(TOP_SPEF)]
set slice_spef [string trim $env(SLICE_SPEF)]
if {($top_spef eq "") != ($slice_spef eq "")} {
    error "SPEF given for one level only (top '$top_spef', slice '$slice_spef')"
}
if {$top_spef ne ""} {
    sta::redirect_string_begin
    read_spef [need_file $top_spef]
    foreach slice $slices { read_spef -path $slice [need_file $slice_spef] }
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {[regexp -line {^(Warning|Error).*not found.*$} $log line]} { error "SPEF does not match the netlist: $line" }

    # Input ports that drive nothing carry no wires, so only drivers with loads must be annotated.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set log [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $log -> count names partial]} {
        error "no parasitic annotation report"
    }
    set missing {}
    foreach name $names {
        if {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        }
        if {[llength [get_pins -quiet -of_objects $net -filter direction==input]]} { lappend missing $name }
    }
    puts "parasitics: $count drivers unannotated, [llength $missing] of them with loads, $partial partially annotated"
    if {[llength $missing]} { error "[llength $missing] drivers with loads have no parasitics: [join [lrange $missing 0 9] {, }]" }
    set parasitics "SPEF $top_spef, $slice_spef"
} else {
    set parasitics "none, wires not counted"
}

# clock tree at each level
# A tree is taken as built when the net from the level's clock root drives buffers or inverters alone.
proc has_tree {net} {
    set loads 0
    foreach pin [get_pins -quiet -of_objects $net -filter direction==input] {
        set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
        if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} { return 0 }
        incr loads
    }
    return [expr {$loads > 0}]
}

set untreed {}
foreach {level net} [list rob_top [get_nets clk] {*}[concat {*}[lmap slice $slices {list $slice [get_nets $slice/clk]}]]] {
    if {![has_tree $net]} { lappend untreed $level }
}
if {![llength $untreed]} {
    set clock_tree_built 1
    set clocks propagated
} else {
    set clocks "ideal, no clock tree at [join $untreed {, }]"
}

# constraints
sta::redirect_string_begin
set failed [catch {read_sdc [need_file $env(SDC)]} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} { error $message }
if {[regexp -line {^Warning.* not found\.?$} $log line]} { error "constraints match nothing: $line" }
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
puts "flat_timing: corner $corner, mode $mode, clocks $clocks, parasitics $parasitics, sequential Liberty $liberty"

# clock_skew.tcl and idle_power.tcl load the design here and stop
if {[info exists flat_design_only]} return

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set log [sta::redirect_string_end]
puts -nonewline $log
foreach {pattern what} {
    {There (?:is|are) (\d+) (?:register/latch pins?|pins?) with no clock} "register pins without a clock"
    {There (?:is|are) (\d+) combinational loops?} "combinational loops"
} {
    if {[regexp $pattern $log -> count] && $count > 0} { fail "$count $what" }
}
foreach line [regexp -all -inline -line {^Warning:.*$} $log] {
    if {![regexp {There (?:is|are) \d+ (unconstrained endpoints?|register/latch pins?|pins?|combinational loops?)} $line]} {
        error "check_setup line not understood: $line"
    }
}

# Every endpoint is constrained in both modes once the clock gates pass the rising edge. With the kit's own
# clock gates, shift leaves the scan and data pins and macro inputs behind every gate unconstrained, and the
# ports that they drive.
set unconstrained {}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.\n((?:  \S+\n)*)} $log -> count names]} {
    set unconstrained $names
    if {[llength $unconstrained] != $count} {
        error "check_setup names [llength $unconstrained] of $count unconstrained endpoints"
    }
}
puts "flat_timing: [llength $unconstrained] unconstrained endpoints in $mode"
if {[llength $unconstrained]} {
    fail "[llength $unconstrained] unconstrained endpoints in $mode: [join [lrange $unconstrained 0 4] {, }]"
}

# rising clock edge at every register
# Every flop of the cell list and the ring macro take the rising edge, so a clock pin that sees only the fall
# belongs to a register that nothing times.
set clock_pins [all_registers -clock_pins -edge_triggered]
set untimed {}
foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
        lappend untimed [get_full_name $pin]
    }
}
puts "flat_timing: [llength $clock_pins] register clock pins, [llength $untimed] without a rising clock edge"
if {[llength $untimed]} {
    fail "[llength $untimed] register clock pins without a rising clock edge: [join [lrange $untimed 0 4] {, }]"
}

# worst paths
foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) > 1e-3} { error "no $check path is timed" }
    set wns [expr {$worst * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    puts [format "flat_timing: %s %s %s wns %.1f ps tns %.1f ps" $corner $mode $check $wns $tns]
    if {$wns < 0} { fail [format "%s slack %.1f ps at %s in %s" $check $wns $corner $mode] }
}

if {[llength $failures]} {
    puts "flat_timing: FAIL $corner $mode, [llength $failures] failures"
    exit 1
}
puts "flat_timing: PASS $corner $mode"
