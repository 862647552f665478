# Zenith-ICAL memory clock gate enables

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

set input [setting GATE_DB build/zenith_ical_lp/final/final.odb]
set spef [setting GATE_SPEF ""]
set corner [string tolower [setting GATE_CORNER ss]]
set mode [setting GATE_MODE func]
set report_file [setting GATE_REPORT ""]
set expected [setting GATE_COUNT 26]
set edit [setting GATE_EDIT ""]
set extra_sdc [setting GATE_SDC ""]
set_thread_count [setting THREADS 4]
set started [clock seconds]

proc give_up {reason} {
    global mode corner
    puts "memory_gates: $reason"
    puts "MEMORY GATES FAIL ($mode, [string toupper $corner])"
    exit 1
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

puts "memory_gates: $input in $mode mode at [string toupper $corner]"
if {$corner ni {ss ff}} {
    give_up "corner $corner is neither ss nor ff"
}
if {$mode ni {func shift}} {
    give_up "mode $mode is neither func nor shift"
}
if {$spef eq ""} {
    give_up "no SPEF given, and the gates are timed on extracted parasitics only"
}
foreach file [concat [list $input $spef $root/constraints/$mode.sdc] $edit $extra_sdc] {
    if {![file readable $file]} {
        give_up "no file $file"
    }
}

# Read one corner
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
if {[catch {read_db $input} message]} {
    give_up "cannot read $input: $message"
}
set block [[[ord::get_db] getChip] getBlock]
if {$edit ne ""} {
    puts "memory_gates: test case $edit"
    source $edit
}

# Find the gate of each memory clock pin
# A gate of its own is a clock gate whose output net reaches this memory
# pin and nothing else.
set gates {}
set ungated {}
set pins 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {clk rclk wclk}} continue
        incr pins
        set memory_pin "[$inst getName]/$pin_name"
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} {
            lappend ungated "[plain $memory_pin] (no driver)"
            continue
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {![string match ICG* $master] || [[$driver getMTerm] getName] ne "GCLK"} {
            lappend ungated "[plain $memory_pin] (driven by $master)"
        } elseif {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            lappend ungated "[plain $memory_pin] (its gate [plain [$gate getName]] drives [expr {[llength [$net getITerms]] - 1}] pins)"
        } else {
            lappend gates [list [$gate getName] $memory_pin]
        }
    }
}
puts "memory_gates: $pins memory clock pins, [llength $gates] behind a gate of their own"
if {!$pins} {
    give_up "no memory clock pin in $input"
}
if {[llength $ungated]} {
    give_up "memory clock pins with no clock gate of their own, [llength $ungated] of $pins:\
        [join [lrange $ungated 0 3] {, }][expr {[llength $ungated] > 4 ? ", ..." : ""}]"
}
if {[llength $gates] != $expected} {
    give_up "[llength $gates] memory clock gates found, $expected expected"
}

# Load the parasitics, then the constraints
# The SPEF goes first, because the port budgets pick their reference
# register from the clock arrivals at the time the constraints are read.
if {[catch {read_spef $spef} message]} {
    give_up "cannot read $spef: $message"
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) partially unannotated} $annotation -> partial]} {
    give_up "cannot check the annotation of $spef"
}
if {$partial} {
    give_up "$spef does not match $input: $partial drivers are partly annotated"
}
set ::clock_tree_built 1
if {[catch {read_sdc $root/constraints/$mode.sdc} message]} {
    give_up "cannot read constraints/$mode.sdc: $message"
}
if {$extra_sdc ne ""} {
    puts "memory_gates: test constraints $extra_sdc"
    read_sdc $extra_sdc
}

# Worst path into a pin, over every clock that launches one
proc worst {delay pin} {
    set found ""
    foreach path [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1] {
        if {$found eq "" || [get_property $path slack] < [get_property $found slack]} {
            set found $path
        }
    }
    return $found
}

# Time each enable
set rows {}
foreach entry $gates {
    lassign $entry gate memory_pin
    set enable [get_pins -quiet "$gate/ENA"]
    if {![llength $enable]} {
        give_up "[plain $gate] has no ENA pin"
    }
    set row [list [plain $gate] [plain $memory_pin]]
    foreach check {setup hold} delay {max min} {
        set path [worst $delay $enable]
        if {$path eq ""} {
            give_up "[plain $gate]/ENA has no $check path"
        }
        lappend row [format %.1f [get_property $path slack]] [plain [get_full_name [get_property $path startpoint]]]
    }
    lappend rows $row
}

# Write the report
# One tab-separated row a gate: gate, memory pin, setup slack and start,
# hold slack and start.
set lines [list "# Memory clock gate enables, $mode mode at $tag, slack in ps" "# [file tail $spef]"]
foreach row $rows {
    lappend lines [join $row \t]
}
if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set out [open $report_file w]
    puts $out [join $lines \n]
    close $out
}
set setups [lsort -real -index 2 $rows]
set holds [lsort -real -index 4 $rows]
foreach row [lrange $setups 0 2] {
    puts [format "memory_gates: setup %7s  %s -> %s/ENA" [lindex $row 2] [lindex $row 3] [lindex $row 0]]
}
foreach row [lrange $holds 0 2] {
    puts [format "memory_gates: hold  %7s  %s -> %s/ENA" [lindex $row 4] [lindex $row 5] [lindex $row 0]]
}
puts "MEMORY GATES DONE ($mode, $tag): [llength $rows] gates, worst setup [lindex $setups 0 2] ps,\
    worst hold [lindex $holds 0 4] ps, [expr {[clock seconds] - $started}] s"
