# every signal pin on the south edge, in groups from west to east
set groups {
    issue      {^issue_}
    done       {^done}
    control    {^scan_in ^scan_en$ ^rst_n$ ^clk$ ^busy$ ^scan_out}
    completion {^cmpl_}
    notice     {^notice_}
}
set group_gap 2.0
set pin_size {0.024 0.24}
set m5_offset 0.012
set m5_pitch 0.048

set block [ord::get_db_block]
set names {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    lappend names [$port getName]
}
set names [lsort -dictionary $names]

set ordered {}
set placed {}
dict for {group patterns} $groups {
    set members {}
    foreach pattern $patterns {
        foreach name $names {
            if {[regexp $pattern $name] && $name ni $placed} {
                lappend members $name
                lappend placed $name
            }
        }
    }
    if {![llength $members]} { error "no port in group $group" }
    lappend ordered $members
}
set missing [lmap name $names {expr {$name in $placed ? [continue] : $name}}]
if {[llength $missing]} { error "ports in no group: $missing" }

# centre the row of pins on the edge, each on an M5 track
set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
set span [expr {([llength $placed] - [llength $ordered]) * $pin_pitch + ([llength $ordered] - 1) * $group_gap}]
set x [expr {($die_width - $span) / 2.0}]
foreach members $ordered {
    foreach name $members {
        set track [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
        place_pin -pin_name $name -layer $pin_layer -location [list $track [expr {[lindex $pin_size 1] / 2.0}]] -pin_size $pin_size \
            -force_to_die_boundary
        set x [expr {$x + $pin_pitch}]
    }
    set x [expr {$x - $pin_pitch + $group_gap}]
}
puts "pins: [llength $placed] on the south edge, [format %.1f $span] um wide"
