# Parasitics of one routed level

foreach name {IN SPEF FLOW_HOME} {
    if {![info exists ::env($name)]} {
        puts stderr "write_spef: set $name"
        exit 1
    }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set blocks [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
foreach file [list $::env(IN) {*}$blocks] {
    if {![file exists $file]} {
        puts stderr "write_spef: no file $file"
        exit 1
    }
}

# Read the layout
# OpenROAD can't read the layout tool's database, so it reads the DEF with the LEFs instead.
if {[file extension $::env(IN)] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $blocks {
        read_lef $lef
    }
    read_def $::env(IN)
} else {
    read_db $::env(IN)
}

# Give the cuts the platform's resistances (setRC.tcl), in ohms
# The technology LEF has none, and extraction would take every via as a short.
set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Count the signal nets that have routed wires
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}

# Extract the routed wires with the kit's rules
# A placed level has no wires yet. Its nets are estimated from the placement only when ESTIMATE
# is set, which serves while the routed level is not there, so that sign-off never takes them.
file mkdir [file dirname $::env(SPEF)]
if {$routed == 0 && ![info exists ::env(ESTIMATE)]} {
    puts stderr "write_spef: $::env(IN) has no routed nets; set ESTIMATE to estimate them from the placement"
    exit 1
}
if {$routed > 0} {
    puts "write_spef: extracting $routed routed nets of $::env(IN)"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
} else {
    puts "write_spef: $::env(IN) has no routed nets, so its parasitics are estimated from the placement"
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz] 0]
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(SPEF)
}

# Check that the file holds nets
set nets 0
set file [open $::env(SPEF)]
while {[gets $file line] >= 0} {
    if {[string match "*D_NET *" $line]} { incr nets }
}
close $file
if {$nets == 0} {
    puts stderr "write_spef: $::env(SPEF) has no nets"
    exit 1
}
puts "write_spef: $nets nets in $::env(SPEF)"
