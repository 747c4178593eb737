# scan shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode
# scan_en is held high, so every scan flop takes its SI input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# the loads of the functional mode, from the routed top
set_load 4 [all_outputs]
set_load 25 [get_ports {cmpl_valid cmpl_more notice_valid notice_more}]
set_load 20 [get_ports {issue_credit issue_drop done_drop[*] busy}]
set_load 12 [get_ports {scan_out[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the ring macro has a typical view only, so it carries twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {rst_n issue_valid issue_data[*] done0_valid done0_data[*] done1_valid done1_data[*]
    cmpl_grant notice_grant scan_in[*]}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {issue_credit issue_drop done_drop[*] cmpl_valid cmpl_more cmpl_data[*]
    notice_valid notice_more notice_data[*] busy scan_out[*]}]
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
