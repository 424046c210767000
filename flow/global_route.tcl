# Global route trial

source flow/asap7.tcl
read_db $::env(IN)/placed.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)

# Take the layout tool's own reports, if the make include names them
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# Route with congestion allowed, so the overflow is measured rather than fatal
global_route -allow_congestion -congestion_report_file $::env(OUT)/congestion.rpt -verbose

# Report timing on the routes
estimate_parasitics -global_routing
report_wns > $::env(OUT)/timing.txt
report_tns >> $::env(OUT)/timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $::env(OUT)/timing.txt
if {[info procs report_failing] ne ""} { report_failing $::env(OUT)/failing.tsv }
report_wire_length -summary > $::env(OUT)/wire_length.txt

# Save the stage
write_db $::env(OUT)/routed_global.odb
