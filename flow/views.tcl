source flow/openroad.tcl
set corner $::env(CORNER)
set out $::env(VIEWS_LEVEL_DIR)
file mkdir $out

# One corner a session: with several corners loaded, the fast view gets the slow clock-to-output.
source $platform_dir/liberty_suppressions.tcl
foreach lib [kit_libs $corner $place_flavors] { read_liberty $lib }
foreach lib [macro_files lib] { read_liberty $lib }
foreach lib $::env(PARTITION_LIBS) { read_liberty $lib }
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set clock_tree_built 1

# model SDC, filtered as for the slice's abstract (flow/abstract.tcl)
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

# The kit has one set of extraction rules, so the TT session reads the SS file, whose RC is the same.
read_spef $::env(SOURCE_SPEF)
report_parasitic_annotation

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "views: timing model ${design}_$corner.lib from [file tail $::env(SOURCE_ODB)] and [file tail $::env(SOURCE_SPEF)]"
if {$corner ne "ss"} { exit }

write_abstract_lef -bloat_occupied_layers $out/$design.lef
puts "views: $design.lef from [file tail $::env(SOURCE_ODB)]"
