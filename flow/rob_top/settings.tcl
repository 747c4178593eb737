set macro_masters {}
set partitions {rob_slice}

# floorplan
# Slices step by 2,184 sites (a channel of 153 sites, 8.262 um), a multiple of 8 sites, so their M5 pins
# stay on the top's M5 tracks. 72 sites at each end give a die of 8,727 sites. From the south there are
# 254 rows for the south slices, 38 for the spine and 254 for the north slices.
# The spine's height is set by its buses. About 225 bits run along it on M4 and M6, which have 373
# tracks in 38 rows (10.26 um), so they take 60% of them. The top's own cells, about 650 um2 after
# synthesis, would need only 9 rows at 58% over the die's length.
set slice_columns 4
set end_sites 72
set channel_sites 153
set spine_rows 38
set die_area {0 0 471.258 147.42}
set macro_halo 0.54

# steering, reset and root gate cells of each slice in a fence in front of it
set fence_utilization 0.5
set fence_margin 1.0

# pins
set edge_pin_layers {M4 M6}
set edge_pin_length 0.24
set channel_pin_layer M5
set channel_pin_pitch 0.096
set scan_pin_layer M7

# power grid
set supply_pin_layer M9
set m7_strap {width 0.544 spacing 2.156 pitch 5.4 offset 1.35}
# M8 carries the slices' current across to the M9 straps, with both supplies within 3 um of each edge. At a
# pitch of 10.8 um the last VDD strap lay 9.6 um below the north edge, and the port cells there dropped
# 15.5 mV (2.22%) through the M7 straps and rails (top-final-n).
set m8_strap {width 1.6 spacing 1.1 pitch 5.4 offset 1.0}
set m9_strap {width 1.6 spacing 3.8 pitch 10.8 offset 2.0}

# placement and repair
# the top routes M1 to M7; its buses run on M4 and M6 along the spine
set place_density 0.6
set signal_layers M2-M7
set clock_layers M4-M7

# synthesis
# CONNS is a parameter of the slice alone, which is hardened on its own
set top_parameters {}
set chain_modules {rob_cmpl_merge rob_notice_merge}
set clock_period 1111

# floorplan checks
set max_placed_utilization 0.30
set macro_orientations {{u_slice_[0-3]$} R0 {u_slice_[4-7]$} MX}
set macro_edges {R0 north MX south}
set pin_edges {
    {^(issue_|done[01]_)} west
    {^(cmpl_|retire_)} east
    {^scan_(in|out)\[([0-9]|1[0-5]|3[2-4])\]$} north
    {^scan_(in|out)\[(1[6-9]|2[0-9]|3[01])\]$} south
    {.*} north
}
set scan_chain_numbers {32 33 34}
set sync_first_stage {_sync\.stage1}

# clock tree
# Every clk register of both levels aims at one arrival at SS (flow/rob_top/clock_budget.tcl). Each slice
# is delayed to it by a chain ahead of its root gate, and the top's early groups by the balancing step,
# whose first buffer is the small one so that each step adds about 20 ps.
set budget_percentile 0.9
set slice_delay_cell BUFx4_ASAP7_75t_L
set slice_delay_limit 12
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# The tree builder also takes the root buffer for the delay it puts ahead of the top's clock gates to reach
# the slices' insertion delay. Those buffers toggle in every cycle at idle, and as BUFx12 they drew about
# 0.7 mW of the top's 2.29 mW idle power (top-final-p), so the root buffer is the small one.
set cts_root_buffer BUFx4_ASAP7_75t_L
set clock_balance_passes 16
# The top's ungated registers (reset pipelines, root gate stages) lie beside every slice along the spine. In
# one cluster they hung on a 100 um wire with 116 ps of slew at SS, so clusters stay small and long wires
# get buffers.
set cts_options {-sink_clustering_max_diameter 25 -distance_between_buffers 50}
set slice_clock_pin clk
set tap_buffer BUFx4_ASAP7_75t_L
set tap_span 20.0
# The taps hang at different points of the trunk, 504 to 624 ps at SS in top-cts-m, so each is balanced on
# its own.
set clock_balance_taps 1
set slice_clock_driver BUFx16f_ASAP7_75t_L
set slice_driver_offset 1.0
# Repair aims 30 ps above zero. With the flow's margin of 0 the top came out of global routing 37 ps short,
# because the re-routed spine wires and hold repair take back what repair had won.
set setup_margin 30
# Hold buffers legalized in the crowded spine moved cells up to 36 um and took the top from -2.7 to
# -75.3 ps after its one repair round (5_1_grt), so repair runs again on the new routes.
set grt_repair_rounds 3
# With the slice's margins of 20% on slew and capacitance, repair_design on the global routes of the crowded
# spine had not finished its first pass over 9,486 nets after 44 minutes (top-grt-i), so the top repairs to
# the kit's limits.
set repair_slew_margin 0
set repair_cap_margin 0
# Placement repair aims well below the slew limit. The select chain's 118 um hops read 253 ps at placement
# and 386.5 ps after extraction (top-final-n), so a margin of 20% left them in place and 40% buffers them.
set place_slew_margin 40
# Hold at FF read +14.8 ps at global route (top-grt-f) and -5.6 ps on the extracted final (top-final-g), so
# repair aims 10 ps more than the flow's margin. The whole gap of 20.4 ps ran the crowded fences out of room
# for hold buffers in the tree stage.
set hold_margin 25

# flat repair
# Swaps on the routed top aim a little above zero on the flat paths, and none may take a path's hold at
# another corner or mode below the floor.
set flat_eco_setup_margin 5
set flat_eco_hold_floor 10

# routing
# The spine's horizontal tracks carry the buses (60% of M4 and M6) and every slice pin's escape, so the
# top derates them less than the slice does.
set routing_adjustments {M2-M7 0.15}
