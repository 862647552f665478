# Zenith-ICAL hold margin by path class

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

set input [setting HOLD_DB build/zenith_ical/final/final.odb]
set spef [setting HOLD_SPEF build/zenith_ical/handoff/zenith_ical_ff.spef]
set mode [setting HOLD_MODE func]
set margin [setting HOLD_MARGIN_PS $hold_margin]
set report_file [setting HOLD_REPORT ""]
set paths_file [setting HOLD_PATHS_REPORT ""]
set_thread_count [setting THREADS 4]

proc give_up {reason} {
    global mode
    puts "hold_report: $reason"
    puts "HOLD REPORT FAIL ($mode, FF)"
    exit 1
}

puts "hold_report: $input in $mode mode at FF"
foreach file [list $input $spef $root/constraints/$mode.sdc] {
    if {![file exists $file]} {
        give_up "no file $file"
    }
}

# Read the fast corner alone
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]]
        if {![llength $files]} {
            give_up "no FF Liberty for $group $vt in $lib_dir"
        }
        read_liberty [lindex $files end]
    }
}
foreach macro $memory_masters {
    read_liberty $lib_dir/$macro.lib
}
read_db $input
set block [[[ord::get_db] getChip] getBlock]
# Read the parasitics ahead of the constraints
# The port budgets pick their reference register from the clock arrivals
# when the constraints are read, as sign-off does after extraction.
read_spef $spef
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc

# Sort the hold endpoints into classes
# A scan input of a flop or the input of a lockup latch is a shift path,
# whatever the mode, since the timer checks that pin in both.
set classes [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDF* $master]} {
        dict lappend classes shift [get_pins "$name/SI"]
        dict lappend classes register [get_pins "$name/D"]
    } elseif {[string match DLL* $master]} {
        dict lappend classes shift [get_pins "$name/D"]
    } elseif {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin_name [[$iterm getMTerm] getName]
            if {$pin_name in {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
            dict lappend classes memory [get_pins "$name/$pin_name"]
        }
    }
}
foreach class {shift register memory} {
    if {![dict exists $classes $class]} {
        give_up "no $class endpoints found"
    }
}

# Worst path of a query, captured by one of the given clocks
proc worst_path {options {capture {}}} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$options] {
        if {[llength $capture] && [get_name [get_property $path endpoint_clock]] ni $capture} continue
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Clock pins of the registers of each clock
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1} {
        dict lappend clock_pins [get_name [lindex $clocks 0]] $pin
    }
}

# Worst path between registers of two clock sets, to data pins only
proc worst_between {from to} {
    global classes clock_pins
    set starts {}
    foreach clock $from {
        if {![dict exists $clock_pins $clock]} {
            give_up "no register is clocked by $clock"
        }
        lappend starts {*}[dict get $clock_pins $clock]
    }
    return [worst_path [list -from $starts -to [dict get $classes register]] $to]
}

# Measure each class
set rows {}
lappend rows [list "scan shift (SI and lockup inputs)" [worst_path [list -to [dict get $classes shift]]]]
lappend rows [list "memory input pins" [worst_path [list -to [dict get $classes memory]]]]
lappend rows [list "input ports to registers" [worst_path [list -from [all_inputs] -to [dict get $classes register]]]]
if {$mode eq "func"} {
    lappend rows [list "clk_tx to divided clocks" [worst_between clk_tx {clk_div2 clk_div4}]]
    lappend rows [list "divided clocks to clk_tx" [worst_between {clk_div2 clk_div4} clk_tx]]
    lappend rows [list "clk_div2 to clk_div4" [worst_between clk_div2 clk_div4]]
    lappend rows [list "clk_div4 to clk_div2" [worst_between clk_div4 clk_div2]]
    foreach clock {clk_tx clk_div2 clk_div4 clk_ring} {
        lappend rows [list "$clock to $clock" [worst_between $clock $clock]]
    }
} else {
    lappend rows [list "clk_scan registers, data pins" [worst_between clk_scan clk_scan]]
}

# Report and judge
set lines {}
lappend lines "Hold slack by path class, $mode mode at FF, in ps (margin $margin)"
lappend lines ""
lappend lines [format "%-34s %8s  %-6s  %s" class slack result "startpoint -> endpoint"]
set failed 0
foreach row $rows {
    lassign $row class path
    if {$path eq ""} {
        lappend lines [format "%-34s %8s  %-6s  %s" $class - none "no timed path"]
        continue
    }
    set slack [get_property $path slack]
    set result [expr {$slack < $margin ? "FAIL" : "PASS"}]
    if {$result eq "FAIL"} {
        incr failed
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend lines [format "%-34s %8.1f  %-6s  %s -> %s" $class $slack $result $start $end]
}
if {[string match "*none*" [join [lrange $lines 3 5] \n]]} {
    give_up "a shift, memory or input port class has no timed path"
}
foreach line $lines {
    puts $line
}
if {$report_file ne ""} {
    set out [open $report_file w]
    puts $out [join $lines \n]
    close $out
}
# Write the three worst paths with their clocks
# They are laid out as sign-off's hold report lays out its paths, so that
# the two can be read side by side.
if {$paths_file ne ""} {
    report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $paths_file
}
if {$failed} {
    puts "HOLD REPORT FAIL ($mode, FF): $failed classes below $margin ps"
    exit 1
}
puts "HOLD REPORT PASS ($mode, FF): every class at $margin ps or more"
