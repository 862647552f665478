# Zenith-ICAL clock trees

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure.tcl]

open_stage 8_scan_stitch
set_routing_layers -signal $signal_layers -clock $tree_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Split the clk_tx root
# The first stage after the scan clock mux drives both divider gates and
# the buffer that heads the main tree, so the divided clocks start early and
# the shared stage stays in common with every clk_tx register.
set tree_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set mux [[block] findInst u_clocks.u_tx_mux.u_cell]
set root_net [[$mux findITerm Y] getNet]
set divider_gates [lmap name {u_clocks.u_div2_gate.u_cell u_clocks.u_div4_gate.u_cell} {[block] findInst $name}]
lassign [$mux getLocation] mux_x mux_y

set first_stage [odb::dbInst_create [block] $tree_master clk_tx_first_stage]
$first_stage setLocation $mux_x [expr {$mux_y - [dbu $row_height]}]
$first_stage setPlacementStatus PLACED
set first_net [odb::dbNet_create [block] clk_tx_first_net]
set main_head [odb::dbInst_create [block] $tree_master clk_tx_main_head]
$main_head setLocation $mux_x [expr {$mux_y - 2 * [dbu $row_height]}]
$main_head setPlacementStatus PLACED
set main_net [odb::dbNet_create [block] clk_tx_main]

foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    $iterm connect [expr {$inst in $divider_gates ? $first_net : $main_net}]
}
[$first_stage findITerm A] connect $root_net
[$first_stage findITerm Y] connect $first_net
[$main_head findITerm A] connect $first_net
[$main_head findITerm Y] connect $main_net
# The tree builder would buffer the shared stage again, so it is held as built.
$first_net setDoNotTouch 1
detailed_placement

# Take the memory clock pins off the tree
# They join the register tree of their clock once it is built, instead of
# a tree of their own that the builder would balance apart from the flops.
set memory_clocks {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        lappend memory_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "Memory clock pins taken off: [llength $memory_clocks]"

# Build the trees
set tree_options {}
source_hook cts
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    {*}$tree_options
$first_net setDoNotTouch 0

# Keep the leaves with their registers
# The legalizer would push a tree buffer that is no lane member out of the
# lane strips, far from the registers it drives.
puts "Tree buffers that joined the group of their registers: [join_load_groups clock]"

# Register leaves below a clock net, each with its driver
proc clock_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            lappend leaves {*}[clock_leaves [[$inst findITerm Y] getNet]]
        } elseif {[string match SDF* $master]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves [list $net [[$net getFirstOutput] getInst]]
    }
    return $leaves
}

# Late clock arrival at an instance pin
proc clock_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

# Tree nets from the input of a leaf driver up to the root
proc tree_taps {driver root_name} {
    set taps {}
    while {[regexp {^BUF} [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
        lappend taps $net
        if {[$net getName] eq $root_name} break
        set driver [[$net getFirstOutput] getInst]
    }
    return $taps
}

# Chain of buffers from a tree net to a memory clock pin
proc memory_leaf {name master tap stages iterm location} {
    set buffers {}
    set input $tap
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create [block] $master ${name}_$stage]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        set input [odb::dbNet_create [block] ${name}_${stage}_net]
        $input setSigType CLOCK
        [$buffer findITerm Y] connect $input
        lappend buffers $buffer
    }
    $iterm connect $input
    return $buffers
}

# Arrival of a memory clock pin through a trial chain, from a target
proc leaf_offset {name master tap stages iterm location target} {
    set buffers [memory_leaf $name $master $tap $stages $iterm $location]
    estimate_parasitics -placement
    set offset [expr {[clock_arrival $iterm] - $target}]
    $iterm disconnect
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    return $offset
}

proc distance {inst location} {
    lassign [$inst getLocation] x y
    return [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
}

# Join the memory clock pins to the register trees
# Each pin gets a leaf buffer of its own, a copy of the driver of the
# register leaf nearest to it, and is aimed at that leaf's registers. The
# buffer stands beside the leaf, on its branch or the branch above. Where a
# driver higher in the tree stands nearer to the memory than the leaf, a
# chain of one or two buffers in the row below the memory, fed from that
# driver, is tried too, climbing toward the root until the pin arrives
# early. The fold read clocks need it, because the clk_div2 registers
# outside the fold gate stand 40 to 75 um west of the fold memories, and a
# buffer there drove the whole way to the memories' 25 fF clock pins, 35 to
# 40 ps after every clk_div2 register. The try nearest to the leaf's
# registers is kept.
set_propagated_clock [all_clocks]
set joined 0
foreach entry $memory_clocks {
    lassign $entry iterm root_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf [clock_leaves [[block] findNet $root_name]] {
        lassign $leaf net driver
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net $driver]
        }
    }
    lassign $best distance net driver
    set taps [tree_taps $driver $root_name]
    if {![llength $taps]} {
        $iterm connect $net
        continue
    }
    set master [$driver getMaster]
    set register [lindex [lmap term [$net getITerms] {expr {[string match SDF* [[[$term getInst] getMaster] getName]] ? $term : [continue]}}] 0]
    estimate_parasitics -placement
    set target [clock_arrival $register]
    set leaf_location [$driver getLocation]
    set memory_box [[$iterm getInst] getBBox]
    set memory_location [list [expr {round($pin_x)}] [expr {[$memory_box yMin] - [dbu [expr {$macro_halo + $row_height}]]}]]

    # Try the taps
    set name clkbuf_memory_$joined
    set tries {}
    foreach tap [lrange $taps 0 1] {
        lappend tries [list [leaf_offset $name $master $tap 1 $iterm $leaf_location $target] $tap 1 $leaf_location "beside its leaf"]
    }
    foreach tap $taps {
        set tap_driver [[$tap getFirstOutput] getInst]
        if {![regexp {^BUF} [[$tap_driver getMaster] getName]] || [distance $tap_driver $memory_location] >= [distance $driver $memory_location]} continue
        set offset [leaf_offset $name $master $tap 1 $iterm $memory_location $target]
        lappend tries [list $offset $tap 1 $memory_location "below the memory"]
        if {$offset < 0} {
            lappend tries [list [leaf_offset $name $master $tap 2 $iterm $memory_location $target] $tap 2 $memory_location "below the memory"]
            break
        }
    }
    set best [lindex $tries 0]
    foreach try $tries {
        if {abs([lindex $try 0]) < abs([lindex $best 0])} {
            set best $try
        }
    }
    lassign $best offset tap stages location place
    memory_leaf $name $master $tap $stages $iterm $location
    incr joined
    puts [format "%s/%s: %d buffers %s from %s, %+.1f ps from its leaf's registers" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $stages $place [$tap getName] $offset]
}

# Give every clock a tree
# The builder can leave a clock of a few registers unbuffered, with its
# gate driving the registers directly.
set clock_roots {}
foreach inst [[block] getInsts] {
    if {![regexp {^(ICG|AO22)} [[$inst getMaster] getName]] || ![string match u_clocks.* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend clock_roots [$iterm getNet] }
    }
}
foreach net $clock_roots {
    set registers [llength [lmap iterm [$net getITerms] {expr {[string match SDF* [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]}}]]
    if {$registers == 0} continue
    set name [$net getName]
    insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${name}_tree -net_name ${name}_tree_net
    puts "Buffered $name, which drove $registers registers directly"
}
detailed_placement

# Time with the tree
# The shift mode is timed beside the functional one from here on, so that
# hold is repaired on the chains and on the paths that shift mode times alone.
read_modes
estimate_parasitics -placement
report_stage_timing 9_cts_built

# Repair setup and hold
repair_stage

detailed_placement
check_placement -verbose

report_stage_timing 9_cts
report_clock_trees 9_cts
report_design_area

save_stage 9_cts
