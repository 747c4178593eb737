source flow/openroad.tcl
source flow/scan.tcl

read_physical
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design
avoid_cells

# synthesis buffers go, repair_design rebuffers after placement
remove_buffers

swap_scan_flops

# the core fills the die
initialize_floorplan -die_area $die_area -core_area $die_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# The rail on the south edge straddles the die boundary, so pdngen drops its vias and the cells of the
# bottom row would have no ground. That row is left empty.
foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == 0} { odb::dbRow_destroy $row }
}

source flow/$design/macros.tcl

# rows under the macros go with the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/$design/pins.tcl

report_design_area
write_stage 2_1_floorplan
