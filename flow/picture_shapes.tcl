# Zenith-ICAL picture shapes

source [file join [file dirname [info script]] common.tcl]

read_views ss
read_db $build_dir/final/final.odb
set picture_dir $build_dir/pictures
file mkdir $picture_dir
set out [open $picture_dir/shapes.csv w]
puts $out "kind,x0,y0,x1,y1"

proc put_box {kind rect} {
    global out
    puts $out [format "%s,%.3f,%.3f,%.3f,%.3f" $kind [microns [$rect xMin]] [microns [$rect yMin]] \
        [microns [$rect xMax]] [microns [$rect yMax]]]
}

# Sort the cells by unit
# unit_cells adds the logic that synthesis named itself to the unit whose
# registers it feeds. A cell that feeds two units stays with the first.
set units {}
for {set lane 0} {$lane < 16} {incr lane} {
    lappend units [expr {$lane % 2 ? "lane_odd" : "lane_even"}] "g_lane\\\[$lane\\\].*"
}
lappend units fold u_fold.* engines u_despread.* tracker u_tracker.* config u_config.* ring u_ring.* clocks u_clocks.*
set unit_of {}
foreach {unit pattern} $units {
    foreach inst [unit_cells $pattern] {
        if {![dict exists $unit_of [$inst getName]]} {
            dict set unit_of [$inst getName] $unit
        }
    }
}

# Write the cells
# Every buffer on a clock net is drawn with the clock unit, the spare cells
# on their own, and fill and taps are left out.
set counts {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    set unit other
    if {[dict exists $unit_of [$inst getName]]} {
        set unit [dict get $unit_of [$inst getName]]
    }
    if {[string match spare_* [$inst getName]]} {
        set unit spare
    }
    if {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set unit clocks
            }
        }
    }
    dict incr counts $unit
    put_box $unit [$inst getBBox]
}
dict for {unit count} $counts {
    puts [format "%-10s %6d cells" $unit $count]
}

# Write the memories and their halos
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    put_box macro $box
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        puts $out [format "halo,%.3f,%.3f,%.3f,%.3f" [microns [expr {[$box xMin] - [$halo xMin]}]] \
            [microns [expr {[$box yMin] - [$halo yMin]}]] [microns [expr {[$box xMax] + [$halo xMax]}]] \
            [microns [expr {[$box yMax] + [$halo yMax]}]]]
    }
}

# Write the lane strips, the core and the die
foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
        put_box strip $box
    }
}
put_box core [[block] getCoreArea]
set die [[block] getDieArea]
put_box die $die

# Write the pins by edge
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set distances [dict create \
                west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
            put_box pin_$edge $box
        }
    }
}

# Write the upper supply straps
foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {M7 M8 M9}} {
                put_box strap_$layer $box
            }
        }
    }
}

close $out
puts "Wrote $picture_dir/shapes.csv"
