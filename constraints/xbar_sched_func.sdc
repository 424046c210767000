# Crossbar scheduler constraints, functional mode

# Core clock
create_clock -name clk -period 851 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock, asynchronous to the core clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold scan shift off; the chains are timed in shift mode
set_case_analysis 0 [get_ports scan_en]
# Hold the resets behind their synchronizers, as in normal operation
set_case_analysis 0 [get_ports test_mode]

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

# Requests
set_input_delay {*}$core -max 340 [get_ports req_*]
set_input_delay {*}$core -min 0 [get_ports req_*]

# Slot strobe
set_input_delay {*}$core -max 425 [get_ports slot_start]
set_input_delay {*}$core -min 0 [get_ports slot_start]

# Grants
set_output_delay {*}$core -max 340 [get_ports gnt_*]
set_output_delay {*}$core -min 0 [get_ports gnt_*]

# Crossbar configuration, to the far side of the die
set_output_delay {*}$core -max 470 [get_ports xbar_*]
set_output_delay {*}$core -min 0 [get_ports xbar_*]

# Register ring
set_input_delay {*}$ring -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan ports, idle in this mode, get the budgets of their neighbours
set_input_delay {*}$ring -max 4500 [get_ports {scan_in[0]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[0]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core -max 340 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 340 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Asynchronous resets
# Both resets assert asynchronously and are released through their own reset_sync, so they get a
# bound one core cycle long instead of a clocked budget, and no removal check.
set_max_delay 851 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
# The assertion also reaches the synchronous reset logic through the reset_sync flops' clear to
# output arc. It is held for many cycles and only the release, from the clock, is timed, so that
# arc is cut.
set_disable_timing -from RESETN -to QN [get_cells -filter "ref_name =~ DFFASRHQN*" {*u_core_reset.* *u_ring_reset.*}]
# With test_mode held low the reset_sync bypass never passes a port to the registers' data pins.
# Synthesis merges that bypass into the reset logic, where case analysis cannot cut it, so those
# paths are cut here; the bound to the reset_sync flops' clear pins stays.
set_false_path -from [get_ports {rst_n ring_rst_n}] -to [all_registers -data_pins]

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
