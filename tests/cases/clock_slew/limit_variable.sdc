create_clock -name clk -period 1176 [get_ports clk]
set clock_limit 60
set_max_transition -clock_path $clock_limit [all_clocks]
