include = "signoff/rob_top.limits.toml"
design = "designs/rob_top.json"
patience = 4

[files]
synth = "build/rob_top/1_synth.v"
odb = "build/rob_top/3_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/rob_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
