# Synthesis with stages for the equivalence check

# Take the stages folder out of the words
set stages ""
set words {}
foreach word $argv {
    if {[regexp {^stages=(.*)$} $word -> stages]} continue
    lappend words $word
}
if {$stages eq ""} { error "no stages folder given" }
set argv $words

# Run the build's own synthesis script with the stages written
# The stages do not change the netlist, so they fit the one that the layout took.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages -stages $::stages {*}$args
}
source tools/synth.tcl
