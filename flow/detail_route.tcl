# Zenith-ICAL detailed routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure.tcl]

open_stage 10_global_route
read_modes
set_routing_layers -signal $signal_layers -clock $tree_layers

# Block the pin strips
if {[info exists pin_strip_blockages] && $pin_strip_blockages} {
    block_pin_strips
}

# Route
# Signals stay on M2 to M7 and reach the cell pins on M1. M8 and M9 carry
# only the supply straps.
# The last passes only trade a few markers at the memory pins back and
# forth, so the router stops after 24 and the ECO stage takes the rest.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 24 \
    -output_drc [report_path 11_detail_route_drc.rpt] -verbose 1

# Signal nets with a wire on a layer within a window, in microns
proc nets_near {layer_name x0 y0 x1 y1} {
    lassign [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]] left bottom right top
    set found {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [[block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} continue
        set box [$wire getBBox]
        if {[$box xMin] > $right || [$box xMax] < $left || [$box yMin] > $top || [$box yMax] < $bottom} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} continue
            if {[$shape xMin] <= $right && [$shape xMax] >= $left && [$shape yMin] <= $top && [$shape yMax] >= $bottom} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

# Reroute around the markers that are left
# A few markers can stay where more nets meet than a region has tracks. The
# wires of their nets, and of every net that passes within 0.5 um of them on
# the marker's layer, are taken out and routed again from the guides, up to
# twice, because the extraction stops on a short. Rerouting the marked nets
# alone moved one M6 short from partner to partner.
for {set attempt 1} {$attempt <= 2} {incr attempt} {
    set in [open [report_path 11_detail_route_drc.rpt]]
    set marked {}
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*srcs:} $line]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                set net [[block] findNet $name]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
                dict set marked $name $net
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            foreach net [nets_near $layer [expr {$x0 - 0.5}] [expr {$y0 - 0.5}] [expr {$x1 + 0.5}] [expr {$y1 + 0.5}]] {
                if {[$net getSigType] in {POWER GROUND}} continue
                dict set marked [$net getName] $net
            }
        }
    }
    close $in
    if {[dict size $marked] == 0} break
    foreach net [dict values $marked] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "Rerouting [dict size $marked] nets at the markers left: [dict keys $marked]"
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 24 \
        -output_drc [report_path 11_detail_route_drc.rpt] -verbose 1
}

# Check the routes
set antennas [check_antennas -report_file [report_path 11_detail_route_antennas.txt]]
report_routing 11_detail_route [report_path 11_detail_route_drc.rpt] $antennas

# Save before extraction, which drops the router's patches
save_stage 11_detail_route

time_routes 11_detail_route
report_stage_timing 11_detail_route
report_clock_trees 11_detail_route
