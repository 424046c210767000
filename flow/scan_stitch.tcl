# Scan chain stitching by location

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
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

set block [ord::get_db_block]

# Group the scan flops by clock
array unset domain_flops
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend domain_flops([clock_source [$inst findITerm CLK]]) $inst
}
foreach clock [array names domain_flops] {
    puts "scan: [llength $domain_flops($clock)] flops on clock '$clock'"
}

# Order flops in bands of rows, alternating direction, so each link is short
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($band * 1000))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Cut each clock's flops into its chains and link them port to port
foreach {clock first last} $::env(SCAN_CHAINS) {
    if {![info exists domain_flops($clock)]} { error "scan: no flops on clock $clock" }
    set ordered [serpentine $domain_flops($clock) 10.0]
    set count [expr {$last - $first + 1}]
    set size [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set start [expr {($chain - $first) * $size}]
        set members [lrange $ordered $start [expr {$start + $size - 1}]]
        set link [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $link
        }
        foreach inst $members {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $link
            set link [[$inst findITerm QN] getNet]
        }
        # Take the scan output off its tie and onto the chain's last flop
        set out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$out getNet]
        $out disconnect
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            set loads 0
            foreach iterm [$tied getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            if {$loads == 0} {
                foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $tied
            }
        }
        $out connect $link
        puts "scan: chain $chain on '$clock', [llength $members] flops"
    }
}
