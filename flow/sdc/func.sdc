# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Clock-path slew limit for the slow corner, derived in the layout notes (section Clock slew)
set_max_transition -clock_path 80 [all_clocks]

# PORT GROUPS
set host_inputs [get_ports -filter "direction == input" {h2d_* d2h_*}]
set host_outputs [get_ports -filter "direction == output" {h2d_* d2h_*}]
set device_inputs [get_ports -filter "direction == input" {st_* own_* l2_*}]
set device_outputs [get_ports -filter "direction == output" {st_* own_* l2_*}]
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs [get_ports [format {scan_in[%d]} $chain]]
  lappend core_scan_outputs [get_ports [format {scan_out[%d]} $chain]]
}
set apb_scan_input [get_ports {scan_in[16]}]
set apb_scan_output [get_ports {scan_out[16]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_clk]

# HOST CHANNELS
set_input_delay {*}$core_edge -max 470 $host_inputs
set_input_delay {*}$core_edge -min 0 $host_inputs
set_output_delay {*}$core_edge -max 470 $host_outputs
set_output_delay {*}$core_edge -min 0 $host_outputs

# L2 AND STORE PORTS
set_input_delay {*}$core_edge -max 590 $device_inputs
set_input_delay {*}$core_edge -min 0 $device_inputs
set_output_delay {*}$core_edge -max 590 $device_outputs
set_output_delay {*}$core_edge -min 0 $device_outputs

# APB
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# SCAN
# Scan ports are timed in this mode too, so that the layout buffers the enable and repairs hold on the shift paths.
set_input_delay {*}$core_edge -max 590 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 590 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max 5000 $apb_scan_input
set_input_delay {*}$apb_edge -min 0 $apb_scan_input
set_output_delay {*}$apb_edge -max 5000 $apb_scan_output
set_output_delay {*}$apb_edge -min 0 $apb_scan_output
# The scan enable is held low in functional operation (the equivalence proofs hold it at 0 and every bench run keeps it
# there) and changes only while the test controller has the clocks at the shift rate. Its tree to the scan enables of
# both domains is bounded to half a shift period instead of a core cycle, because the APB domain's scan enables would
# otherwise be timed as a crossing of one core period.
set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_en]

# RESETS
# Each reset also gets an input delay at the edge of its own domain, because the timer counts a synchronizer stage that
# only a bound reaches as an unconstrained endpoint.
set_input_delay {*}$core_edge -max 0 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$apb_edge -max 0 [get_ports apb_rst_n]
set_input_delay {*}$apb_edge -min 0 [get_ports apb_rst_n]
# The core reset may assert at any time and reaches only the first stage of its synchronizer in the core domain. Its
# path is bounded to one core period from the mean clock arrival, the same edge as its input delay. Ignoring the clock
# latency here would charge the tree's insertion delay to the reset's wire.
set_max_delay 1176 -from [get_ports rst_n]
# The APB reset may assert at any time and reaches only the first stages of its synchronizers, one in each domain.
# Bound its path to one APB period.
set_max_delay 10000 -from [get_ports apb_rst_n]
# Its path into the core's synchronizer has no hold relation to clk. The hold exception of the clock crossings below
# covers it in the block, but the timing model keeps the port's hold check against clk unless the port is named.
set_false_path -hold -from [get_ports apb_rst_n] -to [get_clocks clk]

# CLOCK CROSSINGS
# The clocks are asynchronous and every crossing ends on a synchronizer or on data that a synchronized handshake holds
# still. Bound each crossing to one core period instead of timing it against either edge.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks apb_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# The same bound in the other direction, for the same reason.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks apb_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
