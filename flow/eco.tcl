# Zenith-ICAL routed timing ECO

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure.tcl]

open_stage 11_detail_route
read_modes
set_routing_layers -signal $signal_layers -clock $tree_layers
set_dont_use $dont_use_cells
time_routes 12_eco_start
if {[info exists timing_after_extraction] && $timing_after_extraction} {
    reread_constraints
}
report_stage_timing 12_eco_start

# Find what is left to mend
# The round runs only where a setup, slew, capacitance or fanout check
# fails on the extracted routes, or hold falls below the repair margin, so a
# clean design passes unchanged.
proc worst_slack {delay} {
    set worst 1e9
    foreach scene {ss ff ss_shift ff_shift} {
        foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
            set worst [expr {min($worst, [get_property $end slack])}]
        }
    }
    return $worst
}
set setup_worst [worst_slack max]
set hold_worst [worst_slack min]
with_scan_ports_free 0 {
    with_output_to_variable checks {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
set electrical [regexp -all {VIOLATED} $checks]
puts [format "Before the ECO: setup %.1f ps, hold %.1f ps, %d electrical violations" $setup_worst $hold_worst $electrical]

if {$setup_worst < 0 || $hold_worst < $hold_margin || $electrical > 0} {
    # Note the cells as routed
    set before {}
    foreach inst [[block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # Repair on the routed design
    global_route -start_incremental
    repair_stage

    # Mend the new hold buffers' slews
    # The hold repair comes after the design repair, and on the corrected
    # RTL's layout one of its buffers drove 325.7 ps against the 320 ps
    # limit once routed, so the design repair runs again with room in hand.
    with_scan_ports_free 0 {
        repair_design -slew_margin 10 -cap_margin 10
    }

    # Place only new and resized cells
    # Every other cell is locked, so that the routes around it stay valid.
    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Reroute the nets of every changed cell
    set touched {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: [dict size $touched] nets rerouted"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc [report_path 12_eco_drc.rpt] -verbose 1
    global_connect
} else {
    file copy -force [report_path 11_detail_route_drc.rpt] [report_path 12_eco_drc.rpt]
}

set antennas [check_antennas -report_file [report_path 12_eco_antennas.txt]]
report_routing 12_eco [report_path 12_eco_drc.rpt] $antennas
save_stage 12_eco

time_routes 12_eco
report_stage_timing 12_eco
report_clock_trees 12_eco
