# Targets check of a routed level

set level $::env(LEVEL)
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 35.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 30.0}]
set failures 0

# Report one finding, and count it when it fails
proc judge {passed text} {
    global failures
    if {$passed} {
        puts "targets: pass  $text"
    } else {
        puts "targets: FAIL  $text"
        incr failures
    }
}

# Read the cells and blocks at one corner
if {[info exists ::env(CORNERS)]} { error "targets: give one CORNER a session, not CORNERS" }
set views_only 1
source flow/asap7.tcl
puts "targets: $level at $corner from $::env(DEF)"
if {![file exists $::env(DEF)]} { error "targets: $::env(DEF) is missing" }
read_def $::env(DEF)
set block [ord::get_db_block]

# Sort a level's instances into standard cells, physical-only cells and blocks by master name
proc tally {masters} {
    global db
    set counts [dict create cells 0 slvt 0 cell_area 0.0 block_area 0.0]
    foreach name $masters {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "targets: no LEF view of $name" }
        set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
        if {[regexp {^(FILLER|DECAP)} $name]} continue
        if {[$master getType] eq "BLOCK"} {
            dict set counts block_area [expr {[dict get $counts block_area] + $area}]
            continue
        }
        dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
        if {[regexp {^TAPCELL} $name]} continue
        dict incr counts cells
        if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
    }
    return $counts
}
set db [ord::get_db]
set partition [$block findInst u_merge]
set masters {}
foreach inst [$block getInsts] {
    if {$inst ne $partition} { lappend masters [[$inst getMaster] getName] }
}
set own [tally $masters]

# Take the partition's instances from its own DEF at the top
# Only the COMPONENTS section is read, as plain text, because one session holds one design.
set inner {}
if {$partition ne "NULL"} {
    if {![info exists ::env(PARTITION_DEF)]} { error "targets: the top needs PARTITION_DEF for the partition's cells" }
    set file [open $::env(PARTITION_DEF)]
    while {[gets $file line] >= 0} {
        if {[string match "COMPONENTS *" $line]} break
    }
    while {[gets $file line] >= 0 && ![string match "END COMPONENTS*" $line]} {
        if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} { lappend inner $name }
    }
    close $file
    if {![llength $inner]} { error "targets: no components in $::env(PARTITION_DEF)" }
}
set inside [tally $inner]

# Core area, less the north-east notch at the top
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
if {$level eq "xbar_sched"} {
    set notch {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { set notch $box }
    }
    if {$notch eq ""} { error "targets: no placement blockage at the north-east corner, so the L is unknown" }
    set notch_width [expr {[$core xMax] - max([$notch xMin], [$core xMin])}]
    set notch_height [expr {[$core yMax] - max([$notch yMin], [$core yMin])}]
    set core_area [expr {$core_area - double($notch_width) * $notch_height / 1e6}]
    puts [format "targets: L core %.0f um2 (notch %.1f x %.1f um taken off)" $core_area [expr {$notch_width / 1000.0}] [expr {$notch_height / 1000.0}]]
}

# Utilization: cells, taps and macros, fillers and decaps left out
set cell_area [expr {[dict get $own cell_area] + [dict get $inside cell_area]}]
set macro_area [dict get $own block_area]
if {$partition ne "NULL"} {
    set footprint [expr {double([[$partition getMaster] getWidth]) * [[$partition getMaster] getHeight] / 1e6}]
    set top_utilization [expr {100.0 * ([dict get $own cell_area] + $macro_area) / ($core_area - $footprint)}]
    puts [format "targets: note  utilization of the top's own cells and macros over the L less the partition %.1f%%" $top_utilization]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set over [expr {$level eq "xbar_sched" ? "the L, both levels" : "the core"}]
puts [format "targets: note  utilization over %s %.1f%% (cells and taps %.0f um2, macros %.0f um2; 56%% planned at the first floorplan)" \
    $over $utilization $cell_area $macro_area]

# SLVT share of both levels together; the partition alone is only reported
set cells [expr {[dict get $own cells] + [dict get $inside cells]}]
set slvt [expr {[dict get $own slvt] + [dict get $inside slvt]}]
set share [expr {100.0 * $slvt / max($cells, 1)}]
set text [format "SLVT %d of %d standard cells, %.1f%% (%.0f%% at most)" $slvt $cells $share $slvt_limit]
if {$level eq "xbar_sched"} {
    judge [expr {$cells > 0 && $share <= $slvt_limit}] "$text, both levels"
} else {
    puts "targets: note  $text, this level alone"
}

# Time the routed level with its own parasitics
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}
if {!$routed} { error "targets: $::env(DEF) has no signal routing" }

# Extract the wires before the constraints, whose port budgets refer to the built tree
# The extraction reaches the timer only through a SPEF, so it is written and read back.
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks"}]
file mkdir $out
set spef $out/${level}_[string tolower $corner].spef
puts "targets: extracting $routed routed nets into $spef"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${level}_func.sdc"}]
set_propagated_clock [all_clocks]

# Port registers: flops whose D is reached from a data input through logic alone, or whose output
# reaches a data output that way. The top's resets are asynchronous and pass reset_sync, so they are
# no data inputs there; the partition's reset is synchronous and registered at its edge.
set other_ports {clk ring_clk scan_en scan_in scan_out test_mode}
if {$level eq "xbar_sched"} { lappend other_ports rst_n ring_rst_n }
proc is_flop {inst} { regexp {^(SDF|DFF)} [[$inst getMaster] getName] }
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
}
set port_registers [dict create]
foreach bterm [$block getBTerms] {
    regsub {\[\d+\]$} [$bterm getName] "" base
    if {$base in $other_ports || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$input && [$iterm isInputSignal]} {
                if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                    dict set port_registers [$inst getName] 1
                } elseif {[is_logic $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
                    }
                }
            } elseif {!$input && [$iterm isOutputSignal]} {
                if {[is_flop $inst]} {
                    dict set port_registers [$inst getName] 1
                } elseif {[is_logic $inst]} {
                    foreach in [$inst getITerms] {
                        if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend frontier [$in getNet] }
                    }
                }
            }
        }
    }
}
puts "targets: [dict size $port_registers] port registers"

# Clock arrival at each port register, midway between early and late like the port budgets
array unset arrivals
set unclocked {}
foreach name [dict keys $port_registers] {
    set label [string map {\\ ""} $name]
    set pin [sta::find_pin $name/CLK]
    set clock [lmap found [get_property $pin clocks] { get_full_name $found }]
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {[llength $clock] != 1 || $early eq "NULL" || $late eq "NULL"} {
        lappend unclocked $label
        continue
    }
    lappend arrivals($clock) [list [sta::time_sta_ui [expr {([$early arrival] + [$late arrival]) / 2}]] $label]
}
judge [expr {[array size arrivals] > 0 && [llength $unclocked] == 0}] \
    "every port register has one clock arrival, [llength $unclocked] without"
foreach label [lrange $unclocked 0 9] { puts "targets:   no clock arrival at $label" }

# Hold each clock's port registers within the limit of their mean
foreach clock [lsort [array names arrivals]] {
    set sorted [lsort -real -index 0 $arrivals($clock)]
    set times [lmap entry $sorted { lindex $entry 0 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lassign [lindex $sorted 0] least earliest
    lassign [lindex $sorted end] most latest
    puts [format "targets: %s at %s, %d port registers: insertion delay mean %.1f, min %.1f (%s), max %.1f (%s) ps" \
        $clock $corner [llength $times] $mean $least $earliest $most $latest]
    judge [expr {$most - $mean <= $skew_limit && $mean - $least <= $skew_limit}] \
        [format "%s port registers within %.0f ps of their mean at %s (%.1f below, %.1f above)" \
            $clock $skew_limit $corner [expr {$mean - $least}] [expr {$most - $mean}]]
}
report_clock_latency

puts "targets: $level at $corner: $failures failed"
if {$failures} { exit 1 }
