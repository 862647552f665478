# Zenith-ICAL spare cells

source [file join [file dirname [info script]] common.tcl]

open_stage 5_global_place

# Collect the row pieces by height
set site [dbu $site_width]
set row_pieces {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Block the sites of fixed cells
# Taps, memories and their halos are the fixed cells at this stage, and
# every spare placed here joins them.
set halo [dbu $macro_halo]
set row_step [dbu $row_height]
set blocked {}
proc block_box {x0 y0 x1 y1} {
    global blocked row_pieces
    dict for {y pieces} $row_pieces {
        if {$y < $y1 && $y + $::row_step > $y0} {
            dict lappend blocked $y [list $x0 $x1]
        }
    }
}
foreach inst [[block] getInsts] {
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    block_box [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Width of a group in sites
set group_sites 0
foreach {type master level} $spare_group {
    set width [[[ord::get_db] findMaster $master] getWidth]
    incr group_sites [expr {$width / $site}]
}
set group_width [expr {$group_sites * $site}]

# Free site-aligned start in one row, nearest to a point, or ""
proc free_start {y x_target limit} {
    global row_pieces blocked site group_width
    set best ""
    foreach piece [dict get $row_pieces $y] {
        lassign $piece left right
        set start [expr {$left + round(double($x_target - $group_width / 2 - $left) / $site) * $site}]
        for {set step 0} {$step * $site <= $limit} {incr step} {
            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$x < $left || $x + $group_width > $right} continue
                set clear 1
                if {[dict exists $blocked $y]} {
                    foreach span [dict get $blocked $y] {
                        if {$x < [lindex $span 1] && $x + $group_width > [lindex $span 0]} {
                            set clear 0
                            break
                        }
                    }
                }
                if {$clear && ($best eq "" || abs($x + $group_width / 2 - $x_target) < abs($best + $group_width / 2 - $x_target))} {
                    set best $x
                }
            }
            if {$best ne ""} break
        }
    }
    return $best
}

# Lay out the grid
# Each lane strip takes one row of groups on its middle row, and above the
# lanes a row of groups follows every few strips. Odd rows are shifted by
# half a column, so that the columns of two neighbouring rows interleave.
set core [[block] getCoreArea]
set grid_rows {}
for {set lane 0} {$lane < 16} {incr lane} {
    set box [lindex [[[block] findRegion lane_$lane] getBoundaries] 0]
    lappend grid_rows [list [$box yMin] [$box yMax] $spare_lane_columns [[block] findGroup lane_$lane]]
}
set band_bottom [[lindex [[[block] findRegion lane_15] getBoundaries] 0] yMax]
set north_height [expr {$spare_north_strips * ($band_bottom - [$core yMin]) / 16}]
for {set bottom $band_bottom} {$bottom + $north_height / 2 < [$core yMax]} {set bottom [expr {$bottom + $north_height}]} {
    lappend grid_rows [list $bottom [expr {min($bottom + $north_height, [$core yMax])}] $spare_north_columns NULL]
}

# Place and tie each group
set db [ord::get_db]
set counts {}
set groups 0
set skipped {}
set record {}
set grid_row 0
foreach entry $grid_rows {
    lassign $entry bottom top columns lane_group
    set pitch [expr {double([$core dx]) / $columns}]
    set middle [expr {($bottom + $top) / 2}]
    set rows [lmap y [dict keys $row_pieces] {expr {$y >= $bottom && $y + $row_step <= $top ? $y : [continue]}}]
    set rows [lsort -command [list apply {{middle a b} {
        expr {abs($a + $::row_step / 2 - $middle) - abs($b + $::row_step / 2 - $middle)}
    }} $middle] $rows]
    for {set column 0} {$column < $columns} {incr column} {
        set x_target [expr {round([$core xMin] + ($column + 0.25 + 0.5 * ($grid_row % 2)) * $pitch)}]
        set y ""
        foreach candidate $rows {
            set x [free_start $candidate $x_target [expr {$pitch / 4}]]
            if {$x ne ""} {
                set y $candidate
                break
            }
        }
        if {$y eq ""} {
            lappend skipped "${grid_row}_$column"
            continue
        }
        set orient ""
        foreach piece [dict get $row_pieces $y] {
            if {$x >= [lindex $piece 0] && $x < [lindex $piece 1]} { set orient [lindex $piece 2] }
        }
        set prefix spare_${grid_row}_$column

        # Create the cells from west to east
        set ties {}
        set insts {}
        set offset $x
        foreach {type master level} $spare_group {
            set inst [odb::dbInst_create [block] [$db findMaster $master] ${prefix}_$type]
            $inst setOrient $orient
            $inst setLocation $offset $y
            $inst setPlacementStatus FIRM
            if {$lane_group ne "NULL"} {
                $lane_group addInst $inst
            }
            incr offset [[$inst getMaster] getWidth]
            lappend insts $inst $level
            dict incr counts $type
            lappend record [list [$inst getName] $master [microns [lindex [$inst getLocation] 0]] [microns $y] $orient]
        }
        block_box $x $y [expr {$x + $group_width}] [expr {$y + $row_step}]

        # Tie every input to the group's own tie cell
        # A tie cell is listed with its own level, and a logic cell with the
        # level that its inputs take.
        foreach {inst level} $insts {
            if {![string match TIE* [[$inst getMaster] getName]]} continue
            set net [odb::dbNet_create [block] ${prefix}_$level]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
            dict set ties $level $net
        }
        foreach {inst level} $insts {
            if {[string match TIE* [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect [dict get $ties $level] }
            }
        }

        # Keep the group from every later repair
        foreach {inst level} $insts {
            $inst setDoNotTouch 1
        }
        foreach net [dict values $ties] {
            $net setDoNotTouch 1
        }
        incr groups
    }
    incr grid_row
}
global_connect

# Report the spares
puts [format "Spare groups: %d placed on %d grid rows, %d grid points without room%s" $groups $grid_row \
    [llength $skipped] [expr {[llength $skipped] ? " ([join $skipped {, }])" : ""}]]
set total 0
set area 0.0
foreach {type master level} $spare_group {
    set count [dict get $counts $type]
    incr total $count
    set cell_area [expr {[microns [[$db findMaster $master] getWidth]] * $row_height}]
    set area [expr {$area + $count * $cell_area}]
    puts [format "  %-6s %-22s %5d" $type $master $count]
}
puts [format "Spare cells: %d, %.1f um2" $total $area]

# Record the spares for the later checks
set out [open $build_dir/spare_cells.csv w]
puts $out "instance,master,x_um,y_um,orient"
foreach line $record {
    puts $out [join $line ,]
}
close $out

save_stage 5_spare_cells
