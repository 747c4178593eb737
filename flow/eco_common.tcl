# shared by the routed-database ECO stages

proc worst_slack {corner side} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
}

proc placed_cells {} {
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $placed
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names [lmap pin [$net getITerms] { format %s/%s [[$pin getInst] getName] [[$pin getMTerm] getName] }]
        lappend names {*}[lmap port [$net getBTerms] { $port getName }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc net_wires {} {
    set wires {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        dict set wires [$net getName] [list [$wire length] [$wire count]]
    }
    return $wires
}

proc destroy_wire {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

proc pin_count {net} {
    return [llength [concat [$net getITerms] [$net getBTerms]]]
}

# nets whose pins changed, or whose cells moved or changed master, since the snapshots
proc changed_nets {cells_before pins_before} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set changed $name 1 }
    }
    dict for {name placed} [placed_cells] {
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $placed} continue
        foreach pin [[$block findInst $name] getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
        }
    }
    return $changed
}

# The global router's callbacks cut the wires of nets on swapped cells in the slice's repair, so a net
# left out of the edits whose wire is not the one it was read with loses the rest of it and is routed too.
proc add_lost_wires {changed wires_before label} {
    set block [ord::get_db_block]
    set wires_after [net_wires]
    foreach name [dict keys $wires_before] {
        if {[dict exists $changed $name] || [$block findNet $name] eq "NULL"} continue
        if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne [dict get $wires_before $name]} {
            puts "$label: $name lost wires outside the edits"
            destroy_wire $name
            dict set changed $name 1
        }
    }
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [pin_count $net] > 1 && ![llength [$net getGuides]]} {
            error "$label: no route guides for $name"
        }
    }
    return $changed
}

# Detailed route of the changed nets, which have lost their wires. Returns the nets rerouted, the router's
# markers and the open nets, and writes STAGE_failed.odb before any error.
#
# The router checks a clock wire that it reads back against the double spacing of the tree's rules
# (CTS_NDR_*) at the cell pins as well, although the route that drew the wire had passed it, and it leaves
# such wires as they are. On the top that gave 277 M1 and 105 M2 spacing markers on 82 clock nets that no
# edit had touched, so every net that keeps its wires is routed without its rule and gets it back after.
# New wires beside a clock net then keep only the layer's own spacing from it.
#
# A routed block can stop the router with DRT-1231 (a pin without an access point) on a net the edits did
# not touch; on the top it was a flop's scan input, in the third pass. Such nets lose their wires too, and
# the router runs again.
proc route_changed {changed stage label} {
    set block [ord::get_db_block]
    set reports $::build/reports
    set rules {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [dict exists $changed [$net getName]]} continue
        dict set rules [$net getName] $rule
        $net setNonDefaultRule NULL
    }
    puts "$label: [dict size $rules] nets keep their wires and leave their spacing rule for the route"

    set rerouted [dict keys $changed]
    set markers 0
    set opens 0
    set report $reports/${stage}_drc.rpt
    file delete -force $report
    set failure ""
    if {[dict size $changed]} {
        for {set attempt 1} {1} {incr attempt} {
            # a marker report after every pass, since one pass over the top takes about a quarter of an hour
            utl::teeStringBegin
            set failed [catch {detailed_route -output_drc $report -drc_report_iter_step 1 -verbose 1} message]
            set log [utl::teeStringEnd]
            if {!$failed} break
            set access {}
            # The message escapes brackets in names, so its words are split as text, not read as a Tcl list.
            foreach line [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $log] {
                foreach word [regexp -all -inline {[^\s(),]+} $line] {
                    set pin [$block findITerm $word]
                    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] isSpecial]} continue
                    dict set access [[$pin getNet] getName] 1
                }
            }
            if {$attempt == 3 || ![dict size $access]} {
                set failure "detailed route failed on attempt $attempt: $message"
                break
            }
            puts "$label: attempt $attempt stopped with DRT-1231 on [dict size $access] nets, which lose their wires"
            foreach name [dict keys $access] {
                destroy_wire $name
                if {$name ni $rerouted} { lappend rerouted $name }
            }
        }
        # the router's own check of each net's pins against its wires, and its marker report
        if {$failure eq "" && (![regexp {DRT-0199} $log] || ![file exists $report])} {
            set failure "no router log or marker report to check"
        }
        if {$failure eq ""} {
            set opens [regexp -all -line {pin not visited} $log]
            set handle [open $report]
            set markers [regexp -all -line {^\s*violation type:} [read $handle]]
            close $handle
            check_antennas -report_file $reports/${stage}_antennas.rpt
        }
    }
    dict for {name rule} $rules { [$block findNet $name] setNonDefaultRule $rule }
    if {$failure ne ""} {
        write_db $::build/${stage}_failed.odb
        error "$label: $failure"
    }
    return [list $rerouted $markers $opens]
}

# every net with two pins or more has a wire
proc unrouted_nets {label} {
    set unrouted [expr {![design_is_routed]}]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [pin_count $net] > 1} {
            puts "$label: [$net getName] has no wire"
            set unrouted 1
        }
    }
    return $unrouted
}

# Routes the nets that changed since the snapshots, inside the global router's incremental mode, and stops
# on a router violation, an open or an unrouted net. Returns the nets rerouted.
proc route_edits {cells_before pins_before wires_before stage label} {
    set changed [changed_nets $cells_before $pins_before]
    foreach name [dict keys $changed] { destroy_wire $name }
    global_route -end_incremental -congestion_report_file $::build/reports/${stage}_congestion.rpt
    set changed [add_lost_wires $changed $wires_before $label]
    puts "$label: [dict size $changed] nets to route"

    lassign [route_changed $changed $stage $label] rerouted markers opens
    set unrouted [unrouted_nets $label]
    set rewritten 0
    dict for {name wire} [net_wires] {
        if {$name ni $rerouted && [dict exists $wires_before $name] && [dict get $wires_before $name] ne $wire} {
            incr rewritten
        }
    }
    puts "$label: [llength $rerouted] nets rerouted, $rewritten other nets rewritten by the router,\
        $markers router violations, $opens open nets, [expr {$unrouted ? {unrouted nets left} : {every net routed}}]"
    if {$markers || $opens || $unrouted} {
        write_db $::build/${stage}_failed.odb
        error "$label: $markers router violations, $opens open nets, unrouted nets $unrouted"
    }
    return $rerouted
}
