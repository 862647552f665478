# Zenith-ICAL placed timing report

source [file join [file dirname [info script]] common.tcl]

open_stage 7_detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir

# Summarize each clock at the slow corner
set summary [open $report_dir/place_timing.txt w]
puts $summary [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]
foreach clock {clk_tx clk_div2 clk_div4 clk_ring} {
    set ends [find_timing_paths -to [get_clocks $clock] -path_delay max -scenes ss \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set wns {}
    foreach end [find_timing_paths -to [get_clocks $clock] -path_delay max -scenes ss -group_path_count 1] {
        set slack [get_property $end slack]
        if {$wns eq "" || $slack < $wns} { set wns $slack }
    }
    set tns 0.0
    foreach end $ends {
        set tns [expr {$tns + [get_property $end slack]}]
    }
    puts $summary [format "%-10s %10.1f %12.1f %10d" $clock $wns $tns [llength $ends]]
}
close $summary

# Report the worst paths of each clock
foreach clock {clk_tx clk_div2 clk_div4 clk_ring} {
    report_checks -to [get_clocks $clock] -path_delay max -scenes ss -group_path_count 10 \
        -format end > $report_dir/place_${clock}_ends.txt
    report_checks -to [get_clocks $clock] -path_delay max -scenes ss -group_path_count 3 \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/place_${clock}_paths.txt
}
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $report_dir/place_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
report_design_area > $report_dir/place_area.txt

puts [read [open $report_dir/place_timing.txt]]
