# the clock port behind a flop, through its clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL"} break
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} break
        set net [[$driver findITerm CLK] getNet]
    }
    error "no clock port found for [$inst getName]"
}

# The SI pins and ports that a flop output reaches, through the buffers that repair may have added,
# and the last net on the way
proc chain_step {net} {
    set found {}
    set last $net
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} { set last $net }
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {[[$pin getMTerm] getName] eq "SI"} {
                lappend found $inst
                set last $net
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return [list $found $last]
}

# Each chain is walked from its scan_in port through the SI pins to its scan_out port. It must hold
# flops of one clock only, and no synchronizer's first stage may drive anything but its own second stage.
proc check_chains {chains} {
    set block [ord::get_db_block]
    set problems {}
    set walked 0
    dict for {chain clock} $chains {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend problems "chain $chain has no scan_in net"
            continue
        }
        set net [$port getNet]
        set length 0
        set last ""
        while {1} {
            lassign [chain_step $net] next net
            if {![llength $next]} break
            if {[llength $next] > 1} {
                lappend problems "chain $chain forks after [expr {$last eq "" ? "its port" : [$last getName]}]"
                break
            }
            set inst [lindex $next 0]
            if {$last ne "" && [regexp {_sync\.stage1} [$last getName]]
                    && [regsub {stage1} [$last getName] stage2] ne [$inst getName]} {
                lappend problems "chain $chain goes from [$last getName] to [$inst getName]"
            }
            set source [clock_source $inst]
            if {$source ne $clock} { lappend problems "chain $chain holds [$inst getName] on $source" }
            set last $inst
            incr length
            if {$length > 100000} { lappend problems "chain $chain does not end"; break }
            set net [[$inst findITerm QN] getNet]
        }
        set ends [lmap end [$net getBTerms] {$end getName}]
        if {"scan_out\[$chain\]" ni $ends} { lappend problems "chain $chain does not end at scan_out\[$chain\]" }
        if {$last ne "" && [regexp {_sync\.stage1} [$last getName]]} {
            lappend problems "chain $chain ends on [$last getName]"
        }
        incr walked $length
        puts "chains: $chain has $length flops on $clock"
    }

    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
    }
    if {$walked != $flops} { lappend problems "the chains hold $walked of $flops scan flops" }
    if {[llength $problems]} { error "chains: [join [lrange $problems 0 9] {; }]" }
}
