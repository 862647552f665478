# Zenith-ICAL paths into and out of each memory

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

set input [setting MEMORY_DB build/zenith_ical/final/final.odb]
set spef [setting MEMORY_SPEF build/zenith_ical/handoff/zenith_ical_ss.spef]
set corner [setting MEMORY_CORNER ss]
set report_file [setting MEMORY_REPORT ""]
set expected [setting MEMORY_COUNT 14]
set_thread_count [setting THREADS 4]

proc give_up {reason} {
    global corner
    puts "memory_paths: $reason"
    puts "MEMORY PATHS FAIL (func, [string toupper $corner])"
    exit 1
}

puts "memory_paths: $input in func mode at [string toupper $corner]"
foreach file [list $input $spef $root/constraints/func.sdc] {
    if {![file exists $file]} {
        give_up "no file $file"
    }
}

# Read one corner
set suffix [string toupper $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]]
        if {![llength $files]} {
            give_up "no $suffix Liberty for $group $vt in $lib_dir"
        }
        read_liberty [lindex $files end]
    }
}
foreach macro $memory_masters {
    read_liberty $lib_dir/$macro.lib
}
read_db $input
set block [[[ord::get_db] getChip] getBlock]
read_spef $spef
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc

# Worst path of a query, or none
proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
    set found ""
    foreach path $paths {
        if {$found eq "" || [get_property $path slack] < [get_property $found slack]} {
            set found $path
        }
    }
    return $found
}

proc path_text {path} {
    if {$path eq ""} {
        return [list - "no timed path"]
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    return [list [format %.1f [get_property $path slack]] "$start -> $end"]
}

# Sort each memory's pins
set memories {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set inputs {}
    set outputs {}
    set clocks {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend clocks [list [[$iterm getMTerm] getName] $pin]
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $pin
        } else {
            lappend inputs $pin
        }
    }
    lappend memories [list [$inst getName] $inputs $outputs $clocks]
}
if {[llength $memories] != $expected} {
    give_up "[llength $memories] memories found, $expected expected"
}

# Measure each memory
# Setup and hold into the memory's input pins, and setup and hold of the
# paths that start at its clock pins and leave through its read data.
set lines {}
lappend lines "Paths into and out of each memory, func mode at $suffix, slack in ps"
lappend lines ""
set missing 0
foreach memory $memories {
    lassign $memory name inputs outputs clocks
    set arrivals [lmap clock $clocks {format "%s %.1f" [lindex $clock 0] [get_property [lindex $clock 1] arrival_max_rise]}]
    lappend lines "$name  clock arrival [join $arrivals {, }] ps"
    foreach {label delay options} [list \
        "in, setup " max [list -to $inputs] \
        "in, hold  " min [list -to $inputs] \
        "out, setup" max [list -through $outputs] \
        "out, hold " min [list -through $outputs]] {
        set path [worst $delay {*}$options]
        if {$path eq ""} {
            incr missing
        }
        lassign [path_text $path] slack text
        lappend lines [format "  %s %8s  %s" $label $slack $text]
    }
}
if {$report_file ne ""} {
    set out [open $report_file w]
    puts $out [join $lines \n]
    close $out
}
puts [join $lines \n]
if {$missing} {
    give_up "$missing memory path queries found no timed path"
}
puts "MEMORY PATHS DONE (func, $suffix): [llength $memories] memories"
