# Layout tool settings

# Keep the reset gates in front of registers for the register-by-register checks
set_opt_config -keep_reset_gates 1

# Buffer nets of ports under case analysis too, so scan_en gets a tree
set repair_design_options {-case_ports -slew_margin 10}

# Bound the tree's skew for the port registers' 30 ps window, and its slew at the registers
set clock_tree_options {-max_skew 20 -max_sink_slew 55}

# Leave cells in place in the setup repair after the tree where the stage asks for it
# At the top the repair moved 24 cells off the supply rails that sag most, among them the counter
# groups' clock gates, up to 130 um from the logic that drives their enables. The routed enable
# wires then broke the slew limit.
# Keep cell sizes too: the repair's last pass, which sizes all cells together for slack and area,
# took 7,952 cells down and the top from +13.1 to -90.4 ps once the partition's buffers were fixed
# (from +12.9 to -22.3 ps in run f4). The long repeater chains from the request receiver to the far
# counter groups then ran at 63 ps a stage, and routing's repair added 12,776 buffers.
if {[info exists ::env(KEEP_CELLS_AT_TREE)] && $::env(KEEP_CELLS_AT_TREE)} {
    set setup_repair_options {-skip_cell_moves -skip_size_down}
}

# List the worst late path of each failing register, with its logic, buffer and wire delay
proc report_failing {file} {
    report_failing_paths -format tsv -max_count 200 -file $file
}

# Repair setup, hold and limits on extracted wires, routing each round again
proc repair_on_routes {hold_margin} {
    global platform
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
        -design_args {-case_ports -slew_margin 10}
}

# Keep every port's buffer through every repair
# Without it the repair at placement took out the buffer behind an input that drove a single
# register (ring_in_data[19] in the second full pass).
set_opt_config -keep_port_buffers 1
