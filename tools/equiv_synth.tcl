# Zenith-ICAL synthesis for the equivalence check

# Run the project's synthesis script, with every synthesize call also
# writing the inner stages that guide the checker. The stages do not
# change the netlist.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::env(EQUIV_STAGES)
}
source [file join [file dirname [info script]] synth.tcl]
