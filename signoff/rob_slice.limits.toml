# rob_slice: the partition, hardened once and placed eight times

kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# outline set at RTL freeze: 2,031 sites by 254 rows (109.674 x 68.58 um), 54% outside the macros
[[goal]]
figure = "die_area_um2"
max = 7521.5
