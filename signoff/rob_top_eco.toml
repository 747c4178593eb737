# release 1.1: the clear-on-read ECO on the released rob_top, with the same limits
include = ["signoff/rob_top.limits.toml", "signoff/rob_top_common.toml"]
design = "designs/rob_top_eco.json"
patience = 4

# the build folder, and the released top that the ECO started from
[vars]
build = "build"
base = "build/rob_top"

# the patched RTL synthesized by the top's own script is the equivalence reference
[files]
synth = "$build/eco/1_synth.v"
odb = "$build/rob_top_eco/6_final.odb"
gds = "$build/rob_top_eco/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO adds cells on free sites of the released top and moves, removes or resizes none"

[[goal]]
figure = "cells_removed"
max = 0

# The plan adds 52 cells: for each counter two cells of read select, its inverse, the gate enable term,
# one cell before each of the 16 D inputs and an inverter for each sum bit (5 and 4), and three for ID.
[[goal]]
figure = "cells_added"
max = 52

# The plan touches 109 nets: the 52 new ones, the 35 old next-state and enable nets that now feed the new
# cells, and the 22 register outputs that the read select, sums and ID term load. The route lifts the
# spacing rule of the 88 clock nets that keep their wires and gives it back, and rewrites their wires.
[[goal]]
figure = "nets_rerouted"
max = 200
