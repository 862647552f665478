# Zenith-ICAL hand-off abstract

source [file join [file dirname [info script]] common.tcl]

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

read_db $build_dir/final/final.odb

# Write the abstract
set lef_file $handoff_dir/$design.lef
write_abstract_lef $lef_file
puts "Wrote $lef_file"
