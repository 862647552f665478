# Zenith-ICAL hand-off register arrivals

source [file join [file dirname [info script]] common.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $build_dir/handoff

# Read the routed design at one corner with one mode's constraints
read_views $corner
read_db $build_dir/final/final.odb
read_spef $handoff_dir/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Measure the reference register of each clock
# The port budgets count from the clock arrival at the register that
# at_mean_arrival picks, late for the launch of an input and early for the
# capture of an output, with the derates of the mode.
file mkdir $build_dir/reports
set arrival_file $build_dir/reports/handoff_arrivals_${mode}_$corner.txt
set out [open $arrival_file w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set words [at_mean_arrival $clock]
    set at [lsearch $words -reference_pin]
    if {$at < 0} continue
    set pin [lindex $words $at+1]
    puts $out [format "%s %.2f %.2f %s" $clock [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        [get_full_name $pin]]
}
close $out
puts "Wrote $arrival_file"
