# Scan flops are swapped and stitched in the database, since the kit's scan_replace crashes.
# SDFHx* has the pins of DFFHQNx* plus SE and SI, and the same drive.

proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [scan_port_net $block scan_en]

    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master -> drive suffix]} continue
        set twin [$db findMaster SDFHx${drive}_$suffix]
        if {$twin eq "NULL"} { error "no scan twin for $master" }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $scan_en
        incr swapped
    }

    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SE]
        if {[$pin getNet] ne $scan_en} {
            if {[$pin getNet] ne "NULL"} { $pin disconnect }
            $pin connect $scan_en
            incr gates
        }
    }

    set left [llength [lsearch -all -regexp [lmap i [$block getInsts] {[$i getMaster] getName}] {^(DFF|DHL|DLL)}]]
    if {$left} { error "$left flops or latches have no scan twin" }
    puts "scan: $swapped flops swapped to SDFH, $gates clock gate test pins joined to scan_en"
    return $swapped
}

proc scan_port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Chains run through vertical bands, up the west half of each band and down the east half, so both
# ends lie near the south pin edge.
proc stitch_scan_chains {count} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
    if {[llength $flops] < $count} { error "only [llength $flops] scan flops for $count chains" }
    set flops [lsort -integer -index 0 $flops]
    set per_chain [expr {int(ceil([llength $flops] / double($count)))}]

    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set half [expr {[llength $band] / 2}]
        set up [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $band $half end]]
        set order [lmap entry [concat $up $down] {lindex $entry 2}]

        # A chain ends on a flop with a reset, so that scan_out is known once the block leaves reset. The
        # last such flop of the band moves to the end.
        set last [lsearch -glob -all [lmap inst $order {$inst getName}] {*$_SDFF*}]
        if {![llength $last]} { error "scan: chain $chain has no flop with a reset" }
        set last [lindex $last end]
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set previous [scan_port_net $block "scan_in\[$chain\]"]
        foreach inst $order {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $previous
            set previous [flop_output_net $block $inst]
        }

        set port [$block findBTerm "scan_out\[$chain\]"]
        if {$port eq "NULL"} { error "no port scan_out\[$chain\]" }
        set old [$port getNet]
        if {$old ne "NULL"} { $port disconnect }
        $port connect $previous
        # The tie net that the port leaves may still carry other constant outputs. It loses the port's name,
        # or the written netlist would join those outputs to the chain.
        if {$old ne "NULL" && [$old getName] eq [$port getName]} { $old rename "[$port getName]_tie" }
        if {$old ne "NULL"} { remove_dead_driver $old }
        puts "scan: chain $chain has [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
}

proc flop_output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $pin connect $net
    }
    return $net
}

# the RTL ties scan_out low; the tie cell goes once nothing reads it
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]]} return
    set loads 0
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { lappend drivers [$pin getInst] } else { incr loads }
    }
    if {$loads} return
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $net
}
