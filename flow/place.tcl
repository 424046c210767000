# Placement

source flow/asap7.tcl
read_db $::env(IN)/floorplan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)
suppress_message PPL 70

# Take the layout tool's own settings and reports, if the make include names them
set repair_design_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# Place for timing and routing
global_placement -timing_driven -routability_driven -density 0.65

# Stitch the chains on the first placement
source flow/scan_stitch.tcl

# Build the scan enable's tree by place
source flow/scan_enable_tree.tcl

# Put a buffer on every port, so the block's edge has one driver and one load to time
buffer_ports -inputs -outputs

# Buffer long and heavy nets, scan enable too, then legalize
# The enable is repaired without its case value, because under it its nets carry no slew.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design {*}$repair_design_options
set_case_analysis 0 [get_ports scan_en]
detailed_placement
improve_placement
check_placement

# Report timing at SS on estimated wires with ideal clocks, before and after setup repair
estimate_parasitics -placement
set reports $::env(OUT)
report_wns > $reports/timing_before_repair.txt
report_tns >> $reports/timing_before_repair.txt
if {[info procs report_failing] ne ""} { report_failing $reports/failing_before_repair.tsv }
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement
report_design_area > $reports/area.txt
report_wns > $reports/timing.txt
report_tns >> $reports/timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/paths.txt
report_checks -path_delay min -group_path_count 5 >> $reports/paths.txt
if {[info procs report_failing] ne ""} { report_failing $reports/failing.tsv }
report_cell_usage > $reports/cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Save the stage
write_db $::env(OUT)/placed.odb
write_def $::env(OUT)/placed.def
write_verilog $::env(OUT)/placed.v
