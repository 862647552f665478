# Zenith-ICAL floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
source $root/flow/settings.tcl
source $root/scripts/pin_edges.tcl

set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : "build/zenith_ical/place.odb"}]
puts "Checking $input against the floorplan and scan targets"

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

proc um {dbu} {
    global unit
    return [expr {double($dbu) / $unit}]
}

# Read the open items
# Rows of signoff/pending whose key has no colon are the project's own.
set pending {}
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "$root/signoff/pending"}]
if {[file exists $pending_file]} {
    set in [open $pending_file]
    foreach line [split [read $in] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set key [lindex [split $line] 0]
        if {[string first : $key] >= 0} continue
        dict set pending $key [string trim [string range $line [string length $key] end]]
    }
    close $in
}

set failures 0
proc check {name script {key ""}} {
    global failures pending
    if {[catch {uplevel 1 $script} result]} {
        if {$key ne "" && [dict exists $pending $key]} {
            puts "open  $name: $result (listed as $key: [dict get $pending $key])"
        } else {
            puts "FAIL  $name: $result"
            incr failures
        }
    } else {
        puts "pass  $name: $result"
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_top [$core yMax]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]

# Utilization at the floorplan
check "utilization at the floorplan is [expr {round(100 * $core_utilization)}]%" {
    if {$core_utilization != 0.63} {
        error "the flow sizes the core for $core_utilization"
    }
    set property [odb::dbDoubleProperty_find $block floorplan_utilization]
    if {$property eq "NULL"} {
        error "the layout carries no floorplan utilization"
    }
    set value [$property getValue]
    if {abs($value - 0.63) > 0.01} {
        error [format "the floorplan started at %.1f%%" [expr {100 * $value}]]
    }
    format "%.1f%% of the core" [expr {100 * $value}]
} floorplan_utilization

# Outline
check "die and core are 3:2 west to east" {
    set die_ratio [expr {double([$die dx]) / [$die dy]}]
    set core_ratio [expr {double([$core dx]) / [$core dy]}]
    if {abs($die_ratio - 1.5) > 0.005 || abs($core_ratio - 1.5) > 0.005} {
        error [format "die %.3f, core %.3f" $die_ratio $core_ratio]
    }
    format "die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]
}

# Memories
check "all 14 memories are placed, inside the die" {
    if {[llength $macros] != 14} {
        error "[llength $macros] memories"
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            error "[$inst getName] is not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
            error "[$inst getName] leaves the die"
        }
    }
    format "%d memories" [llength $macros]
}

# Allow the half M4 pitch by which an 8 k + 4 row core lowers the memories
check "memories stand at the north core edge" {
    set tops {}
    foreach inst $macros {
        set drop [expr {$core_top - [[$inst getBBox] yMax]}]
        if {$drop < 0 || $drop > 0.024 * $unit + 0.5} {
            error [format "%s ends at %.3f um, core at %.3f um" [$inst getName] [um [[$inst getBBox] yMax]] [um $core_top]]
        }
        lappend tops [[$inst getBBox] yMax]
    }
    if {[llength [lsort -unique $tops]] != 1} {
        error "memory tops differ: [lsort -unique $tops]"
    }
    format "tops at %.3f um, core at %.3f um" [um [lindex $tops 0]] [um $core_top]
}

check "memory groups run west to east with the planned orientations" {
    set east_of {}
    set described {}
    foreach {group master orients} $macro_groups {
        set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
            [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}}]]
        if {[llength $insts] != [llength $orients]} {
            error "$group has [llength $insts] memories, [llength $orients] planned"
        }
        foreach inst $insts orient $orients {
            if {[$inst getOrient] ne $orient} {
                error "[$inst getName] is [$inst getOrient], $orient planned"
            }
        }
        if {$east_of ne "" && [[[lindex $insts 0] getBBox] xMin] < $east_of} {
            error "$group starts west of the group before it"
        }
        set east_of [[[lindex $insts end] getBBox] xMax]
        lappend described "$group [join $orients /]"
    }
    join $described ", "
}

check "each MY memory faces an R0 memory across a pin channel" {
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
    set widths {}
    if {![llength $sorted]} {
        error "no memories"
    }
    foreach inst $sorted next [lrange $sorted 1 end] {
        if {[$inst getOrient] ne "MY"} continue
        if {$next eq "" || [$next getOrient] ne "R0"} {
            error "[$inst getName] has no R0 memory east of it"
        }
        set gap [um [expr {[[$next getBBox] xMin] - [[$inst getBBox] xMax]}]]
        if {$gap < 2 * $macro_halo} {
            error [format "%s has a channel of %.2f um" [$inst getName] $gap]
        }
        lappend widths [format %.2f $gap]
    }
    format "channels of [lsort -unique $widths] um"
}

# Keep-outs
check "every memory has a halo of $macro_halo um and no row or cell inside it" {
    set halo [expr {round($macro_halo * $unit)}]
    foreach inst $macros {
        set box [$inst getHalo]
        if {$box eq "NULL" || [$box xMin] < $halo || [$box yMin] < $halo || [$box xMax] < $halo || [$box yMax] < $halo} {
            error "[$inst getName] has no halo of $macro_halo um"
        }
        set outer [$inst getBBox]
        set x0 [expr {[$outer xMin] - $halo}]
        set y0 [expr {[$outer yMin] - $halo}]
        set x1 [expr {[$outer xMax] + $halo}]
        set y1 [expr {[$outer yMax] + $halo}]
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
                error "row [$row getName] enters the halo of [$inst getName]"
            }
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        set cbox [$cell getBBox]
        foreach inst $macros {
            set outer [$inst getBBox]
            if {[$cbox xMin] < [$outer xMax] + $halo && [$cbox xMax] > [$outer xMin] - $halo &&
                [$cbox yMin] < [$outer yMax] + $halo && [$cbox yMax] > [$outer yMin] - $halo} {
                error "[$cell getName] stands in the halo of [$inst getName]"
            }
        }
    }
    format "%d halos clear" [llength $macros]
}

# Pins
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

proc bits {name low count} {
    set names {}
    for {set bit $low} {$bit < $low + $count} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc pin_y {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    lassign [$bterm getFirstPinLocation] found x y
    return $y
}

# Derive the planned edges
set doc_dir [expr {[info exists ::env(DOC_DIR)] ? $::env(DOC_DIR) : "$root/doc"}]
set planned_edge {}
check "the port table and the pin edge table name the same ports" {
    set planned_edge [pin_edges $doc_dir]
    format "%d ports" [dict size $planned_edge]
}

check "every pin stands on its edge" {
    set counts {}
    set misplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        regsub {\[[0-9]+\]$} $name {} port
        if {![dict exists $planned_edge $port]} {
            error "$name has no planned edge"
        }
        set wanted [dict get $planned_edge $port]
        set side [pin_side $bterm]
        if {$side ne $wanted} {
            dict lappend misplaced "$side edge, planned $wanted" $port
        }
        dict incr counts $side
    }
    if {[dict size $misplaced]} {
        set text {}
        dict for {where names} $misplaced {
            set ports [lmap port [lsort -unique $names] {
                set pins [llength [lsearch -all -exact $names $port]]
                expr {$pins > 1 ? "$port ($pins pins)" : $port}
            }]
            lappend text "[join $ports {, }] on the $where"
        }
        error [join $text "; "]
    }
    set text {}
    dict for {side count} $counts { lappend text "$count $side" }
    join $text ", "
}

check "north pins stand between memories, clear of the pin channels" {
    set blocked {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box xMax] "over [$inst getName]"]
    }
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
    foreach inst $sorted next [lrange $sorted 1 end] {
        if {[$inst getOrient] eq "MY" && $next ne "" && [$next getOrient] eq "R0"} {
            lappend blocked [list [[$inst getBBox] xMax] [[$next getBBox] xMin] "in the pin channel east of [$inst getName]"]
        }
    }
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [pin_side $bterm] ne "north"} continue
        set box [$bterm getBBox]
        foreach span $blocked {
            lassign $span low high where
            if {[$box xMax] > $low && [$box xMin] < $high} {
                error "[$bterm getName] stands $where"
            }
        }
        incr count
    }
    format "%d north pins" $count
}

check "samples and results of each lane share their heights, in lane order" {
    set last -1
    for {set lane 0} {$lane < 16} {incr lane} {
        set tx [lmap name [bits tx_data [expr {16 * $lane}] 16] {pin_y $name}]
        set dac [lmap name [bits dac_data [expr {14 * $lane}] 14] {pin_y $name}]
        set tx_low [tcl::mathfunc::min {*}$tx]
        set tx_high [tcl::mathfunc::max {*}$tx]
        set dac_low [tcl::mathfunc::min {*}$dac]
        set dac_high [tcl::mathfunc::max {*}$dac]
        if {$dac_low < $tx_low - 0.5 * $unit || $dac_high > $tx_high + 0.5 * $unit} {
            error [format "lane %d: samples at %.2f-%.2f um, results at %.2f-%.2f um" $lane [um $tx_low] [um $tx_high] [um $dac_low] [um $dac_high]]
        }
        if {$tx_low <= $last} {
            error "lane $lane is not above lane [expr {$lane - 1}]"
        }
        set last $tx_high
    }
    format "16 lanes from south to north"
}

check "east edge runs observation, trims, then DAC data from north to south" {
    set obs [tcl::mathfunc::min {*}[lmap i {0 95} {pin_y "obs_data\[$i\]"}]]
    set trims [lmap name {trim_skew[0] trim_skew[127] trim_delay[0] trim_delay[31] trim_update obs_select[0] dac_phase[0] dac_phase[1]} {pin_y $name}]
    set dac [tcl::mathfunc::max {*}[lmap i {0 223} {pin_y "dac_data\[$i\]"}]]
    if {$obs <= [tcl::mathfunc::max {*}$trims] || [tcl::mathfunc::min {*}$trims] <= $dac} {
        error "the east edge is out of order"
    }
    set fold_bottom [tcl::mathfunc::min {*}[lmap inst $macros {
        expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [[$inst getBBox] yMin] : [continue]}
    }]]
    if {[tcl::mathfunc::max {*}[lmap i {0 95} {pin_y "obs_data\[$i\]"}]] > $fold_bottom} {
        error "observation pins run past the fold memories"
    }
    format "observation from %.2f um, DAC data below %.2f um" [um $obs] [um $dac]
}

# Routing layers
check "signals route on M1 to M7" {
    if {$top_routing_layer ne "M7"} {
        error "the flow's top layer is $top_routing_layer"
    }
    foreach range [list $signal_layers $clock_layers] {
        lassign [split $range -] low high
        if {![regexp {^M[1-7]$} $low] || ![regexp {^M[1-7]$} $high]} {
            error "the flow routes on $range"
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {![regexp {^M[1-7]$} $layer]} {
                    error "[$bterm getName] has a pin on $layer"
                }
            }
        }
    }
    format "signals $signal_layers, clocks $clock_layers, top layer $top_routing_layer"
}

# Scan
check "every flop is a scan flop with its enable connected" {
    set scan 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL)} $master]} {
            error "[$inst getName] is a $master"
        }
        if {[string match SDF* $master]} {
            foreach pin {SE SI} {
                if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                    error "[$inst getName] has no $pin"
                }
            }
            incr scan
        }
    }
    if {$scan == 0} {
        error "no scan flop"
    }
    format "%d scan flops" $scan
}

# Taps
check "taps stand at most $tap_distance um apart" {
    if {$tap_distance > 30.0} {
        error "the flow spaces taps $tap_distance um apart"
    }
    set taps 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { incr taps }
    }
    if {$taps == 0} {
        error "no taps"
    }
    format "%d taps" $taps
}

if {$failures} {
    puts "Floorplan check failed: $failures of the checks above"
    exit 1
}
puts "Floorplan check passed"
exit 0
