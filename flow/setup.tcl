# Zenith-ICAL design setup

source [file join [file dirname [info script]] common.tcl]

read_views
read_physical
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# Check the constraints
check_setup -verbose

save_stage 1_setup
