# Merge engine floorplan

source flow/asap7.tcl
read_verilog $::env(NETLIST)
link_design merge_engine
set block [ord::get_db_block]

# Add up the cells, with scan flops for flops
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[regexp {^DFFHQNx\d} [$master getName]]} {
        set area [expr {$area * 1.25}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Take the core from the settings
# The partition spans the north end of the top's west leg, and all its signal pins but the test
# ports face the top's logic across its south edge.
source flow/floorplan_settings.tcl
set core_width [expr {$partition_sites * $site_width}]
set core_height [expr {$partition_rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -core_area [list $partition_margin $partition_margin [expr {$partition_margin + $core_width}] [expr {$partition_margin + $core_height}]] \
    -die_area [list 0 0 [expr {2 * $partition_margin + $core_width}] [expr {2 * $partition_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.0f um2, core %.3f x %.3f um, %.1f%% utilization" $cell_area $core_width $core_height \
    [expr {100 * $cell_area / ($core_width * $core_height)}]]

# Route signals on M1 to M5, so that the top crosses on M6 and M7
set_routing_layers -signal M2-M5 -clock M4-M5

set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

# Spread ports evenly over a stretch of one edge, in the order given, on alternate layers
proc place_edge {edge from to ports layers} {
    global die_width die_height
    set step [expr {($to - $from) / [llength $ports]}]
    set position [expr {$from + $step / 2}]
    set index 0
    foreach port $ports {
        switch $edge {
            south { set location [list $position 0] }
            north { set location [list $position $die_height] }
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
        incr index
    }
}

# Name the bits of one input's or output's field
proc field {bus index width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$bus\[[expr {$index * $width + $bit}]\]"
    }
    return $bits
}

# South edge, west to east: candidate counts, A' with the slot's enables, then the INC and DEC bundles
# The counts face the counter macros in the top's south-west corner, A' the arrival matcher, and
# each input's INC and DEC bundle, map flag, S, S^-1 and issue flags the top's accept, grant and
# map registers and the fallback, which stand in the band further east. About 2,000 pins share
# the edge, so they alternate between M3 and M5.
set south {}
for {set i 0} {$i < 32} {incr i} {
    lappend south {*}[field cand_count $i 20]
    if {$i == 15} { lappend south rst_n }
}
for {set i 0} {$i < 32} {incr i} {
    lappend south {*}[field cand_port $i 5] {*}[field cand_input $i 5] {*}[field slot_en_in $i 1] {*}[field slot_en_out $i 1]
    if {$i == 15} { lappend south merge_start merge_abandon {*}[field sum_threshold 0 3] }
}
lappend south clk inc_apply dec_apply
for {set i 0} {$i < 32} {incr i} {
    lappend south {*}[field inc_valid $i 1] {*}[field inc_dest $i 5] {*}[field dec_valid $i 1] {*}[field dec_port $i 5] \
        {*}[field dec_nonzero $i 1] {*}[field perm_port $i 5] {*}[field perm_issued $i 1] {*}[field perm_input $i 5] {*}[field perm_out_issued $i 1]
}
place_edge south 1 [expr {$die_width - 1}] $south {M3 M5}

# North edge faces the test ports of the top
set north {scan_en}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge north 2 [expr {$die_width - 2}] $north M5

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Grid: rails, M5 and M6 straps, and M7 straps that are the partition's supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts apart to keep the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
pdngen

source flow/scan_replace.tcl

# Save the stage
write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
write_verilog $::env(OUT)/floorplan.v
