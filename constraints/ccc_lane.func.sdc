# core clock
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memory views are typical only, so their cells take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# north edge, from the context cache through the north-band buffers
set north_in [get_ports -filter "direction == input" {spill_* fillreq_* fill_*}]
set north_out [get_ports -filter "direction == output" {spill_* fillreq_* fill_*}]
set_input_delay {*}$outside -max 340 $north_in
set_input_delay {*}$outside -min 0 $north_in
set_output_delay {*}$outside -max 340 $north_out
set_output_delay {*}$outside -min 0 $north_out

# memory channel to the top's port logic; inputs keep 50 ps more inside than
# outputs, for the hold buffers of their zero least delay
set memory_in [get_ports -filter "direction == input" mem_*]
set memory_out [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$outside -max 575 $memory_in
set_input_delay {*}$outside -min 0 $memory_in
set_output_delay {*}$outside -max 625 $memory_out
set_output_delay {*}$outside -min 0 $memory_out

# allocator channel
set allocator_in [get_ports -filter "direction == input" alc_*]
set allocator_out [get_ports -filter "direction == output" alc_*]
set_input_delay {*}$outside -max 575 $allocator_in
set_input_delay {*}$outside -min 0 $allocator_in
set_output_delay {*}$outside -max 625 $allocator_out
set_output_delay {*}$outside -min 0 $allocator_out

# configuration bus, control and reset
set control_in [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* drain lane_id* rst_n}]
set control_out [get_ports {cfg_rvalid cfg_rdata* cfg_busy idle}]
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
