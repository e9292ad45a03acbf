# shift clock; scan_mode bypasses the divider, so every register shifts on clk
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# lite_clk_out forwards the register clock, which scan_mode makes clk itself,
# so it is a clock in this mode too and carries no output delay
create_generated_clock -name lite_clk_out -source [get_ports clk] -divide_by 1 [get_ports lite_clk_out]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_en stays free, so that functional paths are held to hold on the bypassed clock too
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {m0_* m1_*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every other port at 1 ns of the shift period
set inputs [all_inputs -no_clocks]
set outputs {}
foreach port [all_outputs] {
  if {[get_name $port] ne "lite_clk_out"} {
    lappend outputs $port
  }
}
set_input_delay {*}$outside -max 1000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1000 $outputs
set_output_delay {*}$outside -min 0 $outputs
