set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc snap_to_track {layer axis value} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
    set index [expr {round(($value * $::dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($::dbu)}]
}

proc layer_width {layer} {
    return [expr {[[$::tech findLayer $layer] getWidth] / double($::dbu)}]
}

proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach port [$::block getBTerms] {
            if {[$port getSigType] in {POWER GROUND}} continue
            if {[regexp $pattern [$port getName]]} { lappend names [$port getName] }
        }
        if {![llength $names]} { error "no port matches $pattern" }
        lappend found {*}[lsort -dictionary $names]
    }
    return $found
}

# pins spread evenly from low to high along a west or east edge, alternating between the two layers
proc place_edge_pins {names x low high} {
    set step [expr {($high - $low) / [llength $names]}]
    set position [expr {$low + $step / 2}]
    set index 0
    foreach name $names {
        set layer [lindex $::edge_pin_layers [expr {$index % 2}]]
        place_pin -pin_name $name -layer $layer -location [list $x [snap_to_track $layer y $position]] \
            -pin_size [list $::edge_pin_length [layer_width $layer]] -force_to_die_boundary
        set position [expr {$position + $step}]
        incr index
    }
}

set placed {}

# west and east ends of the spine
set spine_low [expr {$slice_rows * $row_height}]
set spine_high [expr {($slice_rows + $spine_rows) * $row_height}]
set west [ports_matching {{^issue_} {^done0_} {^done1_}}]
place_edge_pins $west 0.0 $spine_low $spine_high
set east [ports_matching {{^cmpl_} {^retire_}}]
place_edge_pins $east $die_width $spine_low $spine_high
lappend placed {*}$west {*}$east

# north edge above the central channel, the clocks in its middle
set left [[$block findInst [lindex $slices [expr {$slice_columns / 2 - 1}]]] getBBox]
set right [[$block findInst [lindex $slices [expr {$slice_columns / 2}]]] getBBox]
set channel_middle [expr {([$left xMax] + [$right xMin]) / 2.0 / $dbu}]
set north [ports_matching {{^ring_in_} {^ring_rst_n$} {^ring_clk$} {^clk$} {^rst_n$} {^scan_en$}
    {^scan_in\[3[2-4]\]$} {^scan_out\[3[2-4]\]$} {^ring_out_}}]
set x [expr {$channel_middle - ([llength $north] - 1) * $channel_pin_pitch / 2.0}]
foreach name $north {
    place_pin -pin_name $name -layer $channel_pin_layer -location [list [snap_to_track $channel_pin_layer x $x] $die_height] \
        -pin_size [list [layer_width $channel_pin_layer] $edge_pin_length] -force_to_die_boundary
    set x [expr {$x + $channel_pin_pitch}]
}
lappend placed {*}$north

# The channel's pins on M5 leave no room for a supply via stack on the VDD rail of the two rows at the north
# edge, which then reached its strap only through 5 um of rail. The port cells there dropped 24.9 mV
# (3.55%) in top-final-o, so those two rows go, with their end caps.
set edge_low [expr {[$die yMax] - round(2 * $row_height * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $edge_low || [$box xMin] < [$left xMax] || [$box xMax] > [$right xMin]} continue
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] && [$cell xMin] >= [$box xMin]
                && [$cell xMax] <= [$box xMax]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbRow_destroy $row
}

# Each slice's chains run over the slice on M7, in the middle of the gaps between the supply straps,
# because no layer over the slice can take a jog around a strap. They turn to the slice's own pins in
# the spine.
lassign [lmap key {offset width spacing pitch} {dict get $m7_strap $key}] offset strap spacing pitch
set gap_centers [list [expr {$offset + $strap + $spacing / 2.0}] [expr {($offset + 2 * $strap + $spacing + $offset + $pitch) / 2.0}]]
set width [layer_width $scan_pin_layer]
set track [expr {[[$tech findLayer $scan_pin_layer] getPitch] / double($dbu)}]
set slots {}
for {set base 0.0} {$base < $die_width} {set base [expr {$base + $pitch}]} {
    foreach center $gap_centers {
        foreach side {-1 1} {
            set x [snap_to_track $scan_pin_layer x [expr {$base + $center + $side * $track}]]
            if {$x > 0 && $x < $die_width} { lappend slots $x }
        }
    }
}

proc take_slot {target} {
    set best ""
    foreach x $::slots {
        if {$best eq "" || abs($x - $target) < abs($best - $target)} { set best $x }
    }
    set ::slots [lsearch -all -inline -not -exact $::slots $best]
    return $best
}

foreach name $slices {
    regexp {(\d+)$} $name -> number
    set inst [$block findInst $name]
    set y [expr {$number < $slice_columns ? $die_height : 0.0}]
    foreach direction {in out} {
        for {set chain 0} {$chain < 4} {incr chain} {
            set box [[$inst findITerm "scan_$direction\[$chain\]"] getBBox]
            set x [take_slot [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
            set port "scan_$direction\[[expr {4 * $number + $chain}]\]"
            place_pin -pin_name $port -layer $scan_pin_layer -location [list $x $y] \
                -pin_size [list $width $edge_pin_length] -force_to_die_boundary
            lappend placed $port
        }
    }
}

set all [ports_matching {{.}}]
set missing [lmap name $all {expr {$name in $placed ? [continue] : $name}}]
if {[llength $missing]} { error "ports without a place: $missing" }
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north, [expr {[llength $placed] - [llength $west] - [llength $east] - [llength $north]}] over the slices"
