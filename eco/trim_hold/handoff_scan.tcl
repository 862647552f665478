# Trim hold hand-off scan report

source [file join [file dirname [info script]] trace_used_spares.tcl]
run_with_used_spares flow/handoff_scan.tcl
