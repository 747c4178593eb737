# scan shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# shift mode
# scan_en is held high, so every scan flop takes its SI input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates, as in the functional mode
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# core ports and the core chains
set core_inputs [get_ports {issue_valid issue_data[*] done0_valid done0_data[*] done1_valid done1_data[*] cmpl_ready}]
set core_outputs [get_ports {issue_ready cmpl_valid cmpl_data[*] retire_valid retire_data[*]}]
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# register ring and the ring_clk chain
set ring_inputs [get_ports {ring_in_strobe ring_in_data[*] scan_in[34]}]
set ring_outputs [get_ports {ring_out_strobe ring_out_data[*] scan_out[34]}]
set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# resets
# rst_n and ring_rst_n are asynchronous at the pins, and each enters a two-flop synchronizer in both
# domains. Each port is timed in its own domain, the wire to every first stage keeps the functional
# bound of one core cycle, and hold is not checked because the synchronizer resolves an edge that comes
# at any time.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] \
    -to [get_pins {u_clock_ctrl.u_*_sync.stage1*/D}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [get_pins {u_clock_ctrl.u_*_sync.stage1*/D}]

# register access crossing, ring_clk to clk
# The request level enters the core side's synchronizer, and address, write flag and data are held by
# the four-phase handshake. The wires are those of the functional mode, so they keep its bounds, and
# hold is not checked across the asynchronous clocks.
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
