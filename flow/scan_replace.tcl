# Scan flop swap

# Swap every flop for its scan twin, keeping the name, place and connections.
# Synchronizer first stages (first_stage in sync_cell) stay plain flops and off the chains, and the
# asynchronous reset_sync flops have no scan twin.
set db [ord::get_db]
set block [ord::get_db_block]
set shift_net [[$block findBTerm scan_en] getNet]
set first_stage_pattern *.first_stage*
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set name [$inst getName]
    if {[string match $first_stage_pattern $name]} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $shift_net
    [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "scan: swapped $swapped flops, kept [llength $kept] synchronizer first stages plain"
foreach name $kept { puts "scan:   plain $name" }
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { puts "scan:   off chain [$inst getName] ([[$inst getMaster] getName])" }
}
