source flow/openroad.tcl
open_stage $::env(FLOORPLAN_ODB)

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# a level with a grid of its own defines it in flow/DESIGN/grid.tcl
if {[file exists flow/$design/grid.tcl]} {
    source flow/$design/grid.tcl
} else {
    # rails on M1 and M2, straps on M5 and M6; the M6 straps are the block's supply pins
    define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # the macros' M4 supply bars meet the M5 straps that cross them
    define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {1.0 1.0 1.0 1.0}
    add_pdn_connect -grid macros -layers {M4 M5}
}

pdngen

# Rails that end on the die edge also become pin shapes there. Only the straps on the supply pin
# layer are kept as pins, so that the abstract offers the grid that the level above joins.
foreach net {VDD VSS} {
    foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} { odb::dbBox_destroy $box }
        }
        if {![llength [$pin getBoxes]]} { odb::dbBPin_destroy $pin }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS
write_stage 2_2_pdn
