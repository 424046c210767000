# ASAP7 views at one corner (CORNER, SS unless given), or at several (CORNERS, such as "SS FF")

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]

# Read the technology and cells, three thresholds
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Each block's views are a LEF and a Liberty file; a partition's file named *_ss.lib has one for
# each corner beside it (*_tt.lib, *_ff.lib), and a macro with one file serves every corner.
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}]
foreach {lef lib} $block_views {
    read_lef $lef
}

proc read_corner_libraries {corner args} {
    global platform block_views
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty {*}$args [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty {*}$args $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach {lef lib} $block_views {
        regsub {_ss\.lib$} $lib "_[string tolower $corner].lib" lib
        read_liberty {*}$args $lib
    }
}

if {$corners eq ""} {
    read_corner_libraries $corner
} else {
    define_corners {*}[lmap c $corners { string tolower $c }]
    foreach c $corners {
        read_corner_libraries $c -corner [string tolower $c]
    }
}

# Bar weak cells and flops without a scan twin, as synthesis does, unless the views are only read
if {![info exists views_only]} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL*}
}
