# Crossbar scheduler constraints, scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock at the shift rate, asynchronous to the core clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold the chains in shift
set_case_analysis 1 [get_ports scan_en]
# Take the resets from their ports, as the tester drives them
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Counter macros have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Ports, a fifth of the shift period outside
set ring_inputs [get_ports {ring_in_* scan_in[0]}]
set ring_outputs [get_ports {ring_out_* scan_out[0]}]
set core_inputs [get_ports {req_* slot_start scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_outputs [get_ports {gnt_* xbar_* scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Asynchronous resets
# In shift the reset ports reach every register past the reset_sync bypass. They get a bound of
# a fifth of the shift period instead of a clocked budget, and no removal check.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
# The assertion also reaches the synchronous reset logic through the reset_sync flops' clear to
# output arc. It is held for many cycles and only the release, from the clock, is timed, so that
# arc is cut.
set_disable_timing -from RESETN -to QN [get_cells -filter "ref_name =~ DFFASRHQN*" {*u_core_reset.* *u_ring_reset.*}]

# Ring to core crossings
# The request enters a two-flop synchronizer; the bound keeps its wire short so the second stage
# gets nearly a whole core cycle to settle, and hold does not apply to an asynchronous sample.
set_max_delay 851 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells *u_request_sync.first_stage*]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells *u_request_sync.first_stage*]
# Write, address and data are held by the ring node from the request to the acknowledge, so the
# core samples them two synchronized cycles after they settle; the bound stops them trailing that.
set_max_delay 851 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells {*.access_write* *.access_address* *.access_data*}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells {*.access_write* *.access_address* *.access_data*}]

# Core to ring crossings
# The acknowledge and the ready level enter two-flop synchronizers in the ring domain.
set_max_delay 851 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {*u_acknowledge_sync.first_stage* *u_core_ready_sync.first_stage*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {*u_acknowledge_sync.first_stage* *u_core_ready_sync.first_stage*}]
# Read data and status are held by the core from its acknowledge until its next answer, and a
# core reset leaves them, so the ring node takes them whole, and only after the synchronized
# acknowledge.
set_max_delay 851 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {*.held_data* *.held_status*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {*.held_data* *.held_status*}]
