# Merge engine abstract and timing views

source flow/asap7.tcl
read_db $::env(IN)/placed.odb

# Write the abstract once, with the slow corner, and M1 to M6 closed over the whole block
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/merge_engine.lef

    # Open M7 again but for the straps, which the abstract keeps as supply pins.
    # The block's signals end at M6, and the top routes over it on M7 between the straps.
    set file [open $::env(OUT)/merge_engine.lef]
    set abstract [read $file]
    close $file
    set obstruction [string first "\n  OBS" $abstract]
    set tail [string range $abstract $obstruction end]
    if {$obstruction < 0 || ![regsub {\n *LAYER M7 ;\n *RECT [^;]*;} $tail {} tail]} {
        error "views: no M7 obstruction found in the abstract"
    }
    set file [open $::env(OUT)/merge_engine.lef w]
    puts -nonewline $file "[string range $abstract 0 [expr {$obstruction - 1}]]$tail"
    close $file
}

# Time the placed block at this corner alone and without port drivers, which the top's own cells
# replace; with several corners loaded every view would get the slow clock-to-output
read_sdc constraints/merge_engine_view.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set view merge_engine_[string tolower $corner]
write_timing_model -library_name $view $::env(OUT)/$view.lib
