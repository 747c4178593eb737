set macro_masters {fakeram7_256x32}

# floorplan
# 2,031 sites by 254 rows, set at RTL freeze for 54% outside the macros
set die_area {0 0 109.674 68.58}
set macro_pin_channel 5.0
set macro_halo 1.0
set pin_layer M5
set pin_pitch 0.48

# power grid
set supply_pin_layer M6

# placement
set place_density 0.66

# synthesis
set clock_period 1111

# floorplan checks
set max_placed_utilization 0.66
set macro_orientations {{gen_bank\\\[[01]\\\]} MY {gen_bank\\\[[23]\\\]} R0}
set macro_edges {MY north R0 north}
set pin_edges {{.*} south}

# abstract
# The top drives the clock pin from a BUFx16f beside it, so the register arrivals written beside the view
# are taken with that edge at the pin. On slice-final-f each 20 ps of slew there made them 6 ps later.
set clock_pin_slew 20
# The view's data inputs are timed with 80 ps of slew and hold the top to it. At SS the top's drivers gave
# 40 ps or less at 824 of the 896 slice pins in top-final-n; the rest were control nets of wide fanout.
set partition_input_slew 80
