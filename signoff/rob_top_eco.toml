# release 1.1: the clear-on-read ECO on the released rob_top, with the same limits
include = ["signoff/rob_top.limits.toml", "signoff/rob_top_common.toml"]
design = "designs/rob_top_eco.json"
patience = 4

[vars]
build = "build"

# the patched RTL synthesized by the top's own script is the equivalence reference
[files]
synth = "$build/eco/1_synth.v"
odb = "$build/rob_top_eco/6_final.odb"
gds = "$build/rob_top_eco/6_final.gds"

[frozen]
start = "$build/rob_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO adds cells on free sites of the released top and moves, removes or resizes none"

[[goal]]
figure = "cells_removed"
max = 0
