create_clock -name clk -period 1176 [get_ports clk]
set_max_transition -clock_path 320 [all_clocks]
