# core clock
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memory views are typical only, so their cells take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# lane channels, west for lanes 0 and 1, east for lanes 2 and 3; inputs keep
# 50 ps more inside than outputs, for the hold buffers of their zero least delay
set lane_in [get_ports -filter "direction == input" lane*]
set lane_out [get_ports -filter "direction == output" lane*]
set_input_delay {*}$outside -max 575 $lane_in
set_input_delay {*}$outside -min 0 $lane_in
set_output_delay {*}$outside -max 625 $lane_out
set_output_delay {*}$outside -min 0 $lane_out

# memory ports to the top's port logic
set memory_in [get_ports -filter "direction == input" mem*]
set memory_out [get_ports -filter "direction == output" mem*]
set_input_delay {*}$outside -max 575 $memory_in
set_input_delay {*}$outside -min 0 $memory_in
set_output_delay {*}$outside -max 625 $memory_out
set_output_delay {*}$outside -min 0 $memory_out

# configuration bus, control, error events and reset
set control_in [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* drain rst_n}]
set control_out [get_ports {cfg_rvalid cfg_rdata* cfg_busy idle drained err_*}]
set_input_delay {*}$outside -max 575 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 625 $control_out
set_output_delay {*}$outside -min 0 $control_out

# scan ports, idle in this mode
set scan_ports_in [get_ports {scan_en scan_in*}]
set scan_ports_out [get_ports scan_out*]
set_input_delay {*}$outside -max 575 $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set_output_delay {*}$outside -max 625 $scan_ports_out
set_output_delay {*}$outside -min 0 $scan_ports_out

# The chains shift at 5 ns. With scan_en low the scan inputs load no register,
# which the floorplan check proves on the placed design, so setup is timed
# from them in shift alone; hold stays.
set_false_path -setup -from [get_ports scan_in*]
