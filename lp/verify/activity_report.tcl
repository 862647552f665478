# Memory clock pin activity and power

if {[llength $argv] < 3 || [llength $argv] > 4} {
    puts stderr "usage: tclsh activity_report.tcl PINS RTL_DIR RELEASE_LOG \[DERIVATIVE_LOG\]"
    exit 2
}
lassign $argv expected_pins rtl_dir release_log derivative_log

# Energy of one edge at a macro clock pin, in pJ, from the memories' views
set edge_pj 1.345
# Largest difference from a planned figure that passes without a note, in mW
set note_mw 3.0

# Planned clock pin power of each group in mW: today, gated, and gated with
# the engines' fold reads on the mid-cycle edge alone
set groups {
    accumulators {label "8 accumulators, write and read" today 15.9 gated 0.3 phased 0.3}
    fold_write   {label "4 fold buffers, write" today 5.0 gated 1.2 phased 1.2}
    fold_read    {label "4 fold buffers, read" today 7.94 gated 5.1 phased 3.1}
    tracker      {label "2 tracker memories" today 1.0 gated 0.4 phased 0.4}
}

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL  $text"
}

# Find the clock net of every memory port in release 1.1
set clocks {}
foreach file [lsort [glob -directory $rtl_dir *.sv]] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match instance body} [regexp -all -inline {mem_(?:tp128x64|tp64x64|sp256x32)\s+(\w+)\s*\(([^;]*)\);} $text] {
        foreach {port pin} {rd_clk read wr_clk write clk clock} {
            if {[regexp "\\.$port\\s*\\((\\w+)\\)" $body -> net]} {
                dict set clocks $instance $pin $net
            }
        }
    }
}

# Read the port and pin counts of one run
proc read_run {log} {
    global failures
    set run {ports {} pins {} end 0.0 pass 0}
    if {![file exists $log]} {
        fail "no log $log"
        return $run
    }
    set channel [open $log]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^ACTIVITY port (\S+) (\S+) rise (\d+) enabled (\d+) end ([0-9.]+)$} $line -> path wrapper rising enabled end]} {
            regexp {^(.*)\.u_(read|write)?_?activity$} $path -> instance pin
            if {$pin eq ""} { set pin clock }
            dict set run ports "$instance $pin" [dict create wrapper $wrapper rising $rising enabled $enabled]
            if {$end > [dict get $run end]} { dict set run end $end }
        } elseif {[regexp {^ACTIVITY pin (\S+) rise (\d+) fall (\d+)$} $line -> path rising falling]} {
            regexp {^(.*)\.u_(read|write)?_?pin$} $path -> macro pin
            if {$pin eq ""} { set pin clock }
            dict set run pins "$macro $pin" [dict create rising $rising falling $falling]
        } elseif {$line eq "BENCH PASS"} {
            dict set run pass 1
        }
    }
    close $channel
    if {![dict get $run pass]} {
        fail "$log has no BENCH PASS line"
    }
    if {[dict get $run end] <= 0.0} {
        fail "$log gives no run time"
    }
    return $run
}

# Pair each wrapper port with the macro pin that it clocks
proc pair_pins {name run expected} {
    set rows {}
    dict for {key port} [dict get $run ports] {
        lassign $key instance pin
        set found {}
        dict for {pin_key edges} [dict get $run pins] {
            lassign $pin_key macro macro_pin
            if {$macro_pin eq $pin && [string first "$instance." $macro] == 0} {
                lappend found $edges
            }
        }
        if {[llength $found] != 1} {
            fail "$name: [llength $found] macro pins found for $instance $pin"
            continue
        }
        dict set rows $key [dict merge $port [dict create pin_rising [dict get [lindex $found 0] rising] \
            pin_falling [dict get [lindex $found 0] falling]]]
    }
    if {[dict size $rows] != $expected} {
        fail "$name: [dict size $rows] memory clock pins, expected $expected"
    }
    return $rows
}

# Sum the power of each group of pins
proc group_of {wrapper pin} {
    switch -- $wrapper {
        mem_tp64x64 { return accumulators }
        mem_tp128x64 { return [expr {$pin eq "write" ? "fold_write" : "fold_read"}] }
        mem_sp256x32 { return tracker }
    }
    return other
}

proc sum_of {key} {
    return [expr {[dict exists $::sums $key] ? [dict get $::sums $key] : 0.0}]
}

proc add_to {key value} {
    dict set ::sums $key [expr {[sum_of $key] + $value}]
}

proc milliwatts {edges end} {
    return [expr {$edges * $::edge_pj / $end}]
}

# Read both runs
set release [read_run $release_log]
set release_rows [pair_pins "release 1.1" $release $expected_pins]
set derivative {}
set derivative_rows {}
if {$derivative_log ne ""} {
    set derivative [read_run $derivative_log]
    set derivative_rows [pair_pins derivative $derivative $expected_pins]
}

# Print one row a pin, with its power ungated, gated and in the derivative
set release_end [dict get $release end]
puts [format "Release 1.1 on the workload: %.3f us, %.3f pJ an edge" [expr {$release_end / 1000.0}] $edge_pj]
if {$derivative_log ne ""} {
    puts [format "Derivative on the workload: %.3f us" [expr {[dict get $derivative end] / 1000.0}]]
}
puts ""
set header [format "%-34s %-6s %-9s %9s %9s %6s %8s %8s" instance port clock edges enabled duty ungated gated]
if {$derivative_log ne ""} {
    append header [format " %9s %8s" "lp edges" "lp pins"]
}
puts $header
puts [string repeat - [string length $header]]

set sums {}
foreach key [lsort -dictionary [dict keys $release_rows]] {
    lassign $key instance pin
    set row [dict get $release_rows $key]
    set short [regsub {^zenith_ical_tb\.dut\.} $instance {}]
    set leaf [lindex [split $instance .] end]
    set clock [expr {[dict exists $clocks $leaf $pin] ? [dict get $clocks $leaf $pin] : "?"}]
    set rising [dict get $row rising]
    set enabled [dict get $row enabled]
    set pin_edges [expr {[dict get $row pin_rising] + [dict get $row pin_falling]}]

    # Check the counts of release 1.1
    if {$clock eq "?"} {
        fail "release 1.1: no clock found for $short $pin"
    }
    if {$rising == 0 || $enabled == 0 || [dict get $row pin_rising] == 0} {
        fail "release 1.1: $short $pin has a zero count (edges $rising, enabled $enabled, pin [dict get $row pin_rising])"
    }
    if {[dict get $row pin_rising] != $rising} {
        fail "release 1.1: $short $pin pin saw [dict get $row pin_rising] rising edges against $rising of its clock"
    }

    set ungated [milliwatts $pin_edges $release_end]
    set gated [milliwatts [expr {2 * $enabled}] $release_end]
    set duty [expr {$rising > 0 ? 100.0 * $enabled / $rising : 0.0}]
    set line [format "%-34s %-6s %-9s %9d %9d %5.1f%% %8.3f %8.3f" $short $pin $clock $rising $enabled $duty $ungated $gated]
    set group [group_of [dict get $row wrapper] $pin]
    add_to "$group today" $ungated
    add_to "$group gated" $gated

    # Add the edges that reach the derivative's pin
    if {$derivative_log ne ""} {
        if {![dict exists $derivative_rows $key]} {
            fail "derivative: no record of $short $pin"
        } else {
            set lp_row [dict get $derivative_rows $key]
            set lp_rising [dict get $lp_row pin_rising]
            set lp_edges [expr {$lp_rising + [dict get $lp_row pin_falling]}]
            set lp_power [milliwatts $lp_edges [dict get $derivative end]]
            if {[dict get $lp_row enabled] == 0 || $lp_rising == 0} {
                fail "derivative: $short $pin has a zero count (enabled [dict get $lp_row enabled], pin $lp_rising)"
            }
            if {$lp_rising != [dict get $lp_row enabled]} {
                fail "derivative: $short $pin pin saw $lp_rising rising edges against [dict get $lp_row enabled] enabled ones"
            }
            append line [format " %9d %8.3f" $lp_rising $lp_power]
            add_to "$group phased" $lp_power
        }
    }
    puts $line
}

# Compare each group with its planned figures
puts ""
set columns {today "today (ungated)" gated "gated, release 1.1 enables"}
if {$derivative_log ne ""} {
    lappend columns phased "derivative at the pins"
}
puts [format "%-32s %-28s %8s %8s %8s" group figure planned measured diff]
puts [string repeat - 88]
set notes {}
foreach {column title} $columns {
    set planned_total 0.0
    set measured_total 0.0
    dict for {group plan} $groups {
        set planned [dict get $plan $column]
        set measured [sum_of "$group $column"]
        set planned_total [expr {$planned_total + $planned}]
        set measured_total [expr {$measured_total + $measured}]
        set diff [expr {$measured - $planned}]
        puts [format "%-32s %-28s %8.2f %8.2f %+8.2f" [dict get $plan label] $title $planned $measured $diff]
        if {abs($diff) > $note_mw} {
            lappend notes [format "%s, %s: measured %.2f mW against %.2f mW planned" [dict get $plan label] $title $measured $planned]
        }
    }
    set diff [expr {$measured_total - $planned_total}]
    puts [format "%-32s %-28s %8.2f %8.2f %+8.2f" "all 26 pins" $title $planned_total $measured_total $diff]
    if {abs($diff) > $note_mw} {
        lappend notes [format "all pins, %s: measured %.2f mW against %.2f mW planned" $title $measured_total $planned_total]
    }
    puts [format "FIGURE clock_pins_%s_mw %.2f" $column $measured_total]
}
puts ""
if {[llength $notes] == 0} {
    puts "every group within $note_mw mW of its planned figure"
} else {
    foreach note $notes {
        puts "over $note_mw mW from the plan: $note"
    }
}

if {[llength $failures] > 0} {
    puts "ACTIVITY FAIL: faults [llength $failures]"
    exit 1
}
puts "ACTIVITY PASS"
