# Zenith-ICAL resize and repair

source [file join [file dirname [info script]] common.tcl]

open_stage 5_global_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Repair slew, load and fan-out
# The scan enable is held by case analysis, so it is buffered explicitly.
repair_design -case_ports

# Repair setup
repair_timing -setup -setup_margin 0

report_design_area
save_stage 6_repair
