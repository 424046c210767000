# Merge engine constraints without port drivers

# Core clock
create_clock -name clk -period 851 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan shift off in functional mode, as the top does
set_case_analysis 0 [get_ports scan_en]

# Loads of the top's wires and readers
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Inputs from top registers, 200 ps outside
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 200 $inputs
set_input_delay {*}$core -min 0 $inputs

# Outputs to top registers, 450 ps outside
set_output_delay {*}$core -max 450 [get_ports {perm_port* perm_input* dec_nonzero* scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {perm_port* perm_input* dec_nonzero* scan_out*}]

# Issue flags into the first fallback grant, 600 ps outside
set_output_delay {*}$core -max 600 [get_ports {perm_issued* perm_out_issued*}]
set_output_delay {*}$core -min 0 [get_ports {perm_issued* perm_out_issued*}]
