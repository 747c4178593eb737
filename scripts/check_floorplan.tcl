source flow/openroad.tcl
open_stage $::env(CHECK_ODB)
set block [ord::get_db_block]

# planted faults, to show that each check can fail
if {[info exists ::env(CHECK_FAULTS)]} { source $::env(CHECK_FAULTS) }
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok message} {
    if {$ok} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

proc microns {value} { return [expr {$value / double($::dbu)}] }

proc limits_value {key} {
    set handle [open signoff/$::design.limits.toml]
    set text [read $handle]
    close $handle
    if {![regexp -line "^$key = \"(\[^\"\]*)\"" $text -> value]} { error "no $key in signoff/$::design.limits.toml" }
    return $value
}

proc layer_number {name} { return [string range $name 1 end] }

# die
set die [$block getDieArea]
set drawn [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set same 1
foreach a $drawn b $die_area { if {abs($a - $b) > 0.0005} { set same 0 } }
result $same "die is $drawn um, settings give $die_area"
set site_row [lindex [$block getRows] 0]
set row_height [microns [[$site_row getSite] getHeight]]
set rows_in_die [expr {[microns [$die yMax]] / $row_height}]
result [expr {abs($rows_in_die - round($rows_in_die)) < 1e-6}] [format "die height is %.2f rows" $rows_in_die]

# utilization
set cell_area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set die_free [expr {[microns [$die dx]] * [microns [$die dy]] - $macro_area}]
set utilization [expr {$cell_area / $die_free}]
result [expr {$utilization <= $max_placed_utilization}] \
    [format "utilization %.1f%% (%.0f um2 of cells in %.0f um2 outside the macros), at most %.0f%%" \
        [expr {100 * $utilization}] $cell_area $die_free [expr {100 * $max_placed_utilization}]]

# fences: every cell inside a fence's rows, members or not, against the top logic's utilization
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set rows_area 0
        foreach row [$block getRows] {
            set rowbox [$row getBBox]
            set low [expr {max([$rowbox xMin], [$box xMin])}]
            set high [expr {min([$rowbox xMax], [$box xMax])}]
            if {[$rowbox yMin] < [$box yMin] || [$rowbox yMax] > [$box yMax] || $high <= $low} continue
            set rows_area [expr {$rows_area + [microns [expr {$high - $low}]] * [microns [$rowbox dy]]}]
        }
        set inside 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
            set cell [$inst getBBox]
            if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin]
                && [$cell yMax] <= [$box yMax]} {
                set inside [expr {$inside + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            }
        }
        set filled [expr {$rows_area > 0 ? $inside / $rows_area : 1.0}]
        result [expr {$filled <= $max_fence_utilization}] [format "fence %s %.1f%% full (%.1f of %.1f um2), at most %.0f%%" \
            [$region getName] [expr {100 * $filled}] $inside $rows_area [expr {100 * $max_fence_utilization}]]
    }
}

# macros: placed, firm, inside the die, on the site grid, apart, with the planned orientation
set site_width [microns [[$site_row getSite] getWidth]]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set on_grid [expr {abs(fmod([microns [$box xMin]] + 1e-6, $site_width)) < 2e-6}]
    set status [$inst getPlacementStatus]
    result [expr {$status in {FIRM LOCKED COVER} && $inside && $on_grid}] \
        [format "macro %s is %s at (%.3f, %.3f), inside the die and on the site grid" $name $status \
            [microns [$box xMin]] [microns [$box yMin]]]
    set expected ""
    foreach {pattern orientation} $macro_orientations {
        if {[regexp $pattern $name]} { set expected $orientation; break }
    }
    result [expr {$expected ne "" && [$inst getOrient] eq $expected}] "macro $name is [$inst getOrient], plan gives $expected"
    set edge_gap [expr {[dict get $macro_edges [expr {$expected eq "" ? "R0" : $expected}]] eq "north"
        ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin]}]
    result [expr {[microns $edge_gap] < $row_height}] [format "macro %s stands %.3f um from its die edge" $name [microns $edge_gap]]
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
        if {$overlap} { result 0 "macros [$first getName] and [$second getName] overlap" }
    }
}

# keep-outs: no standard cell within a macro's halo
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax]
            && [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
            incr intruders
            if {$intruders <= 5} { puts "      [$inst getName] lies inside the halo of [$macro getName]" }
        }
    }
}
result [expr {$intruders == 0}] "$intruders standard cells inside a macro halo of $macro_halo um"

# pins on their planned edges and layers
set misplaced 0
set signal_pins 0
foreach port [$block getBTerms] {
    set name [$port getName]
    set boxes {}
    foreach pin [$port getBPins] { lappend boxes {*}[$pin getBoxes] }
    if {![llength $boxes]} {
        result 0 "port $name has no pin shape"
        continue
    }
    if {[$port getSigType] in {POWER GROUND}} {
        set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
        result [expr {$layers eq [list $supply_pin_layer]}] "supply pins of $name on $layers, plan gives $supply_pin_layer"
        continue
    }
    incr signal_pins
    set edge ""
    foreach {pattern side} $pin_edges {
        if {[regexp $pattern $name]} { set edge $side; break }
    }
    foreach box $boxes {
        set touches [dict create \
            south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
            west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]]
        set layer [[$box getTechLayer] getName]
        if {$edge eq "" || ![dict get $touches $edge] || [layer_number $layer] > [layer_number [limits_value top_layer]]} {
            incr misplaced
            if {$misplaced <= 5} { puts "      $name on $layer is not on the $edge edge" }
        }
    }
}
result [expr {$misplaced == 0}] "$misplaced of $signal_pins signal pins off their planned edge or above the top layer"

# routing layers of the flow
set top_layer [limits_value top_layer]
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
    set highest [lindex [split $layers -] end]
    result [expr {[layer_number $highest] <= [layer_number $top_layer]}] "$kind routing on $layers, top layer $top_layer"
}
result [expr {$supply_pin_layer eq [limits_value top_supply_layer]}] "supply pins on $supply_pin_layer"

# supplies of every instance
set unconnected 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$pin getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 5} { puts "      [$inst getName]/[[$pin getMTerm] getName] has no supply" }
        }
    }
}
result [expr {$unconnected == 0}] "$unconnected supply pins unconnected"

# scan chains: scan_in[i] to scan_out[i] through SI and QN, one clock each
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {CLK A}} { set input $pin }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The next scan input or the chain's output port behind a net, through the buffers, hold buffers and
# inverters that repair may have put on the chain
proc chain_step {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            if {$port in [lmap term [$net getBTerms] {$term getName}]} { return port }
            foreach pin [$net getITerms] {
                set master [[$pin getInst] getMaster]
                if {[[$pin getMTerm] getName] eq "SI" && [string match SDFH* [$master getName]]} {
                    return [$pin getInst]
                }
                if {[$pin isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
                    foreach output [[$pin getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
                    }
                }
            }
        }
        set nets $further
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set visited [dict create]
if {![info exists scan_chain_numbers]} {
    set scan_chain_numbers {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend scan_chain_numbers $chain }
}
foreach chain $scan_chain_numbers {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $out eq "NULL"} {
        result 0 "chain $chain has no scan_in or scan_out port"
        continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    set broken ""
    while 1 {
        set step [chain_step $net "scan_out\[$chain\]"]
        if {$step eq "port"} break
        if {$step eq ""} { set broken "net [$net getName] reaches no flop"; break }
        set next $step
        if {[dict exists $visited [$next getName]]} { set broken "[$next getName] is in two chains or a loop"; break }
        dict set visited [$next getName] $chain
        lappend clocks [clock_root [[$next findITerm CLK] getNet]]
        set last [$next getName]
        incr length
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} { set broken "[$next getName] drives nothing"; break }
    }
    set clocks [lsort -unique $clocks]
    result [expr {$broken eq "" && $length > 0}] "chain $chain from scan_in to scan_out: $length flops $broken"
    result [expr {[llength $clocks] == 1 && [lindex $clocks 0] ne ""}] "chain $chain clocked by $clocks"
    if {[info exists sync_first_stage] && $last ne ""} {
        result [expr {![regexp $sync_first_stage $last]}] "chain $chain ends on $last"
    }
}
result [expr {[dict size $visited] == $scan_flops}] "[dict size $visited] of $scan_flops scan flops on a chain"
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
result [expr {$plain == 0}] "$plain flops without scan"

if {$failures} {
    puts "check_floorplan $design: $failures failure(s)"
    exit 1
}
puts "check_floorplan $design: pass"
