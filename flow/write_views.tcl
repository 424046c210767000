# Hand-off views of one routed level

set views_only 1
source flow/asap7.tcl

# Check the request
foreach name {LEVEL IN OUT VIEWS} {
    if {![info exists ::env($name)]} {
        error "views: set $name"
    }
}
set level $::env(LEVEL)
set views $::env(VIEWS)
set out $::env(OUT)
foreach view $views {
    if {$view ni {abstract spef liberty}} {
        error "views: unknown view $view"
    }
}
if {"liberty" in $views && "spef" ni $views} {
    error "views: the timing model needs this session's parasitics"
}

# Read the routed level
read_db $::env(IN)/final.odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "views: $::env(IN)/final.odb holds [$block getName], not $level"
}
if {![$block designIsRouted]} {
    error "views: $::env(IN)/final.odb is not routed"
}
file mkdir $out
puts "views: $level from $::env(IN)/final.odb at $corner: $views"

# Write the abstract, every layer closed but the notch and the top supply layer
# The kit's technology has no overlap layer, so the L stands in the obstructions alone: each
# layer's cover is cut to the west and south legs, and the notch stays open on every layer.
if {"abstract" in $views} {
    set lef $out/$level.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set microns [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set notch {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend notch [[$blockage getBBox] xMin] [[$blockage getBBox] yMin]
        }
    }
    if {[llength $notch] != 2} {
        error "views: expected one hard placement blockage for the notch, found [expr {[llength $notch] / 2}]"
    }
    lassign [lmap value [list {*}$notch [$die xMax] [$die yMax]] { expr {$value / double($microns)} }] \
        notch_x notch_y width height
    set legs [format "\n      RECT 0.000 0.000 %.3f %.3f ;\n      RECT %.3f 0.000 %.3f %.3f ;" \
        $notch_x $height $notch_x $width $notch_y]
    puts [format "views: notch from (%.3f, %.3f) to (%.3f, %.3f)" $notch_x $notch_y $width $height]

    set file [open $lef]
    set abstract [read $file]
    close $file
    set obstruction [string first "\n  OBS" $abstract]
    if {$obstruction < 0} {
        error "views: no obstructions in the abstract"
    }
    set tail [string range $abstract $obstruction end]
    regsub {\n *LAYER M9 ;\n *RECT [^;]*;} $tail {} tail
    set covers [regsub -all {(\n *LAYER \S+ ;)\n *RECT [^;]*;} $tail "\\1$legs" tail]
    if {$covers == 0} {
        error "views: no cover obstruction found in the abstract"
    }
    set file [open $lef w]
    puts -nonewline $file "[string range $abstract 0 [expr {$obstruction - 1}]]$tail"
    close $file
    puts "views: wrote $lef, $covers layers cut to the L, M9 left to the supply pins"
}

# Give the cuts the platform's resistances, in ohms
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract the routed wires
# The kit has one set of extraction rules, so every corner's file holds the same wires.
if {"spef" in $views} {
    set spef $out/${level}_[string tolower $corner].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    puts "views: wrote $spef"
}
if {"liberty" ni $views} {
    exit
}

# Read the functional constraints on the built tree, and the parasitics
# The port drivers are left out, because the chip's own cells replace them and the model would
# count the clock port's driver into every arc.
set ::clock_tree_built 1
set file [open $::env(SDC)]
set text [read $file]
close $file
set dropped [regsub -all -line {^set_driving_cell .*$} $text {} text]
set sdc $out/${level}_view_[string tolower $corner].sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
puts "views: $dropped port driver lines left out of $::env(SDC) for the timing model"
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Write the timing model at this corner alone
set name ${level}_[string tolower $corner]
write_timing_model -library_name $name $out/$name.lib
file delete $sdc
puts "views: wrote $out/$name.lib"
