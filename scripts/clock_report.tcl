# Zenith-ICAL clock tree report

set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
source $root/flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set input [setting CLOCK_DB build/zenith_ical/9_cts.odb]
set corner [string tolower [setting CLOCK_CORNER ss]]
set spef [setting CLOCK_SPEF ""]
set report_file [setting CLOCK_REPORT ""]
set stage [file rootname [file tail $input]]
set_thread_count [setting THREADS 4]

# Limits in ps
set insertion_limits [dict create \
    clk_tx [setting CLOCK_TX_INSERTION_PS 380.0] \
    clk_div2 [setting CLOCK_DIV_INSERTION_PS 450.0] \
    clk_div4 [setting CLOCK_DIV_INSERTION_PS 450.0]]
set skew_limit [setting CLOCK_SKEW_PS 60.0]
set crossing_limit [setting CLOCK_CROSSING_SKEW_PS 60.0]
set domains {clk_tx clk_div2 clk_div4 clk_ring}

# Stop with a verdict when a figure cannot be measured
proc give_up {reason} {
    global stage corner
    puts "clock_report: cannot measure $stage at [string toupper $corner]: $reason"
    puts "CLOCK REPORT FAIL ($stage, [string toupper $corner])"
    exit 1
}

puts "clock_report: $input at [string toupper $corner]"
if {![file exists $input]} {
    give_up "no database $input"
}
if {$corner ni {ss ff}} {
    give_up "corner $corner is neither ss nor ff"
}

# Read one corner
# Only this corner is loaded, because a generated clock's latency mixes
# the corners of a session that holds several.
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
        if {![llength $files]} {
            give_up "no $tag Liberty for $group $vt in $lib_dir"
        }
        read_liberty [lindex $files end]
    }
}
foreach macro $memory_masters {
    read_liberty $lib_dir/$macro.lib
}

# Read the layout
if {[file extension $input] eq ".def"} {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $memory_masters {
        read_lef $lef_dir/$macro.lef
    }
    read_def $input
} else {
    read_db $input
}
set block [[[ord::get_db] getChip] getBlock]

# Read the functional constraints with the tree propagated
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock M5-$top_routing_layer
set_wire_rc -clock -layer M5

# Drop the derates
# The skew and insertion targets are figures of the tree itself. The timing
# budget carries the 5% derate apart from skew, so it is not counted twice.
unset_timing_derate

# Load the parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    if {![file exists $spef]} {
        give_up "no parasitics file $spef"
    }
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted from the routed wires"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock_report: parasitics $parasitics"

# Collect the sinks
# A sink is a clock pin of a flop, latch or memory. Negative-edge flops are
# measured at the falling edge, everything else at the rising edge. Unused
# spare flops have their clock pins tied and are no sinks, while a spare
# flop that a metal change clocks from the tree is one.
set sinks {}
set untreed {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    if {[string match spare_* $name]} {
        set clock_net [[[$block findInst $name] findITerm CLK] getNet]
        if {$clock_net eq "NULL" || [$clock_net getSigType] ne "CLOCK"} continue
    }
    set master [get_property $inst ref_name]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
        lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
        continue
    }
    set edge [expr {[regexp {^(SDFL|DFFL)} $master] ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$edge]
    dict set sinks [get_full_name $pin] [dict create clock [lindex $clocks 0] arrival $arrival inst $name master $master]

    # Check that a tree buffer drives the pin
    # A memory pin may have a clock gate of its own, which a tree buffer
    # drives in turn.
    set iterm [[$block findInst $name] findITerm [get_name [get_property $pin liberty_port]]]
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [[[$iterm getInst] getMaster] isBlock] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm CLK] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} {
        lappend untreed [get_full_name $pin]
    }
}
puts "clock_report: [dict size $sinks] sinks"
if {[llength $unclocked]} {
    give_up "[llength $unclocked] sinks without exactly one clock, such as [lindex $unclocked 0]"
}
if {[llength $untreed]} {
    give_up "no clock tree: [llength $untreed] sinks are driven by no tree buffer, such as [lindex $untreed 0]"
}

# Sort the sinks by domain
set domain_sinks {}
dict for {pin entry} $sinks {
    dict lappend domain_sinks [dict get $entry clock] $pin
}
foreach domain $domains {
    if {![dict exists $domain_sinks $domain]} {
        give_up "no sinks on $domain"
    }
}

set rows {}
set details {}
set failures 0

# Add a row of the table and count a miss
proc add_row {figure clock value limit where} {
    global rows details failures
    if {$limit eq ""} {
        set result info
    } elseif {$value <= $limit} {
        set result PASS
    } else {
        set result FAIL
        incr failures
    }
    lappend rows [list $figure $clock $value [expr {$limit eq "" ? "-" : [format %.1f $limit]}] $result]
    lappend details [list $figure $clock $where]
}

# Measure insertion delay and skew per domain
# The arrival counts from the clk_tx or clk_ring port, so a divided clock
# includes its divider gate.
foreach domain $domains {
    set latest ""
    set earliest ""
    foreach pin [dict get $domain_sinks $domain] {
        set arrival [dict get $sinks $pin arrival]
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $pin]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $pin]
        }
    }
    set limit [expr {[dict exists $insertion_limits $domain] ? [dict get $insertion_limits $domain] : ""}]
    add_row "insertion delay" $domain [lindex $latest 0] $limit [lindex $latest 1]
    add_row "skew, [llength [dict get $domain_sinks $domain]] sinks" $domain \
        [expr {[lindex $latest 0] - [lindex $earliest 0]}] $skew_limit \
        "[lindex $latest 1] - [lindex $earliest 1]"
}

# Measure skew at the crossing registers
# Every register that launches into a crossing endpoint is paired with it.
# Scan inputs and lockup latches are left out, because those paths only
# carry data in shift mode, where every register is on clk_scan.
set crossing_pairs 0
foreach {launch capture} {clk_tx clk_div2 clk_tx clk_div4 clk_div2 clk_tx clk_div4 clk_tx} {
    set pairs {}
    set worst ""
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        set endpoint [get_property $end endpoint]
        if {[get_property $endpoint is_port]} continue
        if {[get_name [get_property $endpoint liberty_port]] eq "SI"} continue
        set capture_pin [get_full_name [get_property $end endpoint_clock_pin]]
        if {![dict exists $sinks $capture_pin]} continue
        foreach start [get_fanin -to $endpoint -startpoints_only -trace_arcs enabled] {
            set launch_pin [get_full_name $start]
            if {![dict exists $sinks $launch_pin] || [dict get $sinks $launch_pin clock] ne $launch} continue
            if {[string match DLL* [dict get $sinks $launch_pin master]]} continue
            if {[dict exists $pairs "$launch_pin $capture_pin"]} continue
            set skew [expr {[dict get $sinks $capture_pin arrival] - [dict get $sinks $launch_pin arrival]}]
            dict set pairs "$launch_pin $capture_pin" $skew
            if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
                set worst [list $skew "[dict get $sinks $launch_pin inst] -> [dict get $sinks $capture_pin inst]"]
            }
        }
    }
    puts "clock_report: $launch to $capture, [llength $ends] endpoints, [dict size $pairs] register pairs"
    incr crossing_pairs [dict size $pairs]
    if {![dict size $pairs]} {
        lappend rows [list "crossing skew, no pairs" "$launch>$capture" "" - none]
        lappend details [list "crossing skew" "$launch>$capture" "no functional path"]
        continue
    }
    add_row "crossing skew, [dict size $pairs] pairs" "$launch>$capture" [expr {abs([lindex $worst 0])}] $crossing_limit \
        [format "%+.1f ps, %s" [lindex $worst 0] [lindex $worst 1]]
}

if {!$crossing_pairs} {
    give_up "no register pairs between clk_tx and the divided clocks"
}

# Print the table
set lines {}
lappend lines "Clock tree of $stage at [string toupper $corner], parasitics $parasitics"
lappend lines "Latest arrival at each sink from the clock port, without derates, in ps"
lappend lines ""
lappend lines [format "%-28s %-16s %9s %9s  %s" figure clock value limit result]
foreach row $rows {
    lassign $row figure clock value limit result
    if {$value ne ""} {
        set value [format %.1f $value]
    }
    lappend lines [format "%-28s %-16s %9s %9s  %s" $figure $clock $value $limit $result]
}
lappend lines ""
lappend lines "Where"
foreach detail $details {
    lassign $detail figure clock where
    lappend lines [format "  %-26s %-16s %s" [lindex [split $figure ,] 0] $clock $where]
}
set text [join $lines \n]
puts ""
puts $text
puts ""
if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set out [open $report_file w]
    puts $out $text
    close $out
}

if {$failures} {
    puts "CLOCK REPORT FAIL ($stage, [string toupper $corner]): $failures of [llength $rows] figures over their limits"
    exit 1
}
puts "CLOCK REPORT PASS ($stage, [string toupper $corner]): [llength $rows] figures within their limits"
