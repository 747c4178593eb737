source flow/settings.tcl
source flow/$::env(DESIGN)/settings.tcl
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

proc read_physical {} {
    read_lef $::tech_lef
    foreach flavor $::place_flavors { read_lef [cell_lef $flavor] }
    foreach lef [macro_files lef] { read_lef $lef }
    foreach lef [partition_files lef] { read_lef $lef }
}

# the kit's Liberty comes first, so that commands and reports are in ps and fF
proc read_libraries {} {
    source $::platform_dir/liberty_suppressions.tcl
    # the kit's FF and SS views of a few SIMPLE cells differ in their timing groups
    suppress_message STA 1111
    define_corners ss ff
    foreach corner {ss ff} {
        foreach lib [kit_libs $corner $::place_flavors] { read_liberty -corner $corner $lib }
        foreach lib [macro_files lib] { read_liberty -corner $corner $lib }
        foreach lib [partition_files lib $corner] { read_liberty -corner $corner $lib }
    }
}

proc avoid_cells {} {
    set_dont_use [concat [banned_cells] $::avoid_cells]
}

proc set_parasitics {} {
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc open_stage {odb} {
    read_libraries
    read_db $odb
    avoid_cells
}

# a constraint that matches nothing stops the flow
proc read_mode {mode} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $::env(SDC_[string toupper $mode])} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} { error $message }
    set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].* not found\.$} $log]
    if {[llength $unmatched]} { error "constraints of $mode match nothing: [join $unmatched {; }]" }

    # the flow's own fanout limit, below the kit's, for repair_design
    set_max_fanout $::max_fanout [current_design]
}

# so does an endpoint without a constraint
proc check_constrained {} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {[regexp -line {There are (\d+) unconstrained endpoints} $log -> count]} {
        error "$count unconstrained endpoints"
    }
}

proc write_stage {name} {
    write_db $::build/$name.odb
}
