# scan shift clock
create_clock -name clk -period 10000 [get_ports clk]

# shift mode
# scan_en is held high, so the clock gates are open
set_case_analysis 1 [get_ports scan_en]

# ports
# The data inputs have the least hold margin, so the worst hold paths end at the gated flops.
set_input_delay -clock clk -max 3000 [get_ports {enable d[*]}]
set_input_delay -clock clk -min 100 [get_ports enable]
set_input_delay -clock clk -min 30 [get_ports {d[*]}]
set_output_delay -clock clk -max 3000 [get_ports {q[*]}]
set_output_delay -clock clk -min 0 [get_ports {q[*]}]
