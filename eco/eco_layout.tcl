# Threshold ECO on the top's database

source flow/asap7.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "final.odb"}]
read_db $::env(IN)/$database
set db [ord::get_db]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set routed [expr {[$block designIsRouted] ? 1 : 0}]
puts "eco: read $::env(IN)/$database ([expr {$routed ? "routed" : "placed"}], [llength [$block getInsts]] instances)"

# Time a routed layout on its built clock tree
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)

proc fail {message} {
    puts "eco: FAIL $message"
    exit 1
}

# Index the instances by name without escapes, and keep each start place and status
array set named {}
array set start_place {}
array set start_status {}
array set start_master {}
foreach inst [$block getInsts] {
    set named([string map {\\ {}} [$inst getName]]) $inst
    set start_place($inst) [$inst getLocation]
    set start_status($inst) [$inst getPlacementStatus]
    set start_master($inst) [[$inst getMaster] getName]
}

# Return the one instance whose name matches, or stop
proc find_one {pattern} {
    global named
    set found [array names named $pattern]
    if {[llength $found] != 1} {
        fail "[llength $found] instances match $pattern, expected one"
    }
    return $named([lindex $found 0])
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

proc master {name} {
    global db
    set found [$db findMaster $name]
    if {$found eq "NULL"} { fail "no cell $name in the libraries" }
    return $found
}

# Return the clock leaves of some registers, which must all hang below one clock gate
# Once the clock tree is built, a gated clock reaches its registers over one or more leaf nets.
proc clock_leaves {flops} {
    set leaves [lsort -unique [lmap inst $flops { pin_net $inst CLK }]]
    set gates {}
    foreach leaf $leaves {
        set net $leaf
        set gate ""
        for {set depth 0} {$depth < 16 && $gate eq ""} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            if {[string match ICG* [[$driver getMaster] getName]]} {
                set gate [$driver getName]
            } elseif {[string match BUF* [[$driver getMaster] getName]]} {
                set net [[$driver findITerm A] getNet]
            } else {
                break
            }
        }
        lappend gates $gate
    }
    set gates [lsort -unique $gates]
    if {[llength $gates] != 1 || [lindex $gates 0] eq ""} {
        fail "[[lindex $flops 0] getName] and its neighbours hang below [llength $gates] clock gates: $gates"
    }
    puts "eco: [llength $flops] registers on [llength $leaves] leaves of [lindex $gates 0]: [lmap leaf $leaves { $leaf getName }]"
    return $leaves
}

# Find the registers of the configuration and of the slot's copy, and their clock leaves
# The slot's copy of the iteration count is unread with one iteration built, so synthesis removes
# it; the input enables beside it are loaded on the same gated clock.
set control_flops [lmap index {0 1 2} { find_one "u_config_regs.control_iterations\\\[$index\\\]*" }]
set slot_flops [lmap index {0 1 2} { find_one "u_req_rx.slot_en_in\\\[$index\\\]*" }]
set control_leaves [clock_leaves $control_flops]
set slot_leaves [clock_leaves $slot_flops]

# Extract a routed layout's wires for the timer, through a parasitics file read for each corner
proc read_extraction {} {
    global platform corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $::env(OUT)/eco.spef
    write_spef $spef
    if {$corners eq ""} {
        read_spef $spef
    } else {
        foreach corner $corners {
            read_spef -corner [string tolower $corner] $spef
        }
    }
    file delete $spef
}

# Find the slack that each clock leaf's registers have to spare in a routed layout
# A new sink makes its leaf a little later, which takes setup slack from the paths that the leaf
# launches and hold slack from those that it captures.
array set spare {}
if {$routed} {
    read_extraction
    foreach leaf [concat $control_leaves $slot_leaves] {
        set worst ""
        foreach pin [get_pins -of_objects [get_nets [$leaf getName]]] {
            if {[get_property $pin direction] ne "input"} continue
            foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
                set direction [get_property $other direction]
                if {$direction eq "output"} {
                    set slack [get_property $other slack_max]
                } elseif {$direction eq "input" && [get_property $other lib_pin_name] in {D SI}} {
                    set slack [get_property $other slack_min]
                } else {
                    continue
                }
                if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
            }
        }
        if {$worst eq ""} { fail "no slack found on the registers of clock leaf [$leaf getName]" }
        set spare($leaf) $worst
        puts [format "eco: clock leaf %s has %.1f ps to spare" [$leaf getName] $worst]
    }
}

# Find the write data, the readback's sources and the reset
set write_data [lmap bit {4 5} { pin_net [find_one "u_config_regs.access_data\\\[$bit\\\]*"] QN }]
set address [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    pin_net [find_one "u_config_regs.access_address\\\[$bit\\\]*"] QN
}]
set state [lmap bit {0 1 2} { pin_net [find_one "u_config_regs.state\\\[$bit\\\]*"] QN }]
set write_flag [pin_net [find_one "u_config_regs.access_write*"] QN]
set ready [pin_net [find_one "u_voq_counters.ready\$*"] QN]
set reset [pin_net [find_one "register_rst_n*"] QN]
set readback_flops [lmap bit {4 5} { find_one "u_config_regs.transfer_read_data\\\[$bit\\\]*" }]
set revision_flop [find_one "u_config_regs.transfer_read_data\\\[8\\\]*"]

# Find the partition's threshold pins and the ties that hold them
set partition [find_one u_merge]
if {[[$partition getMaster] getName] ne "merge_engine"} { fail "u_merge is not the merge_engine partition" }
set threshold_pins {}
set ties {}
foreach bit {0 1 2} {
    set iterm [$partition findITerm "sum_threshold\[$bit\]"]
    if {$iterm eq "NULL"} { fail "u_merge has no pin sum_threshold\[$bit\]" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "u_merge/sum_threshold\[$bit\] is unconnected" }
    set drivers {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend drivers [$other getInst] }
    }
    if {[llength $drivers] != 1 || ![string match TIELO* [[[lindex $drivers 0] getMaster] getName]]} {
        fail "u_merge/sum_threshold\[$bit\] is not held by one low tie"
    }
    lappend threshold_pins $iterm
    lappend ties [lindex $drivers 0]
}
set ties [lsort -unique $ties]
puts "eco: sum_threshold held by [llength $ties] tie cells: [lmap tie $ties { $tie getName }]"

# Open an incremental routing round on a routed layout before the first edit
if {$routed} {
    global_route -start_incremental
}

# Name new registers as synthesis names their neighbours
set control_name [[lindex $control_flops 0] getName]
set slot_name [[lindex $slot_flops 0] getName]
set added {}

# A cell and a net of one name would clash in the written netlist
proc add_cell {master_name name connections} {
    global block added
    if {[$block findNet $name] ne "NULL"} { fail "a net is already named $name" }
    set inst [odb::dbInst_create $block [master $master_name] $name]
    if {$inst eq "NULL"} { fail "could not add $name" }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend added $inst
    return $inst
}

proc add_net {name} {
    global block
    if {[$block findInst $name] ne "NULL"} { fail "a cell is already named $name" }
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { fail "could not add net $name" }
    return $net
}

# Add the CONTROL[5:4] flops on CONTROL's gated clock, reset to 0
# Their value is inverted beside each flop, and a buffer beside each slot flop drives the long way
# to the partition's pins; such cells are placed at their drivers.
set at_driver {}
set scan_enable [pin_net [lindex $control_flops 0] SE]
set control_qn {}
set control_value {}
set control_new {}
foreach bit {0 1} {
    set next [add_net eco_control_threshold_next_$bit]
    add_cell NOR2x1_ASAP7_75t_R eco_control_threshold_load_$bit \
        [list A [lindex $write_data $bit] B $reset Y $next]
    set qn [add_net eco_control_threshold_n_$bit]
    regsub {iterations\\\[0\\\]} $control_name "threshold\\\[$bit\\\]" name
    lappend control_new [add_cell SDFHx1_ASAP7_75t_R $name \
        [list CLK [lindex $control_leaves 0] D $next QN $qn SE $scan_enable SI $qn]]
    set value [add_net eco_control_threshold_$bit]
    lappend at_driver [add_cell INVx1_ASAP7_75t_R eco_control_threshold_inv_$bit [list A $qn Y $value]]
    lappend control_qn $qn
    lappend control_value $value
}

# Add the slot's copy, loaded in c0 with the other CONTROL fields
set slot_qn {}
set slot_new {}
foreach bit {0 1} {
    set qn [add_net eco_slot_threshold_n_$bit]
    regsub {en_in\\\[0\\\]} $slot_name "threshold\\\[$bit\\\]" name
    lappend slot_new [add_cell SDFHx1_ASAP7_75t_R $name \
        [list CLK [lindex $slot_leaves 0] D [lindex $control_value $bit] QN $qn SE $scan_enable SI $qn]]
    set far [add_net eco_slot_threshold_far_$bit]
    lappend at_driver [add_cell BUFx4_ASAP7_75t_R eco_slot_threshold_buffer_$bit [list A $qn Y $far]]
    lappend slot_qn $far
}

# Take the threshold pins off their ties
foreach iterm $threshold_pins { $iterm disconnect }
set removed {}
foreach tie $ties {
    set net [pin_net $tie L]
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed [list [$tie getName] [[$tie getMaster] getName] [$tie getLocation]]
        unset start_place($tie)
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    } else {
        puts "eco: tie [$tie getName] kept for its other $loads loads"
    }
}

# Decode t = max(1, m) one-hot onto the pins: bit 0 for 1 cell, bit 1 for 2, bit 2 for 4
# The slot flops give only QN, so bit 0 is the buffered QN[1] itself.
lassign $slot_qn code_n0 code_n1
set code_0 [add_net eco_slot_threshold_0]
add_cell INVx1_ASAP7_75t_R eco_decode_inverter [list A $code_n0 Y $code_0]
set two_cells [add_net eco_threshold_two]
add_cell NOR2x1_ASAP7_75t_R eco_decode_two [list A $code_n1 B $code_0 Y $two_cells]
set four_cells [add_net eco_threshold_four]
add_cell NOR2x1_ASAP7_75t_R eco_decode_four [list A $code_n1 B $code_n0 Y $four_cells]
[lindex $threshold_pins 0] connect $code_n1
[lindex $threshold_pins 1] connect $two_cells
[lindex $threshold_pins 2] connect $four_cells

# Select a CONTROL read as it loads the read data
# The read data loads CONTROL when the state is DECODE (1), the core is ready and out of reset,
# the access is a read and the address is 0x0001. Every term is taken from a register's QN.
set low_address [add_net eco_read_address_low]
add_cell AND5x1_ASAP7_75t_R eco_readback_address_low [list A [lindex $address 1] B [lindex $address 2] \
    C [lindex $address 3] D [lindex $address 4] E [lindex $address 5] Y $low_address]
set middle_address [add_net eco_read_address_middle]
add_cell AND5x1_ASAP7_75t_R eco_readback_address_middle [list A [lindex $address 6] B [lindex $address 7] \
    C [lindex $address 8] D [lindex $address 9] E [lindex $address 10] Y $middle_address]
set high_address [add_net eco_read_address_high]
add_cell AND5x1_ASAP7_75t_R eco_readback_address_high [list A [lindex $address 11] B [lindex $address 12] \
    C [lindex $address 13] D [lindex $address 14] E [lindex $address 15] Y $high_address]
set ones [add_net eco_read_ones]
add_cell NOR3x1_ASAP7_75t_R eco_readback_ones [list A [lindex $address 0] B [lindex $state 0] C $ready Y $ones]
set zeros [add_net eco_read_zeros]
add_cell AND4x1_ASAP7_75t_R eco_readback_zeros [list A [lindex $state 1] B [lindex $state 2] C $write_flag \
    D $high_address Y $zeros]
set running [add_net eco_read_running]
add_cell INVx1_ASAP7_75t_R eco_readback_running [list A $reset Y $running]
set select [add_net eco_read_control]
add_cell AND5x1_ASAP7_75t_R eco_readback_control [list A $low_address B $middle_address C $zeros D $ones \
    E $running Y $select]

# Put CONTROL[5:4] into the read data behind the existing readback multiplexers
foreach bit {0 1} flop $readback_flops {
    set data [pin_net $flop D]
    [$flop findITerm D] disconnect
    set merged [add_net eco_read_data_[expr {$bit + 4}]]
    add_cell AO21x1_ASAP7_75t_R eco_readback_data_[expr {$bit + 4}] \
        [list A1 $select A2 [lindex $control_value $bit] B $data Y $merged]
    [$flop findITerm D] connect $merged
}

# Set the revision field of ID to 1 in the read data as ID loads it
# An ID read loads as a CONTROL read does, but with address bit 0 low. Of the field's bits only bit
# 8 reads 1, and the base loads 0 there on an ID read, so an OR at that flop's input is enough.
set decode_ready [add_net eco_read_decode_ready]
add_cell NOR2x1_ASAP7_75t_R eco_revision_decode_ready [list A [lindex $state 0] B $ready Y $decode_ready]
set id_select [add_net eco_read_id]
add_cell AND5x1_ASAP7_75t_R eco_revision_address [list A $low_address B $middle_address C $zeros \
    D [lindex $address 0] E $running Y $id_select]
set data [pin_net $revision_flop D]
[$revision_flop findITerm D] disconnect
set merged [add_net eco_read_data_8]
add_cell AO21x1_ASAP7_75t_R eco_revision_data [list A1 $id_select A2 $decode_ready B $data Y $merged]
[$revision_flop findITerm D] connect $merged

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Bound each new flop by the sinks of its clock leaves, so that no leaf grows much
proc sink_box {leaf} {
    global added
    set xs {}
    set ys {}
    foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal] || [lsearch -exact $added [$iterm getInst]] >= 0} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { fail "clock leaf [$leaf getName] has no sinks" }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set new_flops [concat $control_new $slot_new]
array set leaf_box {}
array set box {}
foreach flop $new_flops leaves [list $control_leaves $control_leaves $slot_leaves $slot_leaves] {
    set boxes {}
    foreach leaf $leaves {
        set leaf_box($leaf) [sink_box $leaf]
        lappend boxes $leaf_box($leaf)
    }
    set box($flop) [list [tcl::mathfunc::min {*}[lmap entry $boxes { lindex $entry 0 }]] \
                         [tcl::mathfunc::min {*}[lmap entry $boxes { lindex $entry 1 }]] \
                         [tcl::mathfunc::max {*}[lmap entry $boxes { lindex $entry 2 }]] \
                         [tcl::mathfunc::max {*}[lmap entry $boxes { lindex $entry 3 }]]]
    set flop_leaves($flop) $leaves
}

# Place each new cell at the mean of its loads, a flop also with its data input's driver, in
# rounds so that chained new cells settle; a cell whose loads are all new starts at its drivers
for {set round 0} {$round < 6} {incr round} {
    foreach inst $added {
        set loads {}
        set drivers {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$net eq "NULL" || $pin in {CLK SE SI} || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst || [[$other getMTerm] getName] eq "SI"} continue
                if {[lsearch -exact $added [$other getInst]] >= 0 && $round == 0} continue
                if {[$iterm isOutputSignal] && [$other isInputSignal]} {
                    lappend loads [pin_place $other]
                } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
                    lappend drivers [pin_place $other]
                }
            }
        }
        set points $loads
        if {[lsearch -exact $at_driver $inst] >= 0} { set points $drivers }
        if {[info exists box($inst)] || ![llength $points]} { set points [concat $points $drivers] }
        if {![llength $points]} continue
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
        if {[info exists box($inst)]} {
            lassign $box($inst) left bottom right top
            set x [expr {min(max($x, $left), $right)}]
            set y [expr {min(max($y, $bottom), $top)}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Hang each new flop on the nearest clock leaf with 10 ps to spare, or else on the one with most,
# inside that leaf's box
proc box_gap {place box} {
    lassign $place x y
    lassign $box left bottom right top
    return [expr {max($left - $x, 0, $x - $right) + max($bottom - $y, 0, $y - $top)}]
}
foreach flop $new_flops {
    set place [$flop getLocation]
    set ranked {}
    foreach leaf $flop_leaves($flop) {
        if {![info exists spare($leaf)] || $spare($leaf) >= 10.0} {
            lappend ranked [list 0 [box_gap $place $leaf_box($leaf)] $leaf]
        } else {
            lappend ranked [list 1 [expr {-$spare($leaf)}] $leaf]
        }
    }
    set leaf [lindex [lsort -integer -index 0 [lsort -real -index 1 $ranked]] 0 2]
    set clock [$flop findITerm CLK]
    if {[$clock getNet] ne $leaf} {
        $clock disconnect
        $clock connect $leaf
    }
    lassign $place x y
    lassign $leaf_box($leaf) left bottom right top
    $flop setLocation [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]
    puts "eco: [$flop getName] on clock leaf [$leaf getName]"
}

# Move each new input onto the nearest buffered copy of its signal
# Repair has buffered the reset and other wide nets, so the register's own net may be far away.
proc buffered_copies {net} {
    global added
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [lsearch -exact $added $inst] >= 0} continue
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} { lappend copies $output }
        }
    }
    return $copies
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set best $net
        set best_distance ""
        foreach copy [buffered_copies $net] {
            foreach driver [$copy getITerms] {
                if {![$driver isOutputSignal]} continue
                set gap [distance [pin_place $driver] [$inst getLocation]]
                if {$best_distance eq "" || $gap < $best_distance} {
                    set best $copy
                    set best_distance $gap
                }
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            puts "eco: [$inst getName]/[[$iterm getMTerm] getName] from [$net getName] to its copy [$best getName]"
        }
    }
}

# List the links between scan flops: each flop's SI and the flop whose QN drives it
set links {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "QN" && [$iterm getInst] ne $inst} {
            lappend links [list [$iterm getInst] $inst]
        }
    }
}
puts "eco: [llength $links] links between scan flops"

# Link each new flop into a chain on clk, between the two neighbours whose link it lengthens least,
# and take its scan enable from the first of them
# A link whose two flops hang on the new flop's own clock leaf comes first, then one whose second
# flop does. A neighbour on another leaf can be clocked later than the new flop by more than the
# shift path's delay, which missed hold at the fast corner.
foreach flop $new_flops {
    set place [$flop getLocation]
    set leaf [pin_net $flop CLK]
    set ranked {}
    foreach link $links {
        lassign $link previous next
        set detour [expr {[distance [$previous getLocation] $place] + [distance $place [$next getLocation]] \
                          - [distance [$previous getLocation] [$next getLocation]]}]
        set shared [expr {([pin_net $next CLK] eq $leaf) + ([pin_net $previous CLK] eq $leaf)}]
        lappend ranked [list $detour $previous $next $shared]
    }
    set chosen ""
    foreach wanted {2 1 0} {
        foreach entry [lsort -integer -index 0 $ranked] {
            lassign $entry detour previous next shared
            if {$shared < $wanted || ($wanted == 1 && [pin_net $next CLK] ne $leaf)} continue
            if {[clock_port [$previous findITerm CLK]] eq "clk" && [clock_port [$next findITerm CLK]] eq "clk"} {
                set chosen $entry
                break
            }
        }
        if {$chosen ne ""} break
    }
    if {$chosen eq ""} { fail "no scan chain link on clk for [$flop getName]" }
    lassign $chosen detour previous next shared
    set si [$flop findITerm SI]
    $si disconnect
    $si connect [pin_net $previous QN]
    set next_si [$next findITerm SI]
    $next_si disconnect
    $next_si connect [pin_net $flop QN]
    set shift [$flop findITerm SE]
    $shift disconnect
    $shift connect [pin_net $previous SE]
    set index [lsearch -exact $links [list $previous $next]]
    set links [lreplace $links $index $index [list $previous $flop] [list $flop $next]]
    puts [format "eco: chain %s -> %s -> %s, %.1f um longer, %d of the two on its clock leaf" [$previous getName] \
              [$flop getName] [$next getName] [expr {$detour / double($microns)}] $shared]
}

# Take out the fill around the new cells of a routed layout to give them room
set cleared 0
if {$routed} {
    set reach [expr {10 * $microns}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} continue
        set place [$inst getLocation]
        foreach new $added {
            if {[distance $place [$new getLocation]] < $reach} {
                unset start_place($inst)
                odb::dbInst_destroy $inst
                incr cleared
                break
            }
        }
    }
    puts "eco: took out $cleared fill cells around the new cells"
}

# Keep the places aimed at, to log how far legalization took each cell
array set target {}
foreach inst $added {
    set target($inst) [$inst getLocation]
}

# Legalize the new cells alone
# Every other placed cell is LOCKED for detailed placement and gets its own status back after it.
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[info exists start_status($inst)] && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus $start_status($inst)
    }
}
check_placement

# Route the changed nets again in a routed layout, then fill the rows
if {$routed} {
    set touched {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
        }
    }
    set touched [lsort -unique $touched]
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: routing [llength $touched] changed nets again"
    global_route -end_incremental
    detailed_route -output_drc $::env(OUT)/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $::env(TOP_SIGNAL_LAYER)

    set fillers {}
    foreach vt {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fillers
}
global_connect

# Log what the ECO added, resized, moved and removed
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco: added   %-48s %-22s at (%.3f, %.3f), %.1f um from its aim" [$inst getName] \
              [[$inst getMaster] getName] [expr {$x / double($microns)}] [expr {$y / double($microns)}] \
              [expr {[distance $target($inst) [$inst getLocation]] / double($microns)}]]
}
foreach entry $removed {
    lassign $entry name cell place
    puts [format "eco: removed %-48s %-22s from (%.3f, %.3f)" $name $cell \
              [expr {[lindex $place 0] / double($microns)}] [expr {[lindex $place 1] / double($microns)}]]
}
set moved 0
set resized 0
foreach inst [$block getInsts] {
    if {![info exists start_place($inst)] || [lsearch -exact $added $inst] >= 0} continue
    if {[$inst getLocation] ne $start_place($inst)} {
        puts "eco: moved   [$inst getName] from $start_place($inst) to [$inst getLocation]"
        incr moved
    }
    if {[[$inst getMaster] getName] ne $start_master($inst)} {
        puts "eco: resized [$inst getName] from $start_master($inst) to [[$inst getMaster] getName]"
        incr resized
    }
}
puts "eco: [llength $added] cells added, $resized resized, $moved moved, [llength $removed] removed"
if {$routed} {
    puts "eco: $cleared fill cells taken out and the rows filled again"
}

# Report the new paths on estimated or extracted wires
if {$routed} {
    read_extraction
} else {
    estimate_parasitics -placement
}
set reports $::env(OUT)
report_checks -path_delay max -through [get_nets eco_*] -group_path_count 20 -format end > $reports/eco_paths.txt
report_checks -path_delay min -through [get_nets eco_*] -group_path_count 20 -format end >> $reports/eco_paths.txt
report_checks -path_delay max -through [get_pins u_merge/sum_threshold*] -group_path_count 3 >> $reports/eco_paths.txt
report_checks -path_delay min -through [get_pins u_merge/sum_threshold*] -group_path_count 3 >> $reports/eco_paths.txt
report_worst_slack -max > $reports/timing.txt
report_worst_slack -min >> $reports/timing.txt

# Save the ECO revision
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v
