# Zenith-ICAL area report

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

set input [setting AREA_DB build/zenith_ical/2_floorplan.odb]
set role [setting AREA_ROLE floorplan]
set report_file [setting AREA_REPORT ""]
set stage [file rootname [file tail $input]]

# Limits
set utilization_target [setting AREA_UTILIZATION_PCT 63.0]
set utilization_tolerance [setting AREA_UTILIZATION_TOLERANCE_PCT 1.0]
set outline_ratio 1.5
set outline_tolerance_pct [setting AREA_OUTLINE_TOLERANCE_PCT 1.0]
set slvt_limit [setting AREA_SLVT_PCT 32.0]

puts "area_report: $input as the $role stage"
if {![file exists $input]} {
    puts "area_report: no database $input"
    puts "AREA REPORT FAIL ($stage)"
    exit 1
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
set unit [$block getDbUnitsPerMicron]

# Add up the cells
# Fill cells are left out of the area. Taps count toward the area but not
# toward the threshold voltage shares, since they carry no logic.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spare_cells 0
set logic_cells 0
set slvt_cells 0
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_cells
    }
    if {$type in {CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    incr logic_cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
}
if {$logic_cells == 0} {
    puts "area_report: $input holds no standard cells"
    puts "AREA REPORT FAIL ($stage)"
    exit 1
}

set rows {}
set failures 0

# Add a row of the table and count a miss
proc add_row {figure value limit pass} {
    global rows failures
    if {$pass eq ""} {
        set result info
    } elseif {$pass} {
        set result PASS
    } else {
        set result FAIL
        incr failures
    }
    lappend rows [list $figure $value $limit $result]
}

# Measure utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$role eq "floorplan"} {
    add_row "utilization" [format "%.2f%%" $utilization] \
        [format "%.0f%% +- %.0f" $utilization_target $utilization_tolerance] \
        [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]
} else {
    add_row "utilization" [format "%.2f%%" $utilization] "-" ""
}
add_row "without spare cells" [format "%.2f%%" [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]] "-" ""

# Measure the outline
set die [$block getDieArea]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
add_row "die width / height" [format "%.4f" $die_ratio] [format "1.5 +- %.0f%%" $outline_tolerance_pct] \
    [expr {abs($die_ratio / $outline_ratio - 1.0) * 100.0 <= $outline_tolerance_pct}]
add_row "core width / height" [format "%.4f" $core_ratio] [format "1.5 +- %.0f%%" $outline_tolerance_pct] \
    [expr {abs($core_ratio / $outline_ratio - 1.0) * 100.0 <= $outline_tolerance_pct}]

# Measure the SLVT share
set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
add_row "SLVT cells" [format "%.2f%%" $slvt_share] [format "<= %.0f%%" $slvt_limit] [expr {$slvt_share <= $slvt_limit}]

# Print the table
set lines {}
lappend lines "Area of $stage ($role stage)"
lappend lines [format "Die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" \
    [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}] \
    [expr {double([$core dx]) / $unit}] [expr {double([$core dy]) / $unit}] $core_area]
lappend lines [format "Cells %.1f um2, memories %.1f um2, %d logic cells (LVT %d, RVT %d, SLVT %d)" \
    $cell_area $macro_area $logic_cells [expr {[dict exists $flavours L] ? [dict get $flavours L] : 0}] \
    [expr {[dict exists $flavours R] ? [dict get $flavours R] : 0}] $slvt_cells]
lappend lines [format "Spare cells %d, %.1f um2 (%.2f%% of the core)" $spare_cells $spare_area [expr {100.0 * $spare_area / $core_area}]]
lappend lines ""
lappend lines [format "%-22s %10s %12s  %s" figure value limit result]
foreach row $rows {
    lassign $row figure value limit result
    lappend lines [format "%-22s %10s %12s  %s" $figure $value $limit $result]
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
    puts "AREA REPORT FAIL ($stage): $failures of [llength $rows] figures miss their targets"
    exit 1
}
puts "AREA REPORT PASS ($stage): [llength $rows] figures within their targets"
