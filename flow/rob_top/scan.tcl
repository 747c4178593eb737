# chains 32 and 33 take the clk flops west and east of the middle, 34 the ring_clk flops
source flow/rob_top/chains.tcl
set block [ord::get_db_block]

set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set chain_of {}
set place_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict set place_of $inst [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch -- [clock_source $inst] {
        clk { dict set chain_of $inst [expr {$x < $middle_x ? 32 : 33}] }
        ring_clk { dict set chain_of $inst 34 }
        default { error "[$inst getName] is clocked from neither clk nor ring_clk" }
    }
}

# A synchronizer's second stage follows its first in the chain, so that no first stage drives anything
# but its own second stage.
set follower {}
dict for {inst chain} $chain_of {
    if {![regexp {^(.*_sync\.)stage1(.*)$} [$inst getName] -> prefix suffix]} continue
    set second [$block findInst ${prefix}stage2$suffix]
    if {$second eq "NULL" || ![dict exists $chain_of $second]} { error "no second stage for [$inst getName]" }
    dict set chain_of $second $chain
    dict set follower $inst $second
}

foreach chain {32 33 34} {
    set north {}
    set south {}
    dict for {inst where} $place_of {
        if {[dict get $chain_of $inst] != $chain || $inst in [dict values $follower]} continue
        if {[lindex $where 1] >= $middle_y} {
            lappend north [list {*}$where $inst]
        } else {
            lappend south [list {*}$where $inst]
        }
    }
    if {![llength $north] && ![llength $south]} { error "no flops for chain $chain" }

    # out from the middle along the north half and back along the south half, so both ends lie near the
    # pins above the central channel
    set outward [expr {$chain == 32 ? "-decreasing" : "-increasing"}]
    set inward [expr {$chain == 32 ? "-increasing" : "-decreasing"}]
    set order {}
    foreach entry [concat [lsort -integer $outward -index 0 $north] [lsort -integer $inward -index 0 $south]] {
        set inst [lindex $entry 2]
        lappend order $inst
        if {[dict exists $follower $inst]} { lappend order [dict get $follower $inst] }
    }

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

check_chains {32 clk 33 clk 34 ring_clk}
