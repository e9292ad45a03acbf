# core clock
create_clock -name clk -period 833.3 [get_ports clk]

# register clock, clk divided by two
# The divider's clock gate passes every other pulse of clk, so lite_clk is high
# for half a clk period in every two: its edges are the 1st, 2nd and 5th of clk.
create_generated_clock -name lite_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clk_div.u_gate/GCLK]

# the register clock forwarded on its port, against which the AXI4-Lite ports are timed
create_generated_clock -name lite_clk_out -source [get_pins u_clk_div.u_gate/GCLK] -divide_by 1 [get_ports lite_clk_out]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode: the divider runs and the scan enable is low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {m0_* m1_*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# north edge, context cache
set north_in [get_ports -filter "direction == input" cc*]
set north_out [get_ports -filter "direction == output" cc*]
set_input_delay {*}$outside -max 290 $north_in
set_input_delay {*}$outside -min 0 $north_in
set_output_delay {*}$outside -max 290 $north_out
set_output_delay {*}$outside -min 0 $north_out

# south edge, memory ports
set memory_in [get_ports -filter "direction == input" {m0_* m1_*}]
set memory_out [get_ports -filter "direction == output" {m0_* m1_*}]
set_input_delay {*}$outside -max 375 $memory_in
set_input_delay {*}$outside -min 0 $memory_in
set_output_delay {*}$outside -max 375 $memory_out
set_output_delay {*}$outside -min 0 $memory_out

# west edge, AXI4-Lite against the forwarded clock at its pin
set lite_in [get_ports {lite_rst_n lite_awvalid lite_awaddr* lite_wvalid lite_wdata* lite_wstrb* lite_bready lite_arvalid lite_araddr* lite_rready}]
set lite_out [get_ports {lite_awready lite_wready lite_bvalid lite_bresp* lite_arready lite_rvalid lite_rdata* lite_rresp* lite_irq}]
set_input_delay -clock lite_clk_out -max 830 $lite_in
set_input_delay -clock lite_clk_out -min 0 $lite_in
set_output_delay -clock lite_clk_out -max 830 $lite_out
set_output_delay -clock lite_clk_out -min 0 $lite_out

# core reset and scan ports
set other_in [get_ports {rst_n scan_en scan_mode scan_in*}]
set other_out [get_ports scan_out*]
set_input_delay {*}$outside -max 290 $other_in
set_input_delay {*}$outside -min 0 $other_in
set_output_delay {*}$outside -max 290 $other_out
set_output_delay {*}$outside -min 0 $other_out

# The chains cross the die from the east edge to every partition and shift at
# 5 ns. With scan_en low their inputs load no register and their outputs carry
# nothing, so setup is timed in shift alone; hold stays.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
