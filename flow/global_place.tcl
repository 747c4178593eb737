source flow/openroad.tcl
open_stage $::env(PDN_ODB)
read_mode func
set_parasitics

global_placement -timing_driven -routability_driven -density $place_density
write_stage 3_1_global
