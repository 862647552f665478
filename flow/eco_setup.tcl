# Zenith-ICAL routed setup check at SS

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure.tcl]

set stage [stage_name]
open_routed_stage ss
puts "Before: [join [corner_slack ss max] {; }], [hold_buffer_count] hold buffers"

# Late arrival at a pin, either edge
proc late_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Hold buffers on a path, each with its delay, slowest first
proc path_hold_buffers {end} {
    set buffers {}
    set pins [[$end path] pins]
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
        set output [lindex $pins $index]
        set input [lindex $pins [expr {$index + 1}]]
        set cell [get_full_name [get_property $output instance]]
        if {![string match hold* $cell] || [get_full_name [get_property $input instance]] ne $cell} continue
        lappend buffers [list $cell [expr {[late_arrival $output] - [late_arrival $input]}]]
    }
    return [lsort -real -decreasing -index 1 $buffers]
}

# Take a buffer out, joining its loads to its input net
proc remove_buffer {name} {
    set inst [[block] findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return $input
}

# Take out padding that costs setup
# On every end that misses setup at SS, the hold buffers on its path come
# out, slowest first, until their delay covers the miss and 2 ps. The next
# hold round at FF pads again only what then misses hold.
set before [cell_record]
global_route -start_incremental
set removed {}
set joined_nets {}
foreach {mode scene} {func ss shift ss_shift} {
    set_mode $mode
    foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set needed [expr {2.0 - [get_property $end slack]}]
        foreach entry [path_hold_buffers $end] {
            lassign $entry name delay
            if {$needed <= 0} break
            if {[dict exists $removed $name]} continue
            dict set removed $name $delay
            set needed [expr {$needed - $delay}]
        }
    }
}
set_mode func
foreach name [dict keys $removed] {
    lappend joined_nets [remove_buffer $name]
}
puts "Hold buffers taken out for setup: [dict size $removed]"
foreach {name delay} $removed {
    puts [format "  %s %.1f ps" $name $delay]
}

# Repair what still misses setup, and the electrical limits
# No buffer comes out here, since hold padding is counted among them.
estimate_parasitics -global_routing
with_scan_ports_free 0 {
    repair_design
}
repair_timing -setup -setup_margin 0 -skip_buffer_removal
puts "Buffers that joined the group of their loads: [join_load_groups]"
place_and_reroute $before $stage [lsort -unique $joined_nets]

save_stage $stage
time_routes $stage
puts "After: [join [corner_slack ss max] {; }], [hold_buffer_count] hold buffers"
puts "Hold at SS: [join [corner_slack ss min $hold_margin] {; }]"
