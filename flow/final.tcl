# Zenith-ICAL final database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

open_stage 12_eco
read_modes
set final_dir $build_dir/final
file mkdir $final_dir

# Take out the pin strip blockages
if {[info exists pin_strip_blockages] && $pin_strip_blockages} {
    clear_pin_strips
}

# Fill the rows
# Each threshold voltage needs fillers of its own implant.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database, the DEF and the netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $final_dir/final.v

# Trace the scan chains
report_scan_chains [report_path final_scan_chains.txt] $final_dir/scan_chains.csv

# Check the memories
# Each must be fixed, inside the core, on the manufacturing grid and clear
# of every other memory.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [[block] getCoreArea]
set memories [lmap inst [[block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set out [open [report_path final_macros.txt] w]
set illegal 0
foreach inst $memories {
    set box [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend faults "off the manufacturing grid"
    }
    foreach other $memories {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$box xMax] > [$obox xMin] && [$box yMin] < [$obox yMax] && [$box yMax] > [$obox yMin]} {
            lappend faults "overlaps [$other getName]"
        }
    }
    if {[llength $faults]} { incr illegal }
    puts $out [format "%-40s %s" [$inst getName] [expr {[llength $faults] ? "illegal: [join $faults {, }]" : "legal"}]]
}
puts $out "illegal_macros $illegal"
close $out

# Check the supply pins
set unconnected {}
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set out [open [report_path final_supplies.txt] w]
foreach net {VDD VSS} {
    set status [expr {[catch {check_power_grid -net $net} message] ? "fails: $message" : "connected"}]
    puts $out "grid $net $status"
    if {[string match fails* $status]} { lappend unconnected "grid $net" }
}
puts $out "unconnected_supply_pins [llength $unconnected]"
foreach name [lrange $unconnected 0 49] {
    puts $out "  $name"
}
close $out

# Check the routes
set antennas [check_antennas -report_file [report_path final_antennas.txt]]
report_routing final [report_path 12_eco_drc.rpt] $antennas

# Count cells and threshold voltages
set counts {}
set total 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set out [open [report_path final_cells.txt] w]
puts $out "cells $total"
foreach flavour {L R SL} {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    puts $out [format "vt_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
with_output_to_variable area {report_design_area}
puts $out [string trim $area]
close $out
puts $area

# Time the routed design
time_routes final
if {[info exists timing_after_extraction] && $timing_after_extraction} {
    reread_constraints
}
report_stage_timing final
report_clock_trees final
