# Trim hold final layout

source flow/common.tcl
source flow/closure.tcl
source flow/scan_trace.tcl
source [file join [file dirname [info script]] trace_used_spares.tcl]
count_out_used_spares

read_views
read_db $build_dir/eco_2_route.odb
read_modes
set final_dir $build_dir/final
file mkdir $final_dir

# Write the database, the DEF and the netlist
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $final_dir/final.v

# Trace the scan chains
# Every used spare flop must now lie on a chain.
report_scan_chains [report_path final_scan_chains.txt] $final_dir/scan_chains.csv
set in [open $final_dir/scan_chains.csv]
set chained [read $in]
close $in
set in [open $build_dir/used_spares.csv]
set used [lrange [split [string trim [read $in]] \n] 1 end]
close $in
set unchained {}
foreach line $used {
    lassign [split $line ,] name master role
    if {[string match SDF* $master] && ![string match *,$name,* $chained] && ![string match *,$name $chained]} {
        lappend unchained $name
    }
}
if {[llength $unchained]} {
    error "used spare flops off the chains: [join $unchained {, }]"
}

# Check the routes
set antennas [check_antennas -report_file [report_path final_antennas.txt]]
report_routing final [report_path eco_2_route_drc.rpt] $antennas

# Time the routed design
time_routes final
report_stage_timing final
report_clock_trees final

# Worst slack through each net of the change
# Both modes at both corners, setup and hold, for every net that the
# change made.
set out [open [report_path final_change_nets.txt] w]
puts $out [format "%-34s %-6s %-9s %10s %10s" net mode scene setup_ps hold_ps]
set names [lsort -dictionary [lmap net [[block] getNets] {
    expr {[string match trim_hold_eco_* [$net getName]] ? [$net getName] : [continue]}
}]]
foreach {mode scenes} {func {ss ff} shift {ss_shift ff_shift}} {
    set_mode $mode
    foreach name $names {
        foreach scene $scenes {
            set slacks {}
            foreach delay {max min} {
                set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -scenes $scene -group_path_count 1]
                lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
            }
            puts $out [format "%-34s %-6s %-9s %10s %10s" $name $mode $scene {*}$slacks]
        }
    }
}
set_mode func
close $out

# Worst slew on each net of the change, against its limit
# The timer reports the pin with the least slew slack of each net, over
# both corners.
set out [open [report_path final_change_slews.txt] w]
puts $out [format "%-34s %6s %10s %10s %10s" net pins limit_ps slew_ps slack_ps]
foreach name $names {
    set net [get_nets $name]
    with_output_to_variable report {report_check_types -max_slew -net $net}
    if {![regexp {\n\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $report -> limit slew slack]} {
        error "no slew check on $name"
    }
    puts $out [format "%-34s %6d %10.1f %10.1f %10.1f" $name [llength [get_pins -of_objects $net]] $limit $slew $slack]
}
close $out
