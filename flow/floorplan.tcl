# Zenith-ICAL floorplan

source [file join [file dirname [info script]] common.tcl]

open_stage 1_setup

# Measure the netlist
set cell_area 0
set macro_area 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set lane_area [instance_area [unit_cells {g_lane*}]]
puts [format "Cells %.1f um2, lanes %.1f um2, memories %.1f um2" $cell_area $lane_area $macro_area]

# Size the core
# 7.5 sites a row give a whole number of sites for an even row count, so
# the core is exactly 3:2.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
# Round the row count to the nearest multiple of 4, which keeps the core
# within 2 rows of the target height and exactly 3:2.
set rows [expr {4 * round($core_height / $row_height / 4)}]
set sites [expr {round($rows * $row_height * $core_aspect / $site_width)}]
# A released block keeps its outline.
if {[info exists fixed_outline]} {
    set rows [dict get $fixed_outline rows]
    set sites [dict get $fixed_outline sites]
    puts "Outline held at $rows rows of $sites sites"
}

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_tracks

set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Core %.3f x %.3f um, %d rows of %d sites, utilization %.1f%%" \
    $core_width $core_height $rows $sites [expr {100 * $utilization}]]

# Record the starting utilization for the floorplan check
odb::dbDoubleProperty_create [block] floorplan_utilization $utilization

# Split the bands
# The south band takes the lanes' share of the placed area, widened by the
# lane band margin of the settings.
set south_height [expr {$core_height * $lane_band_margin * $lane_area / ($cell_area + $macro_area)}]
if {[info exists fixed_outline]} {
    set south_height [dict get $fixed_outline south_height]
}
set south_top [expr {$core_bottom + $south_height}]
puts [format "South band %.2f um high, north band %.2f um" $south_height [expr {$core_top - $south_top}]]

# Plan the macro columns
# Each pair faces one pin channel, backs of neighbouring pairs stand about
# two halos apart, the groups stand a scan pin gap apart, and the channels
# share what is left. Every memory pin edge lies a whole step of 0.432 um
# (a common multiple of the M3 and M5 track pitches and the site width) from
# the first one, so that every memory sees the track phase of the first.
# At other phases the router found no clean access to the 128x64 pins.
set track_step 0.432
set macro_width_sum 0
set pairs_total 0
set channels 0
foreach {group master orients} $macro_groups {
    set names [lsort -dictionary [lmap inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        $inst getName
    }]]
    set group_insts($group) [lmap name $names {[block] findInst $name}]
    if {[llength $group_insts($group)] != [llength $orients]} {
        error "$group: [llength $group_insts($group)] instances of $master, [llength $orients] planned"
    }
    set width [microns [[[lindex $group_insts($group) 0] getMaster] getWidth]]
    set macro_width_sum [expr {$macro_width_sum + [llength $orients] * $width}]
    set pairs [expr {[llength $orients] / 2}]
    incr channels $pairs
    incr pairs_total [expr {$pairs - 1}]
}
# Check that every memory has one width
set memory_width [microns [[[lindex $group_insts([lindex $macro_groups 0]) 0] getMaster] getWidth]]
foreach {group master orients} $macro_groups {
    set width [microns [[[lindex $group_insts($group) 0] getMaster] getWidth]]
    if {abs($width - $memory_width) > 1e-6} {
        error "$group: memory widths differ, so the pin edges cannot share one track phase"
    }
}
set back_gap [expr {ceil((2 * $memory_width + 2 * $macro_halo) / $track_step - 1e-6) * $track_step - 2 * $memory_width}]
set group_space [expr {ceil((2 * $memory_width + $group_gap) / $track_step - 1e-6) * $track_step - 2 * $memory_width}]
set group_count [expr {[llength $macro_groups] / 3}]
set channel [expr {($core_width - $macro_width_sum - $pairs_total * $back_gap - ($group_count - 1) * $group_space) / $channels}]
set channel [expr {floor($channel / $track_step + 1e-6) * $track_step}]
if {$channel < 3.0} {
    error [format "pin channels of %.2f um are too narrow" $channel]
}
puts [format "Pin channels %.3f um, backs %.3f um apart, group gaps %.3f um" $channel $back_gap $group_space]

# Place the macros
# Groups run west to east from the west core edge to the east core edge, and
# each memory stands at the north core edge. A core of 8 k rows puts the
# memory pins on M4 tracks with the memories flush. At 8 k + 4 rows the top
# moves half an M4 pitch off that phase, so the memories stand that much
# lower. At the other phase the router found no access to 2,066 pins.
set m4_pitch 0.048
set memory_drop [expr {fmod($rows * $row_height + 1e-6, $m4_pitch) - 1e-6}]
set memory_drop [expr {max(0.0, round($memory_drop * 1000) / 1000.0)}]
puts [format "Memories %.3f um below the core top" $memory_drop]
set x $core_left
set gaps {}
set back_gaps {}
foreach {group master orients} $macro_groups {
    set group_left $x
    foreach inst $group_insts($group) orient $orients {
        set master_width [microns [[$inst getMaster] getWidth]]
        set master_height [microns [[$inst getMaster] getHeight]]
        place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $master_height - $memory_drop}]] \
            -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $master_width + ($orient eq "MY" ? $channel : $back_gap)}]
        if {$orient eq "R0"} {
            lappend back_gaps [list [expr {$x - $back_gap}] $x]
        }
    }
    set back_gaps [lrange $back_gaps 0 end-1]
    set x [expr {$x - $back_gap}]
    dict set group_span $group [list $group_left $x]
    lappend gaps [list $x [expr {$x + $group_space}]]
    set x [expr {$x + $group_space}]
}
set gaps [lrange $gaps 0 end-1]
if {$x - $group_space > $core_right + 1e-6} {
    error [format "memories end at %.3f um, past the core edge at %.3f um" [expr {$x - $group_space}] $core_right]
}
puts "Macro groups: [dict map {group span} $group_span {format {%.3f-%.3f} {*}$span}]"

# Add halos
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo [dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Insert taps
# Row pieces narrower than a tap period lose their rows, which leaves the
# pin channels between memories to the router.
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_piece

# Place pins
proc pin_track {location pitch offset} {
    return [expr {$offset + round(($location - $offset) / $pitch) * $pitch}]
}

proc place_column {ports edge bottom top layers} {
    global core_left core_right
    set die [[block] getDieArea]
    set x [expr {$edge eq "west" ? [microns [$die xMin]] : [microns [$die xMax]]}]
    set count [llength $ports]
    set step [expr {($top - $bottom) / $count}]
    set index 0
    foreach port $ports {
        set y [pin_track [expr {$bottom + ($index + 0.5) * $step}] 0.048 0.012]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

proc place_row {ports left right layer} {
    set die [[block] getDieArea]
    set y [microns [$die yMax]]
    set count [llength $ports]
    set step [expr {($right - $left) / $count}]
    set index 0
    foreach port $ports {
        set x [pin_track [expr {$left + ($index + 0.5) * $step}] 0.048 0.012]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

proc bus {name width {low 0}} {
    return [lmap bit [lsort -integer [lmap i [lrepeat $width 0] {incr low; expr {$low - 1}}]] {format "%s\[%d\]" $name $bit}]
}

# Lane pins
# Lane i takes the i-th strip of the south band from the bottom, with its
# samples on the west edge and its results on the east edge at the same heights.
set lane_height [expr {$south_height / 16}]
for {set lane 0} {$lane < 16} {incr lane} {
    set bottom [expr {$core_bottom + $lane * $lane_height}]
    set top [expr {$bottom + $lane_height}]
    place_column [bus tx_data 16 [expr {16 * $lane}]] west $bottom $top $pin_layer_side
    place_column [bus dac_data 14 [expr {14 * $lane}]] east $bottom $top $pin_layer_side
}

# East pins of the north band
# From the fold corner down: observation data, then trims, observation
# select and divider phase. Two layers share the edge where it is crowded.
set fold_bottom [expr {$core_top - 33.6 - $macro_halo}]
set east_ports [concat [bus obs_data 96] [bus trim_skew 128] [bus trim_delay 32] trim_update [bus obs_select 3] [bus dac_phase 2]]
set east_layers [expr {($fold_bottom - $south_top) / [llength $east_ports] < 0.192 ? [list $pin_layer_side M6] : $pin_layer_side}]
place_column [lreverse $east_ports] east [expr {$south_top + 0.5}] $fold_bottom $east_layers

# North pins
# The clocks and the resets stand over the back gap nearest the middle.
set middle [expr {($core_left + $core_right) / 2}]
set best {}
foreach gap $back_gaps {
    lassign $gap gap_left gap_right
    set distance [expr {abs(($gap_left + $gap_right) / 2 - $middle)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $gap_left $gap_right]
    }
}
lassign $best distance clock_left clock_right
place_row {clk_scan clk_tx rst_n clk_ring ring_rst_n} [expr {$clock_left + 0.2}] [expr {$clock_right - 0.2}] $pin_layer_north

# Share the group gaps
# The ring pins come first, in the westmost gap between the tracker and the
# engines, so that the ring node sits right under them and clear of every
# memory pin channel. The scan pins fill the rest of both gaps evenly.
set ring_ports [concat ring_in_valid [bus ring_in_data 8] ring_out_valid [bus ring_out_data 8]]
set scan_ports [concat test_mode scan_en [bus scan_in 32] [bus scan_out 32]]
set gap_ports [concat $ring_ports $scan_ports]
set per_gap [expr {int(ceil([llength $gap_ports] / double([llength $gaps])))}]
foreach gap $gaps {
    lassign $gap left right
    place_row [lrange $gap_ports 0 [expr {$per_gap - 1}]] [expr {$left + 0.5}] [expr {$right - 0.5}] $pin_layer_north
    set gap_ports [lrange $gap_ports $per_gap end]
}

# Check that every port is placed
foreach bterm [[block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

save_stage 2_floorplan
