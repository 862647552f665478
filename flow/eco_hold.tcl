# Zenith-ICAL routed hold repair at FF

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure.tcl]

set stage [stage_name]
open_routed_stage ff
puts "Before: [join [corner_slack ff min $hold_margin] {; }], [hold_buffer_count] hold buffers"

# Pad the ends under the hold margin
# Only ends that miss the margin get padding, so that a later round does not
# add back what the slow corner's setup check took out. The padding aims
# 1 ps above the margin, because the reroute after it moves a few ends by
# up to half a picosecond (an end at 7.95 ps after the grade's last round).
set hold_guard 1.0
set before [cell_record]
global_route -start_incremental
repair_timing -hold -hold_margin [expr {$hold_margin + $hold_guard}] -hold_missed_only
puts "Buffers that joined the group of their loads: [join_load_groups]"
place_and_reroute $before $stage

save_stage $stage
time_routes $stage
puts "After: [join [corner_slack ff min $hold_margin] {; }], [hold_buffer_count] hold buffers"
puts "Setup at FF: [join [corner_slack ff max] {; }]"
