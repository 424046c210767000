# Flat timing of the top with the partition inside

set started [clock seconds]
proc say {message} {
    puts [format "flat_timing: %4d s  %s" [expr {[clock seconds] - $::started}] $message]
    flush stdout
}
proc fail {message} {
    puts stderr "flat_timing: $message"
    exit 1
}
# Slack in ns from the library's ps, or a dash where no path was found
proc ns {slack} {
    if {$slack eq ""} {
        return "-"
    }
    return [format %.3f [expr {$slack / 1000.0}]]
}

# Check the inputs
foreach key {CORNER MODE TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF OUT FLOW_HOME} {
    if {![info exists ::env($key)] || $::env($key) eq ""} {
        fail "set $key"
    }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS FF}} {
    fail "CORNER is SS or FF, not $corner"
}
set sdc constraints/xbar_sched_$mode.sdc
foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF) $sdc] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}
set partition u_merge
set name ${mode}_$corner
# MACRO_FACTOR, for an analysis outside sign-off, times the counter macro's delay arcs (its read
# time) at that many times its typical view, in place of the constraints' late derate of 1.1
set factor ""
if {[info exists ::env(MACRO_FACTOR)] && $::env(MACRO_FACTOR) ne ""} {
    set factor $::env(MACRO_FACTOR)
    if {![string is double -strict $factor] || $factor < 1.0 || $factor > 3.0} {
        fail "MACRO_FACTOR is a factor from 1 to 3, not $factor"
    }
    append name _macro$factor
}
file mkdir $::env(OUT)
say "$mode mode at $corner"

# Read the corner's cells and the counter macro
# The cells come first, since the first library sets the time unit (ps) that the SDC uses.
# The clock gates' falling arc loses its condition in a copy, as in sign-off. With the condition
# the timer passes no rising edge through a gate held open by ENA or SE, so in shift mode every
# gated register would go untimed.
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $::env(OUT)/liberty
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        if {$group eq "SEQ"} {
            set file [open $lib]
            set text [read $file]
            close $file
            if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
                fail "no clock gate arc to mend in $lib"
            }
            # Write beside the copy and rename, since sessions of other modes may write it too
            set lib $::env(OUT)/liberty/[file tail $lib]
            set file [open $lib.[pid] w]
            puts -nonewline $file $text
            close $file
            file rename -force $lib.[pid] $lib
        }
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# Link the top with the partition's netlist in place of its abstract
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design xbar_sched
say "linked $::env(TOP_NETLIST) with $::env(PARTITION_NETLIST) as $partition"

# Check that the partition is logic and that only physical cells lack a timing model
if {[llength [get_cells -quiet $partition/*]] == 0} {
    fail "$partition holds no cells, so the partition's netlist did not link"
}
set leaves 0
set missing {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    set master [get_property $cell ref_name]
    if {[info exists known($master)]} continue
    set known($master) [llength [get_lib_cells -quiet */$master]]
    if {!$known($master) && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend missing $master
    }
}
if {[llength $missing]} {
    fail "no timing model for [join $missing {, }]"
}
say "$leaves cells"

# Annotate each level's wires
read_spef $::env(TOP_SPEF)
read_spef -path $partition $::env(PARTITION_SPEF)
say "read $::env(TOP_SPEF) and $::env(PARTITION_SPEF)"

# Check that every driven net has parasitics
set annotation $::env(OUT)/${name}_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set file [open $annotation]
set text [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    fail "no annotation count in $annotation"
}
regexp {Found (\d+) partially unannotated drivers} $text -> partial
# A driver whose net reaches nothing else has no wire to extract: unread macro outputs, full
# adders' unused carries and buffers that repair left without loads.
set loaded {}
set dangling 0
foreach {line driver} [regexp -all -inline -line {^ (\S+)$} $text] {
    set pin [get_pins -quiet $driver]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    if {[llength $pin] && ($net in {"" NULL} ||
            ([llength [get_pins -quiet -of_objects $net]] < 2 && [llength [get_ports -quiet -of_objects $net]] == 0))} {
        incr dangling
    } else {
        lappend loaded $driver
    }
}
say "$dangling unannotated drivers reach no load"
if {[llength $loaded] || $partial} {
    fail "[llength $loaded] loaded nets without parasitics ([lrange $loaded 0 4]) and $partial with some missing; see $annotation"
}

# Read the mode's constraints on the built clock tree, with the checks that sign-off makes
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
say "read $sdc"
if {$factor ne ""} {
    set macros [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_32x46"]
    if {[llength $macros] == 0} {
        fail "no counter macro to derate"
    }
    set_timing_derate -late $factor -cell_delay [get_lib_cells */fakeregfile_32x46]
    say "[llength $macros] counter macros, their delay arcs at $factor times the typical view"
}

# Read the parasitics again, since the timer keeps each net's reduced model from the first arrival
# that the SDC asked for, before its loads were set
read_spef $::env(TOP_SPEF)
read_spef -path $partition $::env(PARTITION_SPEF)

# Sort the worst path to each endpoint by the levels it joins
set classes {top_to_partition partition_to_top top partition}
set titles [dict create top_to_partition "top to $partition" partition_to_top "$partition to top" \
    top "within the top" partition "within $partition"]
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        fail "no $check paths to time"
    }
    foreach class $classes {
        set worst($check,$class) ""
        set failing($check,$class) 0
        set shown($check,$class) {}
    }
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            fail "$check slack '$slack' is no number"
        }
        set start [get_property $end startpoint]
        set stop [get_property $end endpoint]
        set from [string match "$partition/*" [get_full_name $start]]
        set to [string match "$partition/*" [get_full_name $stop]]
        set class [lindex {top top_to_partition partition_to_top partition} [expr {2 * $from + $to}]]
        if {$worst($check,$class) eq ""} {
            set worst($check,$class) $slack
        }
        if {$slack < 0} {
            incr failing($check,$class)
        }
        if {[llength $shown($check,$class)] < 3} {
            lappend shown($check,$class) [list $start $stop]
        }
    }
    say "$check timed at [llength $ends] endpoints"
}

# Write the table, in ns
set table [open $::env(OUT)/$name.tsv w]
puts $table "mode\tcorner\tcheck\tpaths\tworst_ns\tfailing_endpoints"
foreach check {setup hold} {
    set all ""
    foreach class $classes {
        set slack $worst($check,$class)
        if {$slack ne "" && ($all eq "" || $slack < $all)} {
            set all $slack
        }
        puts $table "$mode\t$corner\t$check\t$class\t[ns $slack]\t$failing($check,$class)"
    }
    set total($check) [ns $all]
}
close $table

# Report the worst paths of each kind, crossings first
set report $::env(OUT)/$name.rpt
file delete $report
foreach check {setup hold} delay {max min} {
    foreach class $classes {
        set slack $worst($check,$class)
        set words "[ns $slack] ns, $failing($check,$class) failing"
        if {$slack eq ""} {
            set words "no paths"
        }
        say "$check [dict get $titles $class]: $words"
        set file [open $report a]
        puts $file "\n==== $mode $corner $check, [dict get $titles $class]: $words\n"
        close $file
        foreach pair $shown($check,$class) {
            lassign $pair start stop
            report_checks -path_delay $delay -from $start -to $stop -format full_clock_expanded -digits 1 >> $report
        }
    }
}

# The worst setup paths from the counter macros' read clocks
if {$factor ne ""} {
    set from_macros [find_timing_paths -from $macros -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $from_macros]} {
        fail "no setup paths from the counter macros"
    }
    # Take what the paths give before any report, since a report frees them
    set macro_worst [get_property [lindex $from_macros 0] slack]
    set macro_failing 0
    set macro_shown {}
    foreach end $from_macros {
        if {[get_property $end slack] < 0} {
            incr macro_failing
        }
        if {[llength $macro_shown] < 3} {
            lappend macro_shown [list [get_property $end startpoint] [get_property $end endpoint]]
        }
    }
    set file [open $report a]
    puts $file "\n==== $mode $corner setup from the counter macros at $factor times typical:\
        [ns $macro_worst] ns, $macro_failing of [llength $from_macros] endpoints failing\n"
    close $file
    set macro_endpoints [llength $from_macros]
    foreach pair $macro_shown {
        lassign $pair start stop
        report_checks -path_delay max -from $start -to $stop -format full_clock_expanded -digits 1 >> $report
    }
    puts [format "MACRO %s %s factor %s setup from the macros %s ns, %d of %d endpoints failing" \
        $mode $corner $factor [ns $macro_worst] $macro_failing $macro_endpoints]
}

# Sum up in one line
set crossing {}
foreach check {setup hold} {
    foreach class {top_to_partition partition_to_top} {
        lappend crossing [ns $worst($check,$class)]
    }
}
puts [format "FLAT %s %s setup %s hold %s ns; across the boundary setup %s in %s out, hold %s in %s out" \
    $mode $corner $total(setup) $total(hold) {*}$crossing]
