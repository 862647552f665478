# Zenith-ICAL detailed placement

source [file join [file dirname [info script]] common.tcl]

open_stage 6_repair
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
check_placement -verbose

save_stage 7_detail_place
