# Zenith-ICAL timing closure library

# Clock tree and repair settings
# Clock trunks route on M5 to M7. Hold is repaired to the hold margin of the
# settings, and crossings among clk_tx, clk_div2 and clk_div4 to 25 ps more,
# because the two directions of a crossing want opposite skew and the tree
# balances neither.
set tree_layers M5-M7
set crossing_hold_margin 25.0
set hold_uncertainty 8.0
set crossing_clocks {clk_tx clk_div2 clk_div4}

# Time both modes
# The functional constraints stay the mode of commands, and the shift mode
# gets a slow and a fast scene of its own, so that repairs see both.
proc read_modes {{corners {ss ff}}} {
    global lib_dir memory_masters
    set ::clock_tree_built 1
    set_mode func
    read_constraints
    set_mode shift
    foreach corner $corners {
        set tag [string toupper $corner]
        set libraries {}
        foreach vt {LVT RVT SLVT} {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                lappend libraries [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] end]
            }
        }
        foreach macro $memory_masters {
            lappend libraries $lib_dir/$macro.lib
        }
        define_scene ${corner}_shift -mode shift -liberty $libraries
    }
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    set_mode func
}

# Source the layout tool's own options for a step, where it has any
proc source_hook {name} {
    if {![info exists ::env(LAYOUT_HOOKS)]} return
    set hook [file join $::env(LAYOUT_HOOKS) $name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

# Repair setup, then hold with the crossing margin
# The margin is given as more hold uncertainty between the crossing clocks,
# on top of the constraints' own, and taken off again after the repair.
proc repair_stage {} {
    global hold_margin crossing_hold_margin hold_uncertainty crossing_clocks
    with_scan_ports_free 0 {
        repair_design
    }
    repair_timing -setup -setup_margin 0
    if {!$::hold_repair_unrouted} {
        puts "Hold is left to the routed repair"
        puts "Buffers that joined the group of their loads: [join_load_groups]"
        return
    }
    foreach from $crossing_clocks {
        foreach to $crossing_clocks {
            if {$from ne $to} {
                set_clock_uncertainty -hold [expr {$hold_uncertainty + $crossing_hold_margin}] -from [get_clocks $from] -to [get_clocks $to]
            }
        }
    }
    repair_timing -hold -hold_margin $hold_margin
    foreach from $crossing_clocks {
        foreach to $crossing_clocks {
            if {$from ne $to} {
                unset_clock_uncertainty -hold -from [get_clocks $from] -to [get_clocks $to]
            }
        }
    }
    puts "Buffers that joined the group of their loads: [join_load_groups]"
}

proc report_path {name} {
    global build_dir
    file mkdir $build_dir/reports
    return $build_dir/reports/$name
}

# Worst and total negative slack of the paths captured by one clock
proc clock_slack {clock delay scene} {
    set worst ""
    foreach end [find_timing_paths -to [get_clocks $clock] -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set total 0.0
    set failing [find_timing_paths -to [get_clocks $clock] -path_delay $delay -scenes $scene \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    foreach end $failing {
        set total [expr {$total + [get_property $end slack]}]
    }
    return [list $worst $total [llength $failing]]
}

# Slack per mode, scene and clock, and the constraint checks
proc report_stage_timing {stage} {
    set out [open [report_path ${stage}_timing.txt] w]
    puts $out [format "%-6s %-9s %-6s %-9s %10s %12s %8s" mode scene check clock wns_ps tns_ps failing]
    foreach {mode scenes held} {func {ss ff} 0 shift {ss_shift ff_shift} 1} {
        set_mode $mode
        foreach scene $scenes {
            foreach {check delay} {setup max hold min} {
                foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
                    lassign [clock_slack $clock $delay $scene] worst total count
                    if {$worst eq ""} continue
                    puts $out [format "%-6s %-9s %-6s %-9s %10.1f %12.1f %8d" $mode $scene $check $clock $worst $total $count]
                }
                set worst ""
                foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
                    set slack [get_property $end slack]
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
                if {$worst ne ""} {
                    puts $out [format "%-6s %-9s %-6s %-9s %10.1f" $mode $scene $check all $worst]
                }
            }
        }
        check_setup -verbose > [report_path ${stage}_check_setup_$mode.txt]
        with_scan_ports_free $held {
            report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path ${stage}_electrical_$mode.txt]
        }
    }
    set_mode func
    close $out
    puts [read [set in [open [report_path ${stage}_timing.txt]]]]
    close $in
    report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
        > [report_path ${stage}_setup_paths.txt]
    report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > [report_path ${stage}_hold_paths.txt]
}

# Late clock latency of each register and memory at one scene
# Clock gates and bounds that ignore clock latency are left out.
proc register_latencies {clock scene} {
    set found {}
    foreach end [find_timing_paths -to [get_clocks $clock] -path_delay max -scenes $scene \
        -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_path_delay]} continue
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} continue
        set cell [get_property $pin instance]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        set memory [$master isBlock]
        if {!$memory && ![regexp {^(SDF|DLL)} [$master getName]]} continue
        dict set found [get_full_name $cell] [list [expr {[$end target_clk_delay] * 1e12}] $memory]
    }
    return $found
}

# Insertion delay and skew of every clock, and skew at the crossings
proc report_clock_trees {stage} {
    set out [open [report_path ${stage}_clocks.txt] w]
    puts $out "Late clock latency at the register and memory clock pins, in ps"
    puts $out ""
    puts $out [format "%-9s %-6s %9s %9s %9s %8s %9s %9s" clock corner registers min_ps max_ps skew_ps mem_min mem_max]
    set latencies {}
    foreach scene {ss ff} {
        foreach clock {clk_tx clk_div2 clk_div4 clk_ring} {
            set pins [register_latencies $clock $scene]
            dict set latencies $scene $clock $pins
            set registers [lmap {name entry} $pins {expr {[lindex $entry 1] ? [continue] : [lindex $entry 0]}}]
            set memories [lmap {name entry} $pins {expr {[lindex $entry 1] ? [lindex $entry 0] : [continue]}}]
            if {![llength $registers]} continue
            set low [tcl::mathfunc::min {*}$registers]
            set high [tcl::mathfunc::max {*}$registers]
            set memory_range [expr {[llength $memories] ? [format "%9.1f %9.1f" [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]] : [format "%9s %9s" - -]}]
            puts $out [format "%-9s %-6s %9d %9.1f %9.1f %8.1f %s" $clock $scene [llength $registers] $low $high [expr {$high - $low}] $memory_range]
        }
    }

    # Skew at the crossing registers
    # Launch and capture latencies are both late ones, so the derate shifts
    # them alike.
    puts $out ""
    puts $out "Skew between launch and capture registers of crossings, capture minus launch, in ps"
    puts $out ""
    puts $out [format "%-9s %-9s %-6s %7s %9s %9s  %s" from to corner paths min_ps max_ps "worst pair"]
    global crossing_clocks
    foreach scene {ss ff} {
        set all {}
        foreach clock $crossing_clocks {
            dict for {name entry} [dict get $latencies $scene $clock] {
                dict set all $name [lindex $entry 0]
            }
        }
        foreach from $crossing_clocks {
            foreach to $crossing_clocks {
                if {$from eq $to} continue
                set skews {}
                set worst {0 ""}
                foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -scenes $scene \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                    set launch [get_full_name [get_property [get_property $end startpoint] instance]]
                    set capture [get_full_name [get_property [get_property $end endpoint] instance]]
                    if {![dict exists $all $launch] || ![dict exists $all $capture]} continue
                    set skew [expr {[dict get $all $capture] - [dict get $all $launch]}]
                    lappend skews $skew
                    if {abs($skew) > abs([lindex $worst 0])} {
                        set worst [list $skew "$launch -> $capture"]
                    }
                }
                if {![llength $skews]} continue
                puts $out [format "%-9s %-9s %-6s %7d %9.1f %9.1f  %s" $from $to $scene [llength $skews] \
                    [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] [lindex $worst 1]]
            }
        }
    }
    close $out
    puts [read [set in [open [report_path ${stage}_clocks.txt]]]]
    close $in
}

# Router violations, unrouted nets and antenna violations
proc report_routing {stage drc_file {antennas 0}} {
    set violations 0
    if {[file exists $drc_file]} {
        set in [open $drc_file]
        foreach line [split [read $in] \n] {
            if {[regexp -nocase {^\s*violation type} $line]} { incr violations }
        }
        close $in
    }
    set unrouted {}
    foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    set out [open [report_path ${stage}_routing.txt] w]
    puts $out "router_violations $violations"
    puts $out "antenna_violations $antennas"
    puts $out "unrouted_nets [llength $unrouted]"
    foreach name [lrange $unrouted 0 49] {
        puts $out "  $name"
    }
    close $out
    puts "Routing: $violations router violations, $antennas antenna violations, [llength $unrouted] unrouted nets"
}

# Time on the extracted routes
# The timer takes the extraction through a SPEF file, read for every scene.
proc time_routes {stage} {
    global platform build_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/$stage.spef
    read_spef $build_dir/$stage.spef
}

# Routed repair at one corner
# A routed stage of a speed grade repairs at one corner a session, as
# sign-off times it: hold with only the fast corner loaded, then setup with
# only the slow one. Each session places its new and resized cells around
# the locked routed ones and reroutes the nets that changed.
proc stage_input {} {
    return $::env(STAGE_INPUT)
}

proc stage_name {} {
    return $::env(STAGE_NAME)
}

proc open_routed_stage {corner} {
    global signal_layers tree_layers dont_use_cells
    open_stage [stage_input] $corner
    read_modes $corner
    set_routing_layers -signal $signal_layers -clock $tree_layers
    set_dont_use $dont_use_cells
    time_routes [stage_name]_start
    reread_constraints
}

# Read both modes' constraints again on the extracted routes
# The port budgets take their reference register from the clock arrivals
# at the moment the constraints are read, and read before extraction they
# pick it on arrivals without wires. The scenes must exist before the SPEF
# is read, so the constraints are read a second time instead of late.
proc reread_constraints {} {
    set_mode func
    read_constraints
    set_mode shift
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    set_mode func
}

# Cells with their masters and places, to find what a repair changed
proc cell_record {} {
    set record {}
    foreach inst [[block] getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $record
}

# Place the changed cells and reroute their nets
# extra_nets are nets that lost a cell, whose wires no longer fit.
proc place_and_reroute {before stage {extra_nets {}}} {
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

    set touched {}
    foreach net $extra_nets {
        dict set touched [$net getName] $net
    }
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
    puts "[dict size $touched] nets rerouted"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc [report_path ${stage}_drc.rpt] -verbose 1
    global_connect
    set antennas [check_antennas -report_file [report_path ${stage}_antennas.txt]]
    report_routing $stage [report_path ${stage}_drc.rpt] $antennas
}

# Worst slack and failing ends of each mode at the loaded corner
proc corner_slack {corner delay {floor 0.0}} {
    set lines {}
    foreach {mode scene} [list func $corner shift ${corner}_shift] {
        set_mode $mode
        set worst ""
        foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        set failing [llength [find_timing_paths -path_delay $delay -scenes $scene \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max $floor]]
        lappend lines [format "%s %s %s: worst %.1f ps, %d ends under %.1f ps" $mode $corner \
            [expr {$delay eq "max" ? "setup" : "hold"}] $worst $failing $floor]
    }
    set_mode func
    return $lines
}

# Hold buffers and their count
proc hold_buffer_count {} {
    set count 0
    foreach inst [[block] getInsts] {
        if {[string match hold* [$inst getName]]} { incr count }
    }
    return $count
}

# Keep the router out of the pin strips
# The chip routes to the pins through the strips that the abstract leaves
# open at the die edge, so metal of the block there outside the pin shapes
# could short to the chip's wires. Each strip is blocked except for the
# pins on its layer, at the layer's minimum spacing from them. Each
# blockage counts as a wire of minimum width, as a neighbouring pin would,
# since the wide-metal spacing (72 nm) of a wider shape would bar the pins'
# own access. The blockages are taken out before the final database.
proc pin_strip_edge {box die} {
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

proc pin_strip_obstructions {} {
    set die [[block] getDieArea]
    set band [dbu 1.0]
    set found {}
    foreach obstruction [[block] getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq "NULL" || [$obstruction isSlotObstruction] || [$obstruction isFillObstruction]} continue
        if {[$box xMax] <= [$die xMin] + $band || [$box xMin] >= [$die xMax] - $band ||
            [$box yMax] <= [$die yMin] + $band || [$box yMin] >= [$die yMax] - $band} {
            lappend found $obstruction
        }
    }
    return $found
}

proc block_pin_strips {} {
    set die [[block] getDieArea]
    set tech [[ord::get_db] getTech]
    if {[llength [pin_strip_obstructions]]} {
        error "the pin strips already hold [llength [pin_strip_obstructions]] blockages"
    }

    # Collect each layer's pins by edge
    set spans {}
    set depth {}
    foreach bterm [[block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set edge [pin_strip_edge $box $die]
                if {$edge eq "inside"} continue
                if {$edge in {west east}} {
                    dict lappend spans [list $layer $edge] [list [$box yMin] [$box yMax]]
                    set extent [expr {$edge eq "west" ? [$box xMax] - [$die xMin] : [$die xMax] - [$box xMin]}]
                } else {
                    dict lappend spans [list $layer $edge] [list [$box xMin] [$box xMax]]
                    set extent [expr {$edge eq "south" ? [$box yMax] - [$die yMin] : [$die yMax] - [$box yMin]}]
                }
                if {![dict exists $depth $layer $edge] || $extent > [dict get $depth $layer $edge]} {
                    dict set depth $layer $edge $extent
                }
            }
        }
    }

    # Block the gaps between the pins
    set count 0
    dict for {key list} $spans {
        lassign $key layer edge
        set tech_layer [$tech findLayer $layer]
        set gap [$tech_layer getSpacing]
        set extent [dict get $depth $layer $edge]
        set gaps {}
        set start [expr {$edge in {west east} ? [$die yMin] : [$die xMin]}]
        foreach span [lsort -integer -index 0 $list] {
            lappend gaps [list $start [expr {[lindex $span 0] - $gap}]]
            set start [expr {max($start, [lindex $span 1] + $gap)}]
        }
        lappend gaps [list $start [expr {$edge in {west east} ? [$die yMax] : [$die xMax]}]]
        foreach piece $gaps {
            lassign $piece low high
            if {$high - $low < [$tech_layer getWidth]} continue
            switch $edge {
                west { set obstruction [odb::dbObstruction_create [block] $tech_layer [$die xMin] $low [expr {[$die xMin] + $extent}] $high] }
                east { set obstruction [odb::dbObstruction_create [block] $tech_layer [expr {[$die xMax] - $extent}] $low [$die xMax] $high] }
                south { set obstruction [odb::dbObstruction_create [block] $tech_layer $low [$die yMin] $high [expr {[$die yMin] + $extent}]] }
                north { set obstruction [odb::dbObstruction_create [block] $tech_layer $low [expr {[$die yMax] - $extent}] $high [$die yMax]] }
            }
            $obstruction setEffectiveWidth [$tech_layer getWidth]
            incr count
        }
    }
    puts "Blocked the pin strips with $count blockages"
    return $count
}

proc clear_pin_strips {} {
    set obstructions [pin_strip_obstructions]
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    puts "Took out [llength $obstructions] pin strip blockages"
}
