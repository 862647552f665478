# Zenith-ICAL global placement

source [file join [file dirname [info script]] common.tcl]

open_stage 4_scan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Keep each lane in its row
# Lane i owns the strip of the south band between its sample and result
# pins. Its cells must stay inside, while buffers and other logic may still
# use the strip.
set core [[block] getCoreArea]
set pin_heights {}
foreach bterm [[block] getBTerms] {
    if {[regexp {^tx_data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        lassign [$bterm getFirstPinLocation] found x y
        dict lappend pin_heights [expr {$bit / 16}] $y
    }
}
# The top pin of lane 15 stands a half pin step, 1/32 of a strip, below its top.
set highest [tcl::mathfunc::max {*}[dict get $pin_heights 15]]
set lane_height [expr {($highest - [$core yMin]) / (16 - 1.0 / 32)}]
for {set lane 0} {$lane < 16} {incr lane} {
    set bottom [expr {round([$core yMin] + $lane * $lane_height)}]
    set top [expr {round([$core yMin] + ($lane + 1) * $lane_height)}]
    set region [odb::dbRegion_create [block] lane_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] $bottom [$core xMax] $top
    set group [odb::dbGroup_create $region lane_$lane]
    set members [unit_cells "g_lane\\\[$lane\\\].*"]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "Lane %d: %d cells in %.2f-%.2f um" $lane [llength $members] [microns $bottom] [microns $top]]
}

# Keep the ring node under its pins
# The ring pins stand in the gap between the tracker and engine memories.
# The node takes a square region of the rows right under the memory below
# them, so its frame path stays short and the placer cannot pull it towards
# the configuration registers.
set ring_xs [lmap bterm [[block] getBTerms] {
    if {![regexp {^ring_(in|out)_} [$bterm getName]]} continue
    lindex [$bterm getFirstPinLocation] 1
}]
set ring_x [expr {([tcl::mathfunc::min {*}$ring_xs] + [tcl::mathfunc::max {*}$ring_xs]) / 2}]
set ring_top [$core yMax]
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] - [dbu $macro_halo] <= $ring_x && [$box xMax] + [dbu $macro_halo] >= $ring_x} {
        set ring_top [expr {min($ring_top, [$box yMin] - [dbu $macro_halo])}]
    }
}
# Take the node's own registers only. Its logic cone reaches through the
# read-back path into the trim and configuration registers, whose port
# buffers the region would otherwise hold 150 um from their pins.
set members [lmap cell [get_cells u_ring.*] {sta::sta_to_db_inst $cell}]
set ring_side [dbu [expr {sqrt([instance_area $members] / $ring_region_utilization)}]]
set ring_left [expr {$ring_x - $ring_side / 2}]
set region [odb::dbRegion_create [block] ring_node]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $ring_left [expr {$ring_top - $ring_side}] [expr {$ring_left + $ring_side}] $ring_top
set group [odb::dbGroup_create $region ring_node]
foreach inst $members {
    $group addInst $inst
}
puts [format "Ring node: %d cells, %.1f um2, in a %.2f um square at %.2f, %.2f um" [llength $members] \
    [instance_area $members] [microns $ring_side] [microns $ring_left] [microns [expr {$ring_top - $ring_side}]]]

# Hold the lanes' direct sources at the band's north edge
# A speed grade lists the north-band registers that load lane clk_tx
# registers without staging, and keeps them in a strip above the lanes
# during global placement, so each such transfer has one short wire.
set edge_group ""
if {[info exists lane_edge_registers]} {
    set band_top [expr {round([$core yMin] + 16 * $lane_height)}]
    set strip_top [expr {$band_top + [dbu [dict get $lane_edge_registers height]]}]
    set edge_region [odb::dbRegion_create [block] lane_edge]
    $edge_region setRegionType INCLUSIVE
    odb::dbBox_create $edge_region [$core xMin] $band_top [$core xMax] $strip_top
    set edge_group [odb::dbGroup_create $edge_region lane_edge]
    set members {}
    foreach pattern [dict get $lane_edge_registers patterns] {
        foreach cell [get_cells $pattern] {
            lappend members [sta::sta_to_db_inst $cell]
        }
    }
    foreach inst [lsort -unique $members] {
        $edge_group addInst $inst
    }
    puts [format "Lane edge: %d registers in %.2f-%.2f um" [llength [lsort -unique $members]] \
        [microns $band_top] [microns $strip_top]]
}

global_placement -timing_driven -routability_driven -density $place_density

# Release the lane edge strip
if {$edge_group ne ""} {
    odb::dbGroup_destroy $edge_group
    odb::dbRegion_destroy $edge_region
}

# Release the ring node's region
# Repair adds its new buffers to the groups of the cells that they serve,
# and the small ring region would then hold port buffers of other units far
# from their pins. The node stays where it was placed.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

save_stage 5_global_place
