include = ["signoff/rob_top.limits.toml", "signoff/rob_top_common.toml"]
design = "designs/rob_top.json"
patience = 4

# the build folder, for a run on another one: signoff run ... -D build=build/NAME
[vars]
build = "build"

[files]
synth = "$build/rob_top/1_synth.v"
odb = "$build/rob_top/6_final.odb"
gds = "$build/rob_top/6_final.gds"
