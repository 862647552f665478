# Zenith-ICAL hand-off constraints

source [file join [file dirname [info script]] common.tcl]

set mode $::env(HANDOFF_MODE)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Read the routed design with one mode's constraints
read_views
read_db $build_dir/final/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Write them as the timer holds them
set sdc_file $handoff_dir/${design}_$mode.sdc
write_sdc $sdc_file
puts "Wrote $sdc_file"
