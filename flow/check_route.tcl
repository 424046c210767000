# Routed layout check

set level $::env(LEVEL)
set views_only 1
source flow/asap7.tcl
read_def $::env(DEF)
set block [ord::get_db_block]
set failures 0

# Report one finding, and count it when it fails unless signoff/pending lists it
proc judge {passed text {key ""}} {
    global failures level
    if {$passed} {
        puts "check: pass  $text"
        return
    }
    set listed 0
    if {$key ne ""} {
        set file [open signoff/pending]
        foreach line [split [read $file] "\n"] {
            if {[lindex [split [string trim $line]] 0] eq "route:$level:$key"} { set listed 1 }
        }
        close $file
    }
    if {$listed} {
        puts "check: open  $text (listed as route:$level:$key)"
    } else {
        puts "check: FAIL  $text"
        incr failures
    }
}

# Legal placement, macros and blocks included
set placement_error [catch {check_placement} message]
judge [expr {!$placement_error}] "placement is legal"
set die [$block getDieArea]
set outside 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} { incr outside }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { incr outside }
}
judge [expr {$outside == 0}] "macros and blocks are fixed inside the die ($outside not)"

# Supply pins on supply nets
set unsupplied 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { incr unsupplied }
    }
}
judge [expr {$unsupplied == 0}] "every supply pin is on its supply net ($unsupplied not)"

# Every signal net with a driver and a load has wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} { incr unrouted }
}
judge [expr {$unrouted == 0}] "every connected signal net is routed ($unrouted not)"

# Violations that the router left
set report [file join $::env(STAGE) route_drc.rpt]
if {![file exists $report]} { error "check: no router report $report" }
set file [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
judge [expr {$violations == 0}] "router left no violations ($violations)" drc

# Constraints on extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# The extraction reaches the timer only through a parasitics file, read for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $::env(STAGE) check_route.spef]
write_spef $spef
foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
}
file delete $spef
set unconstrained [llength [sta::check_timing_cmd 0 0 1 0 0 0 0]]
judge [expr {$unconstrained == 0}] "no unconstrained endpoint ($unconstrained)"

# Setup at the slow corner and hold at the fast one
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
judge [expr {$setup >= 0}] [format "setup slack %.1f ps" [expr {$setup * 1e12}]] setup
judge [expr {$hold >= 0}] [format "hold slack %.1f ps" [expr {$hold * 1e12}]] hold

puts "check: $level routed: $failures failed"
if {$failures} { exit 1 }
