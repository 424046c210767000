# Merge engine floorplan

source flow/asap7.tcl
read_verilog $::env(NETLIST)
link_design merge_engine
set block [ord::get_db_block]

# Size the core for 56% utilization of the cells once scan flops replace the flops
# The outline is taller than wide because the partition spans the west leg and the elbow.
set utilization 0.56
set aspect 1.5
set site_width 0.054
set row_height 0.27
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[regexp {^DFFHQNx\d} [$master getName]]} {
        set area [expr {$area * 1.25}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {$cell_area / $utilization}]
set rows [expr {int(ceil(sqrt($core_area * $aspect) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
set margin 1.08
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -die_area [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.0f um2, core %.3f x %.3f um" $cell_area $core_width $core_height]

# Route signals on M1 to M6; M7 is the grid's
set_routing_layers -signal M2-M6 -clock M4-M6

# Pins by the top's data flow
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

# West edge faces the counter macros: weights and the INC bundle by input, south to north
set west {}
for {set i 0} {$i < 32} {incr i} {
    lappend west {*}[field cand_count $i 20] {*}[field inc_valid $i 1] {*}[field inc_dest $i 5] {*}[field dec_nonzero $i 1]
    if {$i == 15} { lappend west inc_apply rst_n }
}
place_edge west 2 [expr {$die_height - 2}] $west

# North edge faces the test ports of the top
set north {scan_en}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge north 2 [expr {$die_width - 2}] $north

# Lower east edge faces the south leg, where the arrival matcher lies: A' and its inverse by index
# The partition's bottom is near the die's south edge, so its lower 40% lies below the elbow.
set east {}
for {set i 0} {$i < 32} {incr i} {
    lappend east {*}[field cand_port $i 5] {*}[field cand_input $i 5] {*}[field slot_en_in $i 1] {*}[field slot_en_out $i 1]
    if {$i == 15} { lappend east merge_start merge_abandon }
}
place_edge east 2 [expr {0.4 * $die_height}] $east

# South edge faces the fallback and the grant registers: S, S^-1, issue flags and the DEC bundle
set south {}
for {set i 0} {$i < 32} {incr i} {
    lappend south {*}[field perm_port $i 5] {*}[field perm_input $i 5] {*}[field perm_issued $i 1] {*}[field perm_out_issued $i 1] {*}[field dec_valid $i 1] {*}[field dec_port $i 5]
    if {$i == 15} { lappend south clk dec_apply }
}
place_edge south 2 [expr {$die_width - 2}] $south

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
