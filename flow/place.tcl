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

# Buffer and fix every port's buffer where the stage asks for it
# Timing-driven placement can leave an input driving buffers of its own, which buffer_ports then
# passes over and a later repair may take out (cand_input[158] of the partition in run f4). Such an
# input gets a buffer here. A fixed buffer, and the wire between it and its port, is neither
# removed nor resized; the nets behind it are still buffered. The top keeps every port's buffer
# under the repairs' own setting (run f4), and its port budgets rely on sizing them.
if {[info exists ::env(FIX_PORT_BUFFERS)] && $::env(FIX_PORT_BUFFERS)} {
    set block [ord::get_db_block]
    set port_buffer BUFx3_ASAP7_75t_SL

    # Buffer the inputs that buffer_ports passed over
    set added 0
    foreach port [all_inputs -no_clocks] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} continue
        if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name port_buffer
        incr added
    }

    # Fix each lone buffer and its wire
    set fixed 0
    set unbuffered {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            [[lindex $iterms 0] getInst] setDoNotTouch 1
            $net setDoNotTouch 1
            incr fixed
        } else {
            lappend unbuffered [$bterm getName]
        }
    }
    puts "place: added $added and fixed $fixed port buffers; without one: $unbuffered"
}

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
