# Crossbar scheduler floorplan

source flow/asap7.tcl
read_verilog $::env(NETLIST)
link_design xbar_sched
set block [ord::get_db_block]
suppress_message PPL 70

# Find the partition and the counter macros
set partition ""
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "merge_engine"} {
        set partition $inst
    } elseif {$master eq "fakeregfile_32x46"} {
        if {![regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "floorplan: counter macro [$inst getName] has no bank index"
        }
        lappend macros [list $index $inst]
    }
}
if {$partition eq "" || [llength $macros] != 16} {
    error "floorplan: expected the partition and 16 counter macros"
}
set macros [lmap entry [lsort -integer -index 0 $macros] { lindex $entry 1 }]

# Add up the top's cells, with scan flops for flops, and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        if {$inst ne $partition} { set macro_area [expr {$macro_area + $area}] }
        continue
    }
    if {[regexp {^DFFHQNx\d} [$master getName]]} {
        set area [expr {$area * 1.25}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set partition_width [expr {[[$partition getMaster] getWidth] / 1000.0}]
set partition_height [expr {[[$partition getMaster] getHeight] / 1000.0}]
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / 1000.0}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / 1000.0}]

# Take the die fixed at RTL freeze
# The partition fills the north end of the west leg. West of it a strip holds the counter macros
# and their logic, and channels run along its east and north edges. Under it, the elbow band joins
# the west strip to the south leg, so the top's logic is one region. The outline was sized from
# synthesis: the west leg, 0.6 of the width, holds the strip, the partition and the east channel,
# and the height gave 56% utilization of the top's cells and macros over the L less the
# partition's footprint, or more where the partition, its north channel and the least elbow band
# needed it.
source flow/floorplan_settings.tcl
set margin $top_margin
set core_width [expr {$top_sites * $site_width}]
set core_height [expr {$top_rows * $row_height}]
set least_height [expr {$margin + $elbow_least + $partition_height + $channel + $margin}]
if {$core_height + 2 * $margin < $least_height || 0.6 * ($core_width + 2 * $margin) < $margin + $west_strip + $partition_width + $channel} {
    error "floorplan: the fixed die has no room for the partition, its strip and its channels"
}
initialize_floorplan -site asap7sc7p5t \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -die_area [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, partition %.1f x %.1f um, die %.3f x %.3f um" \
    $cell_area $macro_area $partition_width $partition_height $die_width $die_height]

# Route signals up to M7; M8 and M9 carry the grid
set_routing_layers -signal M2-M7 -clock M4-M7

# Notch at the north-east corner, on the row and site grid
set notch_x [expr {$margin + round((0.6 * $die_width - $margin) / $site_width) * $site_width}]
set notch_y [expr {$margin + round((0.4 * $die_height - $margin) / $row_height) * $row_height}]
puts [format "floorplan: notch from (%.3f, %.3f)" $notch_x $notch_y]
set top_area [expr {$core_width * $core_height - ($margin + $core_width - $notch_x) * ($margin + $core_height - $notch_y) - $partition_width * $partition_height}]
puts [format "floorplan: utilization %.1f%% over the L less the partition" [expr {100 * ($cell_area + $macro_area) / $top_area}]]

# Keep the notch free of cells, wires and grid
# The M1 and M2 blockages start above the rails on the notch's southern edge, which the last row
# below it shares.
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
foreach layer {M1 M2} {
    create_obstruction -region [list $notch_x [expr {$notch_y + 0.1}] $die_width $die_height] -layer $layer
}
foreach layer {M3 M4 M5 M6 M7 M8 M9} {
    create_obstruction -region [list $notch_x $notch_y $die_width $die_height] -layer $layer
}

# Cut the rows that reach into the notch
set notch_x_dbu [expr {round($notch_x * 1000)}]
set notch_y_dbu [expr {round($notch_y * 1000)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $notch_y_dbu || [$box xMax] <= $notch_x_dbu} continue
    set site [$row getSite]
    set spacing [$row getSpacing]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set count [expr {($notch_x_dbu - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count $spacing
}

# Partition at the north end of the west leg, with the strip, channels and elbow band round it
set partition_x [expr {$margin + round($west_strip / $site_width) * $site_width}]
set partition_y [expr {$margin + floor(($die_height - 2 * $margin - $channel - $partition_height) / $row_height) * $row_height}]
if {$partition_x + $partition_width > $notch_x - $channel + 0.1 || $partition_y < $margin + $elbow_least - 0.3} {
    error "floorplan: the partition does not fit the west leg"
}
place_macro -macro_name [$partition getName] -location [list $partition_x $partition_y] -orientation R0
$partition setPlacementStatus FIRM

# Keep logic off a strip along the partition's west and south edges, where its pins are
# The wires into about 1,700 pins there overflowed detailed routing when cells stood up to the edge.
set halo 3.0
create_blockage -soft -region [list [expr {$partition_x - $halo}] [expr {$partition_y - $halo}] $partition_x [expr {$partition_y + $partition_height}]]
create_blockage -soft -region [list $partition_x [expr {$partition_y - $halo}] [expr {$partition_x + $partition_width}] $partition_y]
puts [format "floorplan: partition at (%.3f, %.3f), elbow band %.1f um, west strip %.1f um" \
    $partition_x $partition_y [expr {$partition_y - $margin}] [expr {$partition_x - $margin}]]

# Counter macros in four groups of four along the west edge, from the south edge up
# Group g holds macros 4g to 4g+3 in two rows of two, port pairs rising to the north like the pins.
# Each is mirrored so its pins face east; a pin channel separates the two columns, and logic
# rows separate the groups. The lower two groups stand in the elbow band, under the partition's
# south-west corner, and the upper two beside its west edge. A channel as wide as the margin stays
# free west of the macros: with them flush on the core's edge, wires from the west pins that climb
# over the macros overflowed along their edges.
set pin_channel 5.0
set group_gap 8.0
set west_column [expr {2 * $margin}]
set east_column [expr {$west_column + $macro_width + $pin_channel}]
set group_height [expr {2 * $macro_height + 1.08}]
set group_pitch [expr {$group_height + $group_gap}]
set macro_top [expr {$margin + 4 * $group_pitch}]
if {$east_column + $macro_width > $partition_x - 4.0 || $macro_top > $partition_y + $partition_height} {
    error "floorplan: the counter macros do not fit the west strip"
}
foreach inst $macros {
    set index [lsearch $macros $inst]
    set group [expr {$index / 4}]
    set row [expr {($index % 4) / 2}]
    set column [expr {$index % 2 ? $east_column : $west_column}]
    set y [expr {$margin + 0.5 * $group_gap + $group * $group_pitch + $row * ($macro_height + 1.08)}]
    set y [expr {$margin + round(($y - $margin) / $row_height) * $row_height}]
    set x [expr {$margin + round(($column - $margin) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    $inst setPlacementStatus FIRM
}

# Spread ports evenly over a stretch of one edge, in the order given
proc place_edge {edge from to ports} {
    global die_width die_height
    set layer [expr {$edge in {west east} ? "M4" : "M5"}]
    set step [expr {($to - $from) / [llength $ports]}]
    set position [expr {$from + $step / 2}]
    foreach port $ports {
        switch $edge {
            west { set location [list 0 $position] }
            south { set location [list $position 0] }
            north { set location [list $position $die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Name the bits of one channel's field
proc field {bus index width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$bus\[[expr {$index * $width + $bit}]\]"
    }
    return $bits
}

# West edge, beside the macros: requests beside grants, port 0 at the south
# Each port pair's pins face the macro that holds its counts.
set west {}
for {set port 0} {$port < 32} {incr port} {
    lappend west {*}[field req_valid $port 1] {*}[field req_dest $port 5] {*}[field req_parity $port 1]
    lappend west {*}[field gnt_valid $port 1] {*}[field gnt_port $port 5] {*}[field gnt_parity $port 1]
    if {$port == 15} { lappend west gnt_ready }
}
place_edge west $margin $macro_top $west

# South edge: crossbar configuration in output order, with the strobe, clock and reset
set south {}
for {set output 0} {$output < 32} {incr output} {
    lappend south {*}[field xbar_valid $output 1] {*}[field xbar_input $output 5] {*}[field xbar_parity $output 1]
    if {$output == 15} { lappend south slot_start clk rst_n }
}
place_edge south 2 [expr {$die_width - 2}] $south

# North edge of the west leg: ring, ring clock and reset, and test ports
set north {ring_clk ring_rst_n ring_in_valid}
lappend north {*}[field ring_in_data 0 32] ring_out_valid {*}[field ring_out_data 0 32]
lappend north scan_en test_mode {*}[field scan_in 0 12] {*}[field scan_out 0 12]
place_edge north 2 [expr {$notch_x - 2}] $north

# Taps, with rows cut round the macros and out of the pin channels
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [expr {$pin_channel / 2}] -halo_width_y 1.08

# Grid: rails, M5, M6 and M7 straps, and an M8 and M9 mesh that reaches the partition's M7 straps
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps cross the M6 straps between the M5 to M8 stacks, for a second path down to M6
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
# M8 and M9 repeat every 5.4 um on each rail, so that each 16 um bump pad covers two or three
# straps of its rail. The M8 pitch must equal M6's: every M8 pair then lies between two M6 pairs,
# where the stacks from M5 clear the M6 straps, and the offset of 2.2 um keeps that gap.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.2
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east-west, so M8 lands on the M5 straps instead
# The cut pitch keeps V6 cuts 45 nm apart. Eight rows keep each stack's landing on M6 to 0.60 um,
# under M6's widest shape of 0.64 um, and leave most M6 tracks free.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name counters -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid counters -layers {M4 M5}
define_pdn_grid -name partition -voltage_domains CORE -macro -cells merge_engine
add_pdn_connect -grid partition -layers {M7 M8}

# Keep the top's M6 and M7 straps off the partition, whose M7 straps are its supply pins
# The partition's view obstructs M6 but not M7, so the grid would run the top's M7 straps over
# it. The obstructions are taken away again once the grid is built, to leave M6 and M7 to signals.
set partition_box [$partition getBBox]
set grid_obstructions {}
foreach layer {M6 M7} {
    lappend grid_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {[$partition_box xMin] - 500}] [$partition_box yMin] [expr {[$partition_box xMax] + 500}] [$partition_box yMax]]
}
pdngen
foreach obstruction $grid_obstructions {
    odb::dbObstruction_destroy $obstruction
}

source flow/scan_replace.tcl

# Save the stage
write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
write_verilog $::env(OUT)/floorplan.v
