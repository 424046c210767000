# Global and detailed routing, timing repair on the routes, fillers

source flow/asap7.tcl
read_db $::env(IN)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)

# Take the layout tool's own settings and reports, if the make include names them
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# Hold the scan enable's tree at its sizes where the stage asks for it
# Under case analysis the enable carries no transition, so the top's repairs here took a branch
# buffer of the tree from BUFx12f to BUFx2 and five leaf buffers to delay cells in run f5, and the
# routed branch then broke the slew limit (458 ps at 47 scan enable pins).
if {[info exists ::env(FIX_SCAN_ENABLE_TREE)] && $::env(FIX_SCAN_ENABLE_TREE)} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match scan_enable_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# Route globally and repair setup, then hold, on the routes
# Let the detailed router take what overflow is left; its violations are counted at the end
global_route -allow_congestion -congestion_report_file $::env(OUT)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $::env(OUT)/timing_global_route.txt
report_worst_slack -min >> $::env(OUT)/timing_global_route.txt
global_route -start_incremental
repair_timing -setup
# Free the delay cells for hold, most of which is at the counter macros' 50 ps inputs
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_repair_options
detailed_placement
global_route -end_incremental

# Route in detail on the tracks
detailed_route -output_drc $::env(OUT)/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $::env(TOP_SIGNAL_LAYER)

# Repair what extraction of the routed wires shows, if the router can do so in place
if {[info procs repair_on_routes] ne ""} { repair_on_routes $::env(HOLD_MARGIN) }

# Fill the rows and join the fillers and any new cells to the grid
# Each threshold's rows take that threshold's fillers
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

# Reports on extracted wires
# The extraction reaches the timer only through a parasitics file, read for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set reports $::env(OUT)
write_spef $reports/final.spef
if {$corners eq ""} {
    read_spef $reports/final.spef
}
foreach corner_name $corners {
    read_spef -corner [string tolower $corner_name] $reports/final.spef
}
file delete $reports/final.spef
report_clock_skew > $reports/clock_skew.txt
report_clock_latency > $reports/clock_latency.txt
report_design_area > $reports/area.txt
report_worst_slack -max > $reports/timing.txt
report_worst_slack -min >> $reports/timing.txt
report_tns >> $reports/timing.txt
report_checks -path_delay max -group_path_count 10 -format end >> $reports/timing.txt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/paths.txt
report_checks -path_delay min -group_path_count 5 >> $reports/paths.txt
if {[info procs report_failing] ne ""} { report_failing $reports/failing.tsv }
# Judge the scan enable's slews too, which its case value hides
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
set_case_analysis 0 [get_ports scan_en]
report_cell_usage > $reports/cells.txt
report_wire_length -summary > $reports/wire_length.txt

# Save the stage
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v
