# Zenith-ICAL global routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure.tcl]

open_stage 9_cts
read_modes
set_routing_layers -signal $signal_layers -clock $tree_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

# Add M4 tracks through the memory pins
# The 64x64 memories are 28.0 um tall, which is no whole number of M4
# pitches, so with their tops flush with the core their pins fall between
# the M4 tracks and the router finds no access to them. Each such offset
# gets a track pattern of its own.
set m4 [[[ord::get_db] getTech] findLayer M4]
set tracks [[block] findTrackGrid $m4]
lassign [$tracks getGridPatternY 0] origin count step
set offsets {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step}]
        if {$offset != 0} { dict set offsets $offset [[$inst getMaster] getName] }
    }
}
dict for {offset master} $offsets {
    $tracks addGridPatternY [expr {$origin + $offset}] $count $step
    puts [format "M4 tracks added %.3f um off the grid for %s" [microns $offset] $master]
}

# Route
# Every routing layer keeps a quarter of its tracks back for the detailed
# router, as the platform's own setting does, but M4 and M6 only 15%. The
# lanes carry their data west to east, so the horizontal layers fill first,
# and these two have the wider pitch and no cell pins to reach.
set_global_routing_layer_adjustment $signal_layers 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
global_route -congestion_iterations 30 -congestion_report_file [report_path 10_global_route_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage_timing 10_global_route_routed

# Repair on the routes
global_route -start_incremental
repair_stage
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [report_path 10_global_route_congestion.rpt]

# Check antennas
# The kit has no antenna rules, so the check is expected to find nothing.
check_antennas -report_file [report_path 10_global_route_antennas.txt]

estimate_parasitics -global_routing
report_stage_timing 10_global_route
report_clock_trees 10_global_route
report_design_area

save_stage 10_global_route
