# Zenith-ICAL synthesis script

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set report_dir $::env(SYNTH_REPORTS)
file mkdir $report_dir [file dirname $::env(SYNTH_NETLIST)]

set_thread_count $::env(THREADS)

# Read the slow corner, LVT first
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
    }
}
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Read the physical views for the wire estimate
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# Bar cells
# DFFHQx4, the low-active DFFLQx4, the set/reset flop and the latches have no
# scan twin, so they are barred to let every flop be swapped for SDFH or SDFL.
# Scan flops and clock gates come only from the swap and the wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}

# Read the design
read_rtl -top $::env(DESIGN_TOP) -parameter ENGINES=$::env(ENGINES) {*}$::env(RTL_FILES)

# Keep registers
# Registers keep their names and their polarity, and constant or equal ones
# stay, so that the sign-off register checks and equivalence find each of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# A speed grade's own synthesis options
if {[info exists ::env(GRADE_SYNTH)] && $::env(GRADE_SYNTH) ne ""} {
    source $::env(GRADE_SYNTH)
}

synthesize -effort $::env(SYNTH_EFFORT)

# Reports
report_results > $report_dir/results.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_cell_usage -flat > $report_dir/cell_usage.txt
report_checks -path_count 20 > $report_dir/checks.txt

# Count cells per unit
# Cells that synthesis names itself are counted with the registers they feed.
proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} { return "" }
    set unit [regsub {\[[0-9]+\]$} [lindex $parts 0] {}]
    if {$unit eq "u_despread" && [llength $parts] > 2} {
        append unit .[regsub {\[[0-9]+\]$} [lindex $parts 1] {}]
    }
    return $unit
}

set owner {}
set endpoints {}
foreach cell [get_cells *] {
    set unit [unit_of [get_full_name $cell]]
    if {$unit ne ""} { dict set owner [get_full_name $cell] $unit }
}
foreach pin [all_registers -data_pins] {
    dict lappend endpoints [unit_of [get_full_name [$pin instance]]] $pin
}
dict lappend endpoints ports {*}[all_outputs]
dict for {unit pins} $endpoints {
    foreach cell [get_fanin -to $pins -only_cells] {
        set name [get_full_name $cell]
        if {![dict exists $owner $name]} { dict set owner $name $unit }
    }
}

set units {}
set flavours {L 0 R 0 SL 0 macro 0}
set total 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    dict incr units [expr {[dict exists $owner $name] ? [dict get $owner $name] : "other"}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} {
        dict incr flavours $flavour
    } else {
        dict incr flavours macro
    }
    incr total
}
set out [open $report_dir/unit_cells.txt w]
puts $out [format "%-24s %8s" unit cells]
foreach unit [lsort [dict keys $units]] {
    puts $out [format "%-24s %8d" $unit [dict get $units $unit]]
}
puts $out [format "%-24s %8d" total $total]
puts $out ""
dict for {flavour count} $flavours {
    puts $out [format "%-24s %8d %6.1f%%" vt_$flavour $count [expr {100.0 * $count / $total}]]
}
close $out

write_netlist -flat $::env(SYNTH_NETLIST)
