source flow/openroad.tcl
source flow/backend.tcl
open_stage $::env(ROUTE_ODB)
set block [ord::get_db_block]

# Fill without decaps, which are placed after routing and can break spacing to the wires. A gap beside a
# cell takes a filler of the cell's own threshold-voltage implant, so each flavor's fillers are offered.
set fillers {}
foreach cell $fill_cells {
    foreach flavor {R L SL} { lappend fillers [regsub {_R$} $cell _$flavor] }
}
filler_placement [lsort -unique $fillers]
check_placement -verbose
global_connect

# database and DEF before extraction, which drops the router's patches
write_stage 6_final
write_def $build/6_final.def

# netlists: logic only, and every cell with its supply pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# The kit has one set of extraction rules, so both corners' files hold the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
foreach corner {ss ff} {
    write_spef $build/6_final_$corner.spef
    read_spef -corner $corner $build/6_final_$corner.spef
}

read_clocked_mode func
report_stage 6_final
