source flow/openroad.tcl
source flow/backend.tcl
source flow/eco_common.tcl
open_stage $::env(BASE_ODB)
set_parasitics
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# The base must be the released top. Its database bytes differ from one machine to another, so it is
# identified by the DEF written from it, which holds the netlist, placement, pins and wires.
write_def $build/7_0_base.def
set digest [lindex [exec sha256sum $build/7_0_base.def] 0]
if {$digest ne $::env(BASE_DIGEST)} {
    error "eco: $::env(BASE_ODB) is not the release base: layout digest $digest, expected $::env(BASE_DIGEST)"
}
puts "eco: base $::env(BASE_ODB) has the release's layout digest $digest"

# timing of the base, from its own parasitics
foreach corner {ss ff} {
    read_spef -corner $corner [file rootname $::env(BASE_ODB)]_$corner.spef
}
read_clocked_mode func

proc summarize {label} {
    free_scan_enable
    set hold_ss [worst_slack ss min]
    set hold_ff [worst_slack ff min]
    hold_scan_enable
    puts [format "eco: %s setup %.1f ps, hold %.1f ps at ss and %.1f ps at ff" $label [worst_slack ss max] \
        $hold_ss $hold_ff]
}
summarize base

# registers by their RTL names, which synthesis keeps ahead of a $_ suffix, with the database's escapes
# taken out of bit indices
proc rtl_name {inst} {
    return [string map {\\ {}} [regsub {\$_.*$} [$inst getName] {}]]
}

set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    dict lappend registers [rtl_name $inst] $inst
}

proc register {name} {
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "eco: no single register $name"
    }
    return [lindex [dict get $::registers $name] 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

# Every scan flop of the kit has QN alone, so each source below is the inverted register output.
proc inverted {name} {
    return [pin_net [register $name] QN]
}

# New cells stand where their first load or source is, until legalized. A cell takes the name of its
# output net with a u_ prefix, since Verilog keeps nets and instances in one name space.
set added {}
proc add_cell {master inputs output location} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] u_[$output getName]]
    foreach {pin net} $inputs {
        [$cell findITerm $pin] connect $net
    }
    [$cell findITerm Y] connect $output
    lassign $location x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend ::added $cell
    return $cell
}

proc new_net {name} {
    return [odb::dbNet_create $::block $name]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin]]
}

# fillers return in the final stage
remove_fillers

set cells_before [placed_cells]
set pins_before [net_pins]
set wires_before [net_wires]
set status_before {}
foreach inst [$block getInsts] { dict set status_before [$inst getName] [$inst getPlacementStatus] }

# Every placed cell of the base is locked until the new cells are legal, and placed again after; the slices
# and taps keep the status they came with.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# read selects
# A read clears only while the core is out of reset, so the reset keeps its priority on the D inputs.
set request_n [inverted u_regs.u_request_sync.stage2]
set acknowledge_n [inverted u_regs.u_core_regs.acknowledge]
set read [inverted u_regs.u_ring_node.header_write]
set address0_n [inverted {u_regs.u_ring_node.header_address[0]}]
set address1_n [inverted {u_regs.u_ring_node.header_address[1]}]
set in_reset [inverted u_clock_ctrl.top_reset_n]
set near [location [register u_regs.u_core_regs.acknowledge]]

dict set counters done {select address0_n other address1_n width 5}
dict set counters issue {select address1_n other address0_n width 4}
dict for {counter setting} $counters {
    set request [new_net eco_${counter}_read_request]
    add_cell NOR3x1_ASAP7_75t_R [list A $request_n B [set [dict get $setting select]] C $in_reset] $request $near
    set select [new_net eco_${counter}_read]
    add_cell AND4x1_ASAP7_75t_R [list A $request B $acknowledge_n C $read D [set [dict get $setting other]]] \
        $select $near
    set select_n [new_net eco_${counter}_read_n]
    add_cell INVx1_ASAP7_75t_R [list A $select] $select_n $near

    # the read term joins the counter's clock-gate enable
    set gate [$block findInst u_regs.u_core_regs.u_${counter}_gate.u_icg]
    if {$gate eq "NULL"} { error "eco: no clock gate of $counter" }
    set enable [pin_net $gate ENA]
    [$gate findITerm ENA] disconnect
    set gate_enable [new_net eco_${counter}_gate_enable]
    add_cell OR2x2_ASAP7_75t_R [list A $enable B $select] $gate_enable [location $gate]
    [$gate findITerm ENA] connect $gate_enable

    # A read loads the low bits with the edge's increment and clears the rest. One cell stands in front
    # of each D input, and the cone that fed it stays as it was.
    for {set bit 0} {$bit < 16} {incr bit} {
        set flop [register "u_regs.u_core_regs.${counter}_drops\[$bit\]"]
        set next [pin_net $flop D]
        [$flop findITerm D] disconnect
        set cleared [new_net eco_${counter}_drops_next_$bit]
        if {$bit < [dict get $setting width]} {
            set sum [new_net eco_${counter}_drop_sum_$bit]
            set sum_n [inverted "u_regs.u_core_regs.${counter}_drop_sum\[$bit\]"]
            add_cell INVx1_ASAP7_75t_R [list A $sum_n] $sum [location $flop]
            add_cell AO22x1_ASAP7_75t_R [list A1 $select A2 $sum B1 $select_n B2 $next] $cleared [location $flop]
        } else {
            add_cell AND2x2_ASAP7_75t_R [list A $next B $select_n] $cleared [location $flop]
        }
        [$flop findITerm D] connect $cleared
    }
}

# ID 0x0B51
# Synthesis encodes the ring node's states one-hot. The state bit of STATE_CORE is the one that enables
# read_data into bit 0 of the response, and the new term is blocked in that state as the RTL's is.
set response [register {u_regs.u_ring_node.response_value[0]}]
set cone {}
set nets [list [pin_net $response D]]
for {set level 0} {$level < 3} {incr level} {
    set next_nets {}
    foreach net $nets {
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend cone [rtl_name $inst]
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next_nets [$input getNet] }
            }
        }
    }
    set nets $next_nets
}
set core_states [lsearch -all -inline -glob $cone {u_regs.u_ring_node.state\[*\]}]
if {[llength $core_states] != 1 || {u_regs.u_core_regs.read_data[0]} ni $cone} {
    error "eco: the read-data term of response_value\[0\] holds states {$core_states}, registers {$cone}"
}
puts "eco: STATE_CORE is [lindex $core_states 0]"
set not_core [inverted [lindex $core_states 0]]

set address_n {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address_n [inverted "u_regs.u_ring_node.header_address\[$bit\]"]
}
set next [pin_net $response D]
[$response findITerm D] disconnect
set near [location $response]
set low [new_net eco_id_address_low]
add_cell AND5x1_ASAP7_75t_R \
    [list A [lindex $address_n 0] B [lindex $address_n 1] C [lindex $address_n 2] D [lindex $address_n 3] \
        E [lindex $address_n 4]] $low $near
set high [new_net eco_id_address_high]
add_cell AND5x1_ASAP7_75t_R \
    [list A [lindex $address_n 5] B [lindex $address_n 6] C [lindex $address_n 7] D $read E $not_core] $high $near
set value [new_net eco_response_value_next_0]
add_cell AO21x1_ASAP7_75t_R [list A1 $low A2 $high B $next] $value $near
[$response findITerm D] connect $value
puts "eco: [llength $added] cells added"

# legalize the new cells only, on free sites beside their loads
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
dict for {name status} $status_before {
    if {[[$block findInst $name] getPlacementStatus] ne $status} { error "eco: $name left $status" }
}
check_placement -verbose
set moved 0
dict for {name placed} [placed_cells] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne $placed} { incr moved }
}
if {$moved} { error "eco: $moved cells of the base moved" }
write_stage 7_1_edit

# route the touched nets
set rerouted [route_edits $cells_before $pins_before $wires_before 7_2_route eco]

# database before extraction, which drops the router's patches
write_stage 7_2_route
set handle [open $build/7_2_route_nets.txt w]
puts $handle [join [lsort $rerouted] \n]
close $handle

# timing of the touched paths
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
foreach corner {ss ff} {
    write_spef $build/7_2_route_$corner.spef
    read_spef -corner $corner $build/7_2_route_$corner.spef
}
report_stage 7_2_route
summarize routed
free_scan_enable
set misses 0
foreach cell $added {
    foreach corner {ss ff} {
        foreach {side label} {max setup min hold} {
            set path [lindex [find_timing_paths -through [get_cells [$cell getName]] -path_delay $side \
                -scenes $corner] 0]
            if {$path eq ""} continue
            set slack [expr {[$path slack] * 1e12}]
            if {$slack < 0} {
                puts [format "eco: %s misses %s at %s by %.1f ps" [$cell getName] $label $corner [expr {-$slack}]]
                incr misses
            }
        }
    }
}
hold_scan_enable
if {$misses} { error "eco: $misses misses on paths through the new cells" }
puts "eco: every path through the new cells meets setup and hold at ss and ff"
