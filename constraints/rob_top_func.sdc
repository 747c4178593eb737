# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# functional mode
# scan_en is held low, so every scan flop takes its D input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
# The ring macros sit inside the slices, and the slice's view exists at every corner, so no instance at
# this level carries the doubled derate of a typical-only view.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# issue port
set_input_delay {*}$outside -max 500 [get_ports {issue_valid issue_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {issue_valid issue_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports issue_ready]
set_output_delay {*}$outside -min 0 [get_ports issue_ready]

# done ports
set_input_delay {*}$outside -max 560 [get_ports {done0_valid done0_data[*] done1_valid done1_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {done0_valid done0_data[*] done1_valid done1_data[*]}]

# completion port
# cmpl_ready is the one input that does not go straight to a register. It drives the clock gate enables
# of the completion port register and its two skid entries in the same cycle, because a registered ready
# would lose or repeat a record at every fall of cmpl_ready.
set_input_delay {*}$outside -max 450 [get_ports cmpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cmpl_ready]
set_output_delay {*}$outside -max 450 [get_ports {cmpl_valid cmpl_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cmpl_valid cmpl_data[*]}]

# retire port
set_output_delay {*}$outside -max 500 [get_ports {retire_valid retire_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {retire_valid retire_data[*]}]

# register ring
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_strobe ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_strobe ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_strobe ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_strobe ring_out_data[*]}]

# scan ports
# They are idle in this mode but still reach the flops' scan inputs. Chain 34 runs on ring_clk and
# takes the ring ports' budget, the other chains run on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 500 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 500 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[34]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[34]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[34]}]

# resets
# rst_n and ring_rst_n are asynchronous at the pins, and each enters a two-flop synchronizer in both
# domains. Each port is timed in its own domain, the wire to every first stage is bounded to one core
# cycle, and hold is not checked because the synchronizer resolves an edge that comes at any time.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] \
    -to [get_pins {u_clock_ctrl.u_*_sync.stage1*/D}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [get_pins {u_clock_ctrl.u_*_sync.stage1*/D}]

# register access crossing, ring_clk to clk
# The request level enters the core side's synchronizer. Address, write flag and data are held by the
# four-phase handshake from before the request rises until the acknowledge is seen. Each path is
# bounded to one core cycle, less than the two synchronizer stages that qualify the data, and hold is
# not checked across the asynchronous clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_regs.u_ring_node.request*] \
    -to [get_pins u_regs.u_request_sync.stage1*/D]
set_false_path -hold -from [get_cells u_regs.u_ring_node.request*] -to [get_pins u_regs.u_request_sync.stage1*/D]
set_max_delay 1111 -ignore_clock_latency \
    -from [get_cells {u_regs.u_ring_node.header_address* u_regs.u_ring_node.header_write* u_regs.u_ring_node.payload*}] \
    -to [get_clocks clk]
set_false_path -hold \
    -from [get_cells {u_regs.u_ring_node.header_address* u_regs.u_ring_node.header_write* u_regs.u_ring_node.payload*}] \
    -to [get_clocks clk]

# register access crossing, clk to ring_clk
# The acknowledge level enters the ring side's synchronizer, and the read data is held until the request
# falls. The bounds and the missing hold check have the reasons given above.
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_regs.u_core_regs.acknowledge*] \
    -to [get_pins u_regs.u_acknowledge_sync.stage1*/D]
set_false_path -hold -from [get_cells u_regs.u_core_regs.acknowledge*] -to [get_pins u_regs.u_acknowledge_sync.stage1*/D]
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_regs.u_core_regs.read_data*] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells u_regs.u_core_regs.read_data*] -to [get_clocks ring_clk]
