# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# chain ports
set_input_delay -clock clk -max 100 [get_ports scan_in]
set_input_delay -clock clk -min 50 [get_ports scan_in]
set_output_delay -clock clk -max 100 [get_ports scan_out]
set_output_delay -clock clk -min 0 [get_ports scan_out]
