# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_low {TIELOx1_ASAP7_75t_R L}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set port_buffer {BUFx2_ASAP7_75t_R A Y}

# the kit ships two SIMPLE views at FF; the other groups' dates pick the set the platform uses
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set corner_names {ss SS tt TT ff FF}

proc cell_lef {flavor} {
    return $::platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

proc kit_libs {corner flavors} {
    set files {}
    foreach flavor $flavors {
        dict for {group date} $::lib_dates {
            set name asap7sc7p5t_${group}_${flavor}VT_[dict get $::corner_names $corner]_nldm_$date.lib
            set found [glob -nocomplain $::lib_dir/$name $::lib_dir/$name.gz]
            if {[llength $found] != 1} {
                error "no single Liberty file for $name in $::lib_dir"
            }
            lappend files [lindex $found 0]
        }
    }
    return $files
}

proc macro_files {kind} {
    set files {}
    foreach master $::macro_masters {
        lappend files [expr {$kind eq "lef" ? "$::platform_dir/lef/$master.lef" : "$::lib_dir/$master.lib"}]
    }
    return $files
}

# hardened partitions, read as the abstracts in their own build folders
set partitions {}

proc partition_files {kind {corner ss}} {
    set files {}
    foreach master $::partitions {
        set view [file dirname $::env(BUILD_DIR)]/$master/abstract/$master
        lappend files [expr {$kind eq "lef" ? "$view.lef" : "${view}_$corner.lib"}]
    }
    return $files
}

# cell list and the flow's own avoid list
# DFFHQx4 and the negative-edge and asynchronous flops have no scan twin in the kit
set avoid_cells {DFFHQx4_* DFFLQ* DFFASRHQN* SDFL*}
# synthesis infers neither scan flops nor clock gates
set synth_avoid_cells {SDF* ICG*}

proc banned_cells {} {
    set path $::env(CELLLIST_DIR)/banned.txt
    set handle [open $path]
    set cells {}
    foreach line [split [read $handle] "\n"] {
        if {$line ne ""} { lappend cells [lindex [split $line "\t"] 0] }
    }
    close $handle
    if {![llength $cells]} { error "empty cell list $path" }
    return $cells
}

# synthesis
set synth_flavors {R L}
set synth_corner ss
set abc_load_ff 3.898

# floorplan checks
# a fence may hold cells up to the specification's starting utilization for top logic
set max_fence_utilization 0.58

# placement and repair
set place_flavors {R L SL}
set signal_layers M2-M6
set clock_layers M4-M6
set tap_distance 25
set scan_chains 4
# Repair aims below the kit's slew and capacitance limits and splits nets above the fanout limit. A BUFx10
# driving about 50 loads passed repair at placement and reached 330.9 ps at SS against 320 once routed.
set repair_slew_margin 20
set repair_cap_margin 20
set place_slew_margin $repair_slew_margin
set max_fanout 24
# buffer of a top port wired to a partition pin, and its distance in front of that pin in um
set partition_port_buffer BUFx4_ASAP7_75t_L
set partition_port_offset 1.0

# clock tree
# The platform's clock wire estimate is 51 ohm/um, against 19 on M5 where the tree runs.
set clock_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L}
set cts_options {}
# A BUFx4 leaf buffer with 21.6 fF of routed load gave its registers 62.7 ps of clock slew at TT against the
# limit of 60 (top-final-q), so a tree buffer carries at most 3 fF for each unit of drive.
set clock_buffer_load 3.0
set macro_clock_pin clk
set setup_margin 0
# hold margin in ps over the SDC's uncertainty, for the few ps that flat timing at the top loses
set hold_margin 15
# early groups of registers get a buffer ahead of their clock gate, aimed at the median group
set clock_balance_target median
set clock_balance_tolerance 12
set clock_balance_passes 8
set clock_balance_taps 0

# routing
# Crowded M2 and M3 tracks near the pins left 5,247 end-of-line violations on M2 in the slice's first
# routing pass, so global route keeps more of them free.
set routing_adjustments {M2 0.5 M3 0.35 M4-M6 0.2}
# detailed routing starts only from a global route within this setup miss, in ps
set grt_setup_allowance 20

# final views
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set extraction_rules $platform_dir/rcx_patterns.rules
