# Zenith-ICAL hand-off timing views

source [file join [file dirname [info script]] common.tcl]

set corner $::env(HANDOFF_CORNER)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Read one corner
# With both corners in one session the fast model takes the slow corner's
# clock-to-output, so each corner is written from a session of its own.
read_views $corner
read_db $build_dir/final/final.odb

# Extract the routes
# The kit has one set of extraction rules, so both corners' files carry the
# same parasitics.
set spef_file $handoff_dir/${design}_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_file
puts "Wrote $spef_file"
read_spef $spef_file

# Read the functional constraints without port drivers
# The model would count the driving cell of every input port into each of
# its arcs, so the set_driving_cell lines are left out.
set in [open $::env(SDC_FILE)]
set lines [split [read $in] \n]
close $in
file mkdir $build_dir/reports
set model_sdc $build_dir/reports/handoff_model_$corner.sdc
set out [open $model_sdc w]
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $out $line
}
close $out
set ::clock_tree_built 1
read_sdc $model_sdc

# Write the timing model
set liberty_file $handoff_dir/${design}_$corner.lib
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $liberty_file
puts "Wrote $liberty_file"
