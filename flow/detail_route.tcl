# Zenith-ICAL detailed routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure.tcl]

open_stage 10_global_route
read_modes
set_routing_layers -signal $signal_layers -clock $tree_layers

# Route
# Signals stay on M2 to M7 and reach the cell pins on M1. M8 and M9 carry
# only the supply straps.
# The last passes only trade a few markers at the memory pins back and
# forth, so the router stops after 24 and the ECO stage takes the rest.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 24 \
    -output_drc [report_path 11_detail_route_drc.rpt] -verbose 1

# Check the routes
set antennas [check_antennas -report_file [report_path 11_detail_route_antennas.txt]]
report_routing 11_detail_route [report_path 11_detail_route_drc.rpt] $antennas

# Save before extraction, which drops the router's patches
save_stage 11_detail_route

time_routes 11_detail_route
report_stage_timing 11_detail_route
report_clock_trees 11_detail_route
