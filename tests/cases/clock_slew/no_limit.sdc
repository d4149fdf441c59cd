create_clock -name clk -period 1176 [get_ports clk]
set_max_transition 320 [current_design]
