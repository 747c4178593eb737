include = "signoff/rob_top.limits.toml"
design = "designs/rob_top.json"
patience = 4

# the build folder, for a run on another one: signoff run ... -D build=build/NAME
[vars]
build = "build"

[files]
synth = "$build/rob_top/1_synth.v"
odb = "$build/rob_top/3_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/rob_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

# the slice as the top sees it, from make abstract-rob_slice
[[macro]]
name = "rob_slice"
lef = "$build/rob_slice/abstract/rob_slice.lef"
lib = { slow = "$build/rob_slice/abstract/rob_slice_ss.lib", typical = "$build/rob_slice/abstract/rob_slice_tt.lib", fast = "$build/rob_slice/abstract/rob_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in before placement and chains 32 to 34 are stitched by location after it"

# Scan ports are idle in the functional mode but still reach the scan inputs of the flops, so they keep
# a budget there. The ring_clk chain's ports take the ring ports' 2 ns, which this bound admits.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
