source flow/openroad.tcl
set corner $::env(CORNER)
set out $::env(ABSTRACT_DIR)
file mkdir $out

# One corner a session: with several corners loaded, the fast view gets the slow clock-to-output.
source $platform_dir/liberty_suppressions.tcl
foreach lib [kit_libs $corner $place_flavors] { read_liberty $lib }
foreach lib [macro_files lib] { read_liberty $lib }
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# Only a database with a clock tree has clock latencies worth keeping in the model.
if {[regexp {^[4-6]_} [file tail $::env(SOURCE_ODB)]]} {
    set clock_tree_built 1
}

# write_timing_model counts the driving cell of the clock port into every arc, so the model's SDC has none.
# The top times both modes on one view a corner, so scan_en is left free and the view keeps the chains.
set model_sdc $out/model_func.sdc
set source [open $::env(SDC_FUNC)]
set text [read $source]
close $source
set handle [open $model_sdc w]
set command ""
foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    if {![regexp {^\s*(set_driving_cell\M|set_case_analysis\M.*\mscan_en\M)} $command]} {
        puts -nonewline $handle $command
    }
    set command ""
}
close $handle
read_sdc $model_sdc

# Data inputs are timed with the slowest edge that the top may give them, which the view then sets as their
# limit. With ideal edges the view passed a grant that an INVx1 of the top gave 153 ps of slew, and the flat
# path lost 39 ps in the slice's first buffer. The fast view keeps ideal edges, since hold is worst with the
# sharpest one.
if {$corner ne "ff"} {
    set_input_transition $partition_input_slew [all_inputs -no_clocks]
}

# placed wires are estimated, routed ones extracted
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set_parasitics
# Extracted wires go through SPEF, as they do for signoff. Used straight from the extractor in this session,
# they left out the coupling capacitance, and the slice's clock tree read 27 ps faster than signoff reads it.
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/${design}_$corner.spef
    read_spef $out/${design}_$corner.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# the slew limit goes on every data input of the view
set handle [open $out/${design}_$corner.lib]
set text [read $handle]
close $handle
set clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_pins [get_property $source name] }
}
set limited 0
set lines {}
set pin ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*bus\(} $line]} { set pin "" }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    lappend lines $line
    if {[regexp {^\s*direction : input;} $line] && $pin ne "" && $pin ni $clock_pins} {
        lappend lines [format "      max_transition : %.1f;" $partition_input_slew]
        incr limited
        set pin ""
    }
}
set handle [open $out/${design}_$corner.lib w]
puts -nonewline $handle [join $lines "\n"]
close $handle
if {!$limited} { error "abstract: no input pin of ${design}_$corner.lib took a slew limit" }
puts "abstract: timing model ${design}_$corner.lib from [file tail $::env(SOURCE_ODB)]"

# The model keeps only the earliest and latest clock tree paths, which include the macros' early clock, so
# the registers' own arrivals behind the clock pin go beside it for the top's clock budget. They are taken
# with the edge that the top's driver gives the pin, not the model's ideal one.
set_input_transition $clock_pin_slew [get_ports clk]
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { lappend arrivals $arrival }
}
if {![llength $arrivals]} { error "abstract: no register clock arrivals" }
set arrivals [lsort -real $arrivals]
set handle [open $out/${design}_clock_$corner.txt w]
puts $handle [format "pin_slew_ps %.1f\nregisters %d\nmin_ps %.1f\nmean_ps %.1f\nmax_ps %.1f" $clock_pin_slew \
    [llength $arrivals] [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
close $handle
if {$corner ne "ss"} { exit }

# The slice routes up to the top of its signal layers and leaves the rest to the top. Until the database is
# routed those layers are only partly drawn, so they are blocked over the whole outline before the layers
# in use are covered.
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set top_index [string range [lindex [split $signal_layers -] end] 1 end]
set abstract_layers {}
for {set index 1} {$index <= $top_index} {incr index} { lappend abstract_layers M$index }
foreach name $abstract_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# outline, pin edge and layers of the written LEF
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}

set problems {}
set size {}
set pin ""
set supply 0
set in_obstruction 0
set pins 0
set supplies {}
set strapped {}
set blocked {}
set handle [open $out/$design.lef]
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
        PIN { set pin [lindex $words 1]; set supply 0; set layer "" }
        USE { set supply [expr {[lindex $words 1] in {POWER GROUND}}] }
        OBS { set in_obstruction 1 }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$in_obstruction} {
                if {$layer in $routing_layers} { dict set blocked $layer 1 }
            } elseif {$supply} {
                if {$layer ni $abstract_layers} { lappend problems "supply pin $pin on $layer" }
                if {$layer eq $supply_pin_layer} { dict set strapped $pin 1 }
            } else {
                if {$layer ni $abstract_layers} { lappend problems "pin $pin on $layer" }
                if {[lindex $words 2] > 1e-3} { lappend problems "pin $pin off the south edge at y [lindex $words 2]" }
            }
        }
        END {
            if {$pin ne "" && [lindex $words 1] eq $pin} {
                if {$supply} { lappend supplies $pin } else { incr pins }
                set pin ""
            }
            if {$in_obstruction && [llength $words] == 1} { set in_obstruction 0 }
        }
    }
}
close $handle

if {[llength $size] != 2 || abs([lindex $size 0] - $width) > 1e-3 || abs([lindex $size 1] - $height) > 1e-3} {
    lappend problems "outline $size is not $width by $height"
}
if {!$pins} { lappend problems "no signal pins" }
if {[lsort $supplies] ne {VDD VSS} || [lsort [dict keys $strapped]] ne {VDD VSS}} {
    lappend problems "supply pins on $supply_pin_layer are {[dict keys $strapped]}, not VDD and VSS"
}
set blocked [dict keys $blocked]
if {[lsort $blocked] ne [lsort $abstract_layers]} {
    lappend problems "routing layers blocked are $blocked, not $abstract_layers"
}
if {[llength $problems]} { error "abstract: [join [lrange $problems 0 19] {; }]" }
puts [format "abstract: %s.lef %.3f x %.3f, %d signal pins on the south edge, routing blocked on %s" \
    $design $width $height $pins [join $abstract_layers {, }]]
