# Zenith-ICAL bump map and static IR drop

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure.tcl]

read_views
read_db $build_dir/final/final.odb
read_constraints
read_spef $build_dir/final.spef

# Bump sites
# The bumps stand in a checkerboard of 25 um squares, centred on the die, so
# that each rail has a bump every 50 um along rows and columns.
set bump_pitch 50.0
set pad_size 16.0
set die [[block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set columns [expr {int(floor(($die_width - $pad_size) / ($bump_pitch / 2))) + 1}]
set rows [expr {int(floor(($die_height - $pad_size) / ($bump_pitch / 2))) + 1}]
set sites {}
for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$die_height / 2 + ($row - ($rows - 1) / 2.0) * $bump_pitch / 2}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$die_width / 2 + ($column - ($columns - 1) / 2.0) * $bump_pitch / 2}]
        lappend sites [list [expr {($row + $column) % 2 ? "VSS" : "VDD"}] $x $y]
    }
}

# Straps of a rail on one layer, as {low high} across their run
proc rail_straps {net_name layer_name} {
    set straps {}
    foreach swire [[[block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend straps [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    return $straps
}

# Whether a point lies on one of the straps
proc on_strap {straps x y} {
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Place each bump over its rail
# The bump moves to the nearest crossing of its rail's M9 and M8 straps,
# where the via stack stands, and its footprint takes source points every
# 4 um along both straps under the pad.
set bumps {}
set points {}
foreach site $sites {
    lassign $site rail x y
    set best_x ""
    foreach strap [rail_straps $rail M9] {
        lassign $strap x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {$best_x eq "" || abs($centre - $x) < abs($best_x - $x)} { set best_x $centre }
    }
    set best_y ""
    foreach strap [rail_straps $rail M8] {
        lassign $strap x0 y0 x1 y1
        set centre [expr {($y0 + $y1) / 2}]
        if {$best_y eq "" || abs($centre - $y) < abs($best_y - $y)} { set best_y $centre }
    }
    lappend bumps [list $rail $best_x $best_y]
    set vertical [rail_straps $rail M9]
    set horizontal [rail_straps $rail M8]
    for {set offset [expr {-$pad_size / 2}]} {$offset <= $pad_size / 2} {set offset [expr {$offset + 4.0}]} {
        set y [expr {$best_y + $offset}]
        if {[on_strap $vertical $best_x $y]} {
            dict lappend points $rail [list M9 $best_x $y]
        }
        set x [expr {$best_x + $offset}]
        if {$offset != 0 && [on_strap $horizontal $x $best_y]} {
            dict lappend points $rail [list M8 $x $best_y]
        }
    }
}

# Write the bump map and the sign-off sources
set out [open [report_path bump_map.txt] w]
puts $out [format "Bumps every %.0f um per rail, pads %.0f um square, %d per rail" $bump_pitch $pad_size [expr {[llength $bumps] / 2}]]
puts $out ""
puts $out [format "%-5s %9s %9s" rail x_um y_um]
foreach bump $bumps {
    puts $out [format "%-5s %9.3f %9.3f" {*}$bump]
}
close $out
set out [open [report_path bump_sources.toml] w]
puts $out "\[power\]"
foreach rail {VDD VSS} {
    set entries [lmap point [dict get $points $rail] {format {["%s", %.3f, %.3f]} {*}$point}]
    puts $out "sources.$rail = \[\n    [join $entries ",\n    "],\n\]"
}
close $out

# Analyze the static drop at the slow corner
# The kit gives M8 and M9 no resistance, so they take the extraction
# rules' values. Activity is the default 10% a clk_tx cycle, which makes
# the figures estimates.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1
set supply 0.63
set_power_activity -global -activity 0.1
report_power -scene ss > [report_path ir_power.txt]
set out [open [report_path ir_drop.txt] w]
foreach rail {VDD VSS} {
    set sources [report_path bump_sources_$rail.csv]
    set file [open $sources w]
    foreach bump $bumps {
        lassign $bump name x y
        if {$name ne $rail} continue
        puts $file [format "%.3f,%.3f,%.1f,%.3f" $x $y $pad_size [expr {$rail eq "VDD" ? $supply : 0.0}]]
    }
    close $file
    set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $supply : 0.0}] -corner ss
    with_output_to_variable text {analyze_power_grid -net $rail -corner ss -vsrc $sources -voltage_file [report_path ir_$rail.csv]}
    puts $out "== $rail"
    puts $out [string trim $text]
}
close $out
puts [read [set in [open [report_path ir_drop.txt]]]]
close $in
