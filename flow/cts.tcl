source flow/openroad.tcl
source flow/backend.tcl
open_stage $::env(PLACE_ODB)
read_mode func
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]


# The tree builder puts the ring macros on a tree of their own, clocked well before the registers. Their
# clock pins are taken off before the tree and joined after it to the nearest leaf net of their clock, which
# mostly drives clock gates, so a macro is clocked about one gate and two buffers ahead of the registers.
# That early clock covers most of the macros' 50 ps hold time, and their inputs come straight from flops.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set pin [$inst findITerm $macro_clock_pin]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "[$inst getName] has no clock" }
    lappend macro_clocks [list $pin [$net getName]]
    $pin disconnect
}

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
    -repair_clock_nets {*}$cts_options

# leaf nets of a tree: those with loads other than the tree's own buffers
proc clock_leaves {net} {
    set leaves {}
    set sinks 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            incr sinks
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend leaves {*}[clock_leaves [$out getNet]]
            }
        }
    }
    if {$sinks} { lappend leaves $net }
    return $leaves
}

foreach entry $macro_clocks {
    lassign $entry pin name
    lassign [$pin getAvgXY] found x y
    set best ""
    set distance inf
    foreach leaf [clock_leaves [$block findNet $name]] {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [$driver getAvgXY] found dx dy
            set span [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$span < $distance} {
                set distance $span
                set best $leaf
            }
        }
    }
    if {$best eq ""} { error "no leaf of $name for [[$pin getInst] getName]" }
    $pin connect $best
    puts [format "cts: %s/%s on %s, %.1f um from its driver" [[$pin getInst] getName] $macro_clock_pin \
        [$best getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# a level's own clock budget, applied to the built tree before its gated groups are balanced
if {[file exists flow/$design/clock_budget.tcl]} {
    source flow/$design/clock_budget.tcl
}

# gated groups
source flow/clock_balance.tcl

# port budgets now follow the tree
estimate_parasitics -placement
read_clocked_mode func
detailed_placement
estimate_parasitics -placement

# The tree builder gives every tree buffer the root buffer's size. A buffer whose net loads it beyond
# clock_buffer_load fF for each unit of drive takes the next size in cts_buffers.
set resized 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set index [lsearch -exact $cts_buffers $master]
    if {$index < 0 || $index == [llength $cts_buffers] - 1} continue
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} continue
    if {![regexp {Total capacitance: \S+-(\S+)} [capture report_net -corner ss [get_full_name $net]] -> load]} {
        error "cts: no load for [get_full_name $net]"
    }
    regexp {x(\d+)} $master -> drive
    if {$load > $clock_buffer_load * $drive} {
        replace_cell [get_full_name $cell] [lindex $cts_buffers [expr {$index + 1}]]
        incr resized
    }
}
puts "cts: $resized tree buffers upsized for their load"
estimate_parasitics -placement
report_stage 4_1_tree

# repair, around the balanced tree
protect_clock_network
free_scan_enable
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
hold_scan_enable
# Setup repair runs without clock reconvergence pessimism removal. Its path tags made each step about a
# hundred times slower on the slice's gated tree, and leaving it out only adds pessimism.
sta::set_crpr_enabled 0
repair_timing -setup -setup_margin $setup_margin
sta::set_crpr_enabled 1
free_scan_enable
repair_timing -hold -hold_margin $hold_margin
hold_scan_enable
release_clock_network
detailed_placement
optimize_mirroring
check_placement -verbose
write_stage 4_cts

estimate_parasitics -placement
report_stage 4_cts
