# Layout tool settings

# Keep the reset gates in front of registers for the register-by-register checks
set_opt_config -keep_reset_gates 1

# Buffer nets of ports under case analysis too, so scan_en gets a tree
set repair_design_options {-case_ports}

# List the worst late path of each failing register, with its logic, buffer and wire delay
proc report_failing {file} {
    report_failing_paths -format tsv -max_count 200 -file $file
}
