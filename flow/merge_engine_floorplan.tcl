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

# Take the core fixed at RTL freeze
# The partition fills the north end of the top's west leg. Its west edge faces the counter macros
# and its south edge the top's logic under it.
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

# Spread ports evenly over a stretch of one edge, in the order given
proc place_edge {edge from to ports} {
    global die_width die_height
    set layer [expr {$edge in {west east} ? "M4" : "M5"}]
    set step [expr {($to - $from) / [llength $ports]}]
    set position [expr {$from + $step / 2}]
    foreach port $ports {
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $die_width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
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

# West edge, lower three quarters: each input's candidate counts, south to north
# The top's counter macros stand along its west edge from the south edge of the die up to about
# three quarters of the partition's height, in input order like these pins.
set west {}
for {set i 0} {$i < 32} {incr i} {
    lappend west {*}[field cand_count $i 20]
    if {$i == 15} { lappend west rst_n }
}
place_edge west 1 [expr {0.75 * $die_height}] $west

# South edge, west part: A' and its inverse with the slot's enables, from the arrival matcher
set south_west {}
for {set i 0} {$i < 32} {incr i} {
    lappend south_west {*}[field cand_port $i 5] {*}[field cand_input $i 5] {*}[field slot_en_in $i 1] {*}[field slot_en_out $i 1]
    if {$i == 15} { lappend south_west merge_start merge_abandon {*}[field sum_threshold 0 3] }
}
place_edge south 1 [expr {0.55 * $die_width}] $south_west

# Round the south-east corner: each input's INC and DEC bundles, its map flag, S, S^-1 and the
# issue flags. Their top ends (accept, grant and map registers, fallback) stand in the top's south
# leg and elbow, so pins on the west edge cost the map flag and the INC bundle about 270 um of
# wire round the partition. Inputs 0 to 15 take the south edge, 16 to 31 the foot of the east edge.
set south_east {clk inc_apply dec_apply}
set east {}
for {set i 0} {$i < 32} {incr i} {
    set bundle [concat [field inc_valid $i 1] [field inc_dest $i 5] [field dec_valid $i 1] [field dec_port $i 5] \
        [field dec_nonzero $i 1] [field perm_port $i 5] [field perm_issued $i 1] [field perm_input $i 5] [field perm_out_issued $i 1]]
    if {$i < 16} { lappend south_east {*}$bundle } else { lappend east {*}$bundle }
}
place_edge south [expr {0.55 * $die_width}] [expr {$die_width - 1}] $south_east
place_edge east 1 [expr {0.45 * $die_height}] $east

# North edge faces the test ports of the top
set north {scan_en}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge north 2 [expr {$die_width - 2}] $north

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
