# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# scan_en is held low, so every scan flop takes its D input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# Loads are the longest top wire on each output group of the routed top (SPEF at SS), plus the pins it
# drives. The control outputs run to the merge and steering logic in the spine.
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

# reset from the last stage of the reset pipeline beside the slice
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# issue from the steering register beside the slice
set_input_delay {*}$outside -max 250 [get_ports {issue_valid issue_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {issue_valid issue_data[*]}]
set_output_delay {*}$outside -max 300 [get_ports {issue_credit issue_drop}]
set_output_delay {*}$outside -min 0 [get_ports {issue_credit issue_drop}]

# done events from the steering registers beside the slice
set_input_delay {*}$outside -max 250 [get_ports {done0_valid done0_data[*] done1_valid done1_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {done0_valid done0_data[*] done1_valid done1_data[*]}]
set_output_delay {*}$outside -max 300 [get_ports {done_drop[*]}]
set_output_delay {*}$outside -min 0 [get_ports {done_drop[*]}]

# completion and notice grants from the merge registers
set_input_delay {*}$outside -max 250 [get_ports {cmpl_grant notice_grant}]
set_input_delay {*}$outside -min 0 [get_ports {cmpl_grant notice_grant}]

# Valid and more pass the round-robin grant logic of the merge before its register. The top's side of that
# path took 597.6 ps and 32.3 ps of setup from the pin of u_slice_4 on the top's tree of top-cts-h.
set_output_delay {*}$outside -max 650 [get_ports {cmpl_valid cmpl_more notice_valid notice_more}]
set_output_delay {*}$outside -min 0 [get_ports {cmpl_valid cmpl_more notice_valid notice_more}]

# record and notice words cross up to four select stages of the spine before the east port register
set_output_delay {*}$outside -max 800 [get_ports {cmpl_data[*] notice_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cmpl_data[*] notice_data[*]}]

# busy enables the slice's root clock gate, whose clock pin leads the slice's registers by the gate and
# the slice's own tree
set_output_delay {*}$outside -max 500 [get_ports busy]
set_output_delay {*}$outside -min 0 [get_ports busy]

# scan ports, idle in this mode
set_input_delay {*}$outside -max 250 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
