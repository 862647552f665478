#!/usr/bin/env tclsh
# Zenith-ICAL flow check

lassign $argv build_dir pending_file
if {$build_dir eq ""} {
    puts "usage: check_flow.tcl BUILD_DIR [PENDING_FILE]"
    exit 2
}
set reports [file join $build_dir reports]
set logs [file join $build_dir logs]
puts "Checking the flow's reports in $build_dir"

# Read the open items
# Only rows whose key has no colon belong to the project's own checks.
set pending {}
if {$pending_file ne "" && [file exists $pending_file]} {
    set in [open $pending_file]
    foreach line [split [read $in] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set key [lindex [split $line] 0]
        if {[string first : $key] >= 0} continue
        dict set pending $key [string trim [string range $line [string length $key] end]]
    }
    close $in
    puts "Open items from $pending_file: [dict size $pending]"
}

proc pending_reason {item} {
    global pending
    dict for {key reason} $pending {
        if {[string match $key $item]} { return $reason }
    }
    return ""
}

set failures 0
proc verdict {item description faults {detail ""}} {
    global failures
    set text [expr {$detail eq "" ? $description : "$description: $detail"}]
    if {!$faults} {
        puts "pass     $item  $text"
        return
    }
    set reason [pending_reason $item]
    if {$reason ne ""} {
        puts "pending  $item  $text ($reason)"
        return
    }
    puts "FAIL     $item  $text"
    incr failures
}

proc read_lines {path} {
    if {![file exists $path]} {
        return -code error "missing $path"
    }
    set in [open $path]
    set lines [split [read $in] \n]
    close $in
    return $lines
}

# A value from a report of 'name value' lines
proc report_value {path name} {
    foreach line [read_lines $path] {
        if {[lindex $line 0] eq $name} { return [lindex $line 1] }
    }
    return -code error "$path has no $name"
}

# Run one check; a check that can't read its input fails
proc check {item description script} {
    if {[catch {uplevel 1 $script} result]} {
        verdict $item $description 1 "can't run: $result"
    } else {
        lassign $result faults detail
        verdict $item $description $faults $detail
    }
}

# Unconstrained endpoints, mode by mode
foreach mode {func shift} {
    check flow/unconstrained/$mode "no endpoint is unconstrained in $mode mode" {
        set names {}
        set listing 0
        foreach line [read_lines [file join $reports final_check_setup_$mode.txt]] {
            if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
                set listing 1
            } elseif {[regexp {^\S} $line]} {
                set listing 0
            } elseif {$listing && [string trim $line] ne ""} {
                lappend names [string trim $line]
            }
        }
        list [llength $names] "[llength $names] endpoints[expr {[llength $names] ? ", such as [lindex $names 0]" : ""}]"
    }
}

# Slew and capacitance, mode by mode
foreach mode {func shift} {
    check flow/electrical/$mode "no pin exceeds its slew or capacitance limit in $mode mode" {
        set pins [lmap line [read_lines [file join $reports final_electrical_$mode.txt]] {
            expr {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] ? $pin : [continue]}
        }]
        set pins [lsort -unique $pins]
        list [llength $pins] "[llength $pins] pins over[expr {[llength $pins] ? ", such as [lindex $pins 0]" : ""}]"
    }
}

# Constraints that match nothing
check flow/unmatched_constraints "every constraint matches an object" {
    set warnings [lmap line [read_lines [file join $logs final.log]] {
        expr {[regexp {^\[WARNING STA-\d+\] .*( not found| does nothing)} $line] ? $line : [continue]}
    }]
    list [llength $warnings] "[llength $warnings] warnings[expr {[llength $warnings] ? ", such as [lindex $warnings 0]" : ""}]"
}

# Memories
check flow/macros "every memory is placed legally" {
    set count [report_value [file join $reports final_macros.txt] illegal_macros]
    list $count "$count illegal"
}

# Supplies
check flow/supplies "every supply pin is on its supply net" {
    set count [report_value [file join $reports final_supplies.txt] unconnected_supply_pins]
    list $count "$count unconnected"
}

# Routes
check flow/unrouted "every net is routed" {
    set count [report_value [file join $reports final_routing.txt] unrouted_nets]
    list $count "$count unrouted nets"
}

check flow/router_drc "the router leaves no violation" {
    set count [report_value [file join $reports final_routing.txt] router_violations]
    list $count "$count violations"
}

check flow/antennas "no antenna violation" {
    set count [report_value [file join $reports final_routing.txt] antenna_violations]
    list $count "$count violations"
}

# Slack at the slow and the fast corner, per mode and check
set timing_file [file join $reports final_timing.txt]
if {[catch {read_lines $timing_file} lines]} {
    verdict flow/slack "slack is not negative" 1 "can't run: $lines"
} else {
    set worst {}
    foreach line $lines {
        if {[llength $line] < 5 || [lindex $line 0] eq "mode" || [lindex $line 3] ne "all"} continue
        lassign $line mode scene kind clock slack
        dict set worst "$mode/[lindex [split $scene _] 0]/$kind" $slack
    }
    if {![dict size $worst]} {
        verdict flow/slack "slack is not negative" 1 "can't run: no slack in $timing_file"
    }
    dict for {key slack} $worst {
        verdict flow/slack/$key "$key slack is not negative" [expr {$slack < 0}] "worst $slack ps"
    }
}

if {$failures} {
    puts "Flow check failed: $failures of the checks above"
    exit 1
}
puts "Flow check passed"
exit 0
