# Synthesis of one level at the slow corner

# Read the words of the make include
set sources {}
set blackboxes {}
set macro_libs {}
set parameters {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        switch $key {
            top { set top $value }
            sdc { set sdc $value }
            out { set out $value }
            threads { set threads $value }
            blackbox { lappend blackboxes $value }
            macro_lib { lappend macro_libs $value }
            parameter { lappend parameters $value }
            default { error "unknown setting $key" }
        }
    } else {
        lappend sources $word
    }
}
file mkdir $out
set_thread_count $threads

# Read the cells at SS, three thresholds, macros last
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Bar weak cells, scan cells and flops without a scan twin
# The flops are swapped for scan flops in the layout, and DFFHQx4 has a true output that no scan flop has.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL*}

# Keep registers by name for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set options [list -top $top]
foreach box $blackboxes {
    lappend options -blackbox $box
}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Build and write
synthesize
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
