source flow/openroad.tcl
source flow/backend.tcl
open_stage $::env(PLACE_ODB)
read_mode func
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $partitions ? [$inst getName] : [continue]}
}]]

# Every slice clock pin gets a strong driver of its own right in front of it, so that the root gate drives
# only the short net to that driver and the pin sees a sharp edge. Driven straight from the ICGx1 root gate,
# the pin had 137 ps of slew at SS on the routed top, which put the slice's registers 30 ps later than
# their latency in the budget. The driver joins no fence, since adding it to the fence's group crashed the
# session.
estimate_parasitics -placement
set driven 0
foreach name $slices {
    set slew [get_property [get_pins $name/$slice_clock_pin] slew_max]
    set inst [$block findInst $name]
    set pin [$inst findITerm $slice_clock_pin]
    lassign [$pin getAvgXY] found x y
    set step [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
    set y [expr {$y + $step * round($slice_driver_offset * $dbu)}]
    insert_buffer -buffer_cell $slice_clock_driver -load_pins [get_pins $name/$slice_clock_pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${name}_clock_driver -net_name ${name}_clock
    puts [format "clock: %s/%s slew %.1f ps from its root gate, driver %s inserted" $name $slice_clock_pin $slew \
        $slice_clock_driver]
    incr driven
}
puts "clock: $driven of [llength $slices] slice clock pins with a driver"

# taps for the ungated registers
# The top's ungated registers (reset pipelines, the root gates' enable stages, port flags) lie along the
# whole spine, and the tree builder hung them on long wires with up to 147 ps of slew. Each group of them
# within tap_span of each other gets a buffer of its own, so that the tree ends at the tap and every clock
# pin is on a short wire.
set ungated {}
foreach load [[[$block findBTerm clk] getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set master [[$load getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    lassign [$load getAvgXY] found x y
    lappend ungated [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
}
set groups {}
foreach register [lsort -real -index 0 $ungated] {
    lassign $register x y pin
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] xlow xhigh ylow yhigh pins
        if {$x - $xlow <= $tap_span && abs($y - $ylow) <= $tap_span && abs($y - $yhigh) <= $tap_span} {
            lset groups $index [list $xlow [expr {max($xhigh, $x)}] [expr {min($ylow, $y)}] \
                [expr {max($yhigh, $y)}] [concat $pins [list $pin]]]
            set placed 1
            break
        }
    }
    if {!$placed} { lappend groups [list $x $x $y $y [list $pin]] }
}
set tap 0
foreach group $groups {
    lassign $group xlow xhigh ylow yhigh pins
    insert_buffer -buffer_cell $tap_buffer -load_pins $pins \
        -location [list [expr {($xlow + $xhigh) / 2}] [expr {($ylow + $yhigh) / 2}]] \
        -buffer_name clock_tap_$tap -net_name clock_tap_$tap
    puts [format "clock: tap %d for %d ungated registers at %.1f to %.1f, %.1f to %.1f um" $tap [llength $pins] \
        $xlow $xhigh $ylow $yhigh]
    incr tap
}

detailed_placement
check_placement -verbose
global_connect
write_db $::env(OUT_ODB)
