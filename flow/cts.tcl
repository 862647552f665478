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

# Clock input of the gate that drives a memory clock pin alone
proc memory_gate_clock {iterm} {
    set net [$iterm getNet]
    set gate [[$net getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
    }
    return [$gate findITerm CLK]
}

# Memory clock pin behind a gate's clock input, or the pin itself
proc memory_pin {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return $iterm
    }
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$term getInst] getMaster] isBlock]} {
            return $term
        }
    }
    error "[$inst getName] drives no memory clock pin"
}

# Take the memory clock pins off the tree
# They join the register tree of their clock once it is built, instead of
# a tree of their own that the builder would balance apart from the flops.
# Where a clock gate of its own drives a memory clock pin, the gate's
# clock input comes off instead, and the gate later stands in the leaf
# buffer's place, so that the memory pin keeps the leaf's arrival.
set memory_clocks {}
set gated_memory_clocks [expr {[info exists memory_clock_gates] && $memory_clock_gates}]
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        if {$gated_memory_clocks} {
            set iterm [memory_gate_clock $iterm]
        }
        lappend memory_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "Memory clock pins taken off: [llength $memory_clocks]"

# Build the trees
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_options {}
source_hook cts
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers {*}$tree_options
$first_net setDoNotTouch 0

# Keep the leaves with their registers
# The legalizer would push a tree buffer that is no lane member out of the
# lane strips, far from the registers it drives.
puts "Tree buffers that joined the group of their registers: [join_load_groups clock]"

# Estimate wires as extraction will
# The memory clock pins stand at the core top, 33 um and more above the
# nearest row. Placement estimates priced such clock wires at about twice
# their extracted delay, so leaves chosen on them came 20 to 40 ps early
# after routing. The hook makes the estimates of this stage foretell
# extraction, for the leaves and the main tree delay below and for the
# repairs after them.
source_hook forecast_estimates
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# Clock pins of the registers, latches and memories of each clock
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1} {
            dict lappend sinks [get_name [lindex $clocks 0]] $pin
        }
    }
    return $sinks
}

# Earliest and latest late clock arrival over some clock pins
proc sink_span {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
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

# Tree buffer driving a clock net of its own
proc clock_buffer {name master input location} {
    set buffer [odb::dbInst_create [block] $master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create [block] ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    return $buffer
}

proc remove_buffers {buffers} {
    foreach buffer [lreverse $buffers] {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# Leaf buffers of memory clock pins, fed from a tree net directly or
# through one branch buffer
# A memory's own clock gate takes the leaf's place, with the gate master
# that the settings pair with the leaf's buffer, and is moved rather than
# removed between tries.
proc memory_branch {name master tap shared pins locations branch_location} {
    global tree_buffers memory_gate_masters
    set buffers {}
    set feed $tap
    if {$shared} {
        set branch [clock_buffer ${name}_branch [[ord::get_db] findMaster [lindex $tree_buffers end]] $tap $branch_location]
        lappend buffers $branch
        set feed [[$branch findITerm Y] getNet]
    }
    set index 0
    foreach iterm $pins location $locations {
        set gate [$iterm getInst]
        if {![[$gate getMaster] isBlock]} {
            $gate swapMaster [[ord::get_db] findMaster [dict get $memory_gate_masters [$master getName]]]
            $gate setLocation {*}$location
            $gate setPlacementStatus PLACED
            $iterm connect $feed
            incr index
            continue
        }
        set leaf [clock_buffer ${name}_$index $master $feed $location]
        $iterm connect [[$leaf findITerm Y] getNet]
        lappend buffers $leaf
        incr index
    }
    return $buffers
}

# Arrivals of memory clock pins through a trial branch, the span of the
# other sinks of their clock with the branch in place, and the most that
# the branch delays any of the later half of them
proc branch_try {name master tap shared pins locations branch_location sinks before} {
    set buffers [memory_branch $name $master $tap $shared $pins $locations $branch_location]
    estimate_parasitics -placement
    set arrivals [lmap iterm $pins {clock_arrival [memory_pin $iterm]}]
    set after [lmap pin $sinks {get_property $pin arrival_max_rise}]
    set middle [expr {([tcl::mathfunc::min {*}$before] + [tcl::mathfunc::max {*}$before]) / 2}]
    set added 0.0
    foreach late $after early $before {
        if {$early > $middle} {
            set added [expr {max($added, $late - $early)}]
        }
    }
    foreach iterm $pins {
        $iterm disconnect
    }
    remove_buffers $buffers
    return [list $arrivals [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $added]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Join the memory clock pins to the register trees
# The pins that came off one clock net form a group, and each pin gets a
# leaf buffer of its own in the row below its memory, a copy of the driver
# of the register leaf nearest to the group. The leaves hang on a buffer of
# that leaf's branch, or of any branch above it up to the root, directly or
# behind one branch buffer that stands beside the tapped driver or between
# the memories, so that the tapped net takes a single new load. The taps
# are tried from the leaf upward until the leaves arrive early. Each try
# costs the spread that it leaves over the sinks of the clock, each pin
# counted 5 ps either side of its estimate for the error left in it, plus
# the most that it delays any of the later half of those sinks, which
# routing would otherwise turn into spread. Of the tries within 1 ps of the
# least cost, the one whose leaves land nearest the middle is kept. The
# nearest leaf can stand at one end of its clock: the fold read clocks hang
# on the few clk_div2 registers outside the fold gate, which come 20 to
# 30 ps before the gated ones.
set sinks [clock_sinks]
set groups {}
foreach entry $memory_clocks {
    lassign $entry iterm root_name
    dict lappend groups $root_name $iterm
}
set group_index 0
dict for {root_name pins} $groups {
    set locations {}
    foreach iterm $pins {
        set memory_pin [memory_pin $iterm]
        lassign [$memory_pin getAvgXY] found pin_x pin_y
        set memory_box [[$memory_pin getInst] getBBox]
        lappend locations [list [expr {round($pin_x)}] [expr {[$memory_box yMin] - [dbu [expr {$macro_halo + $row_height}]]}]]
    }
    set centre_x [expr {round([mean [lmap location $locations {lindex $location 0}]])}]
    set centre_y [expr {round([mean [lmap location $locations {lindex $location 1}]])}]
    set best ""
    foreach leaf [clock_leaves [[block] findNet $root_name]] {
        lassign $leaf net driver
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net $driver]
        }
    }
    lassign $best distance net driver
    set master [$driver getMaster]
    set register [lindex [lmap term [$net getITerms] {expr {[string match SDF* [[[$term getInst] getMaster] getName]] ? $term : [continue]}}] 0]
    set clock [get_name [lindex [get_property [get_pins "[[$register getInst] getName]/[[$register getMTerm] getName]"] clocks] 0]]
    set clock_pins [dict get $sinks $clock]
    estimate_parasitics -placement
    set before [lmap pin $clock_pins {get_property $pin arrival_max_rise}]

    # Try the taps
    set name clkbuf_memory_$group_index
    set tries {}
    foreach tap [tree_taps $driver $root_name] {
        set tap_driver [[$tap getFirstOutput] getInst]
        set options [list 1 [$tap_driver getLocation]]
        if {[regexp {^BUF} [[$tap_driver getMaster] getName]]} {
            lappend options 0 {} 1 [list $centre_x $centre_y]
        }
        set early 0
        foreach {shared location} $options {
            set try [branch_try $name $master $tap $shared $pins $locations $location $clock_pins $before]
            lappend tries [list {*}$try $tap $shared $location]
            lassign $try arrivals low high
            if {[mean $arrivals] < ($low + $high) / 2} {
                set early 1
            }
        }
        if {$early} break
    }
    if {![llength $tries]} {
        foreach iterm $pins {
            $iterm connect $net
        }
        puts "Memory clock pins on $root_name joined to the leaf net [$net getName]: [llength $pins]"
        continue
    }

    # Keep the cheapest, then the most central
    set judged {}
    foreach try $tries {
        lassign $try arrivals low high added
        set spread [expr {max($high, [tcl::mathfunc::max {*}$arrivals] + 5.0) - min($low, [tcl::mathfunc::min {*}$arrivals] - 5.0)}]
        lappend judged [list [expr {$spread + $added}] [expr {abs([mean $arrivals] - ($low + $high) / 2)}] {*}$try]
    }
    set least [tcl::mathfunc::min {*}[lmap try $judged {lindex $try 0}]]
    set best ""
    foreach try $judged {
        if {[lindex $try 0] <= $least + 1.0 && ($best eq "" || [lindex $try 1] < [lindex $best 1])} {
            set best $try
        }
    }
    lassign [lrange $best 2 end] arrivals low high added tap shared location
    memory_branch $name $master $tap $shared $pins $locations $location
    foreach iterm $pins arrival $arrivals {
        set memory_pin [memory_pin $iterm]
        dict lappend sinks $clock [get_pins "[[$memory_pin getInst] getName]/[[$memory_pin getMTerm] getName]"]
        puts [format "  %s/%s at %.1f ps" [[$memory_pin getInst] getName] [[$memory_pin getMTerm] getName] $arrival]
    }
    set how [expr {!$shared ? "on the tap" : $location eq [list $centre_x $centre_y] ? "behind a branch buffer between the memories" : "behind a branch buffer beside the tap's driver"}]
    puts [format "Memory clock pins on %s: %d leaves %s from %s, %s sinks at %.1f to %.1f ps, %.1f ps added to the later ones" \
        $root_name [llength $pins] $how [$tap getName] $clock $low $high $added]
    incr group_index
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

# Chain of buffers that moves a clock pin from one net to the chain's end
proc delay_chain {name master stages input iterm location} {
    set buffers {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [clock_buffer ${name}_$stage [[ord::get_db] findMaster $master] $input $location]
        lappend buffers $buffer
        set input [[$buffer findITerm Y] getNet]
    }
    $iterm disconnect
    $iterm connect $input
    return $buffers
}

# Delay the main tree to the divided clocks
# The divider gates hang on the first stage, which the builder holds as
# built, so it balances the main tree and the trees behind the divider
# gates apart. Those trees pass one or two clock gates more and reach their
# registers 30 ps or more after the main tree, which every crossing
# between them takes as skew. A chain of tree buffers ahead of the main head
# moves the middle of the clk_tx register arrivals to the middle of the
# divided ones. The ports keep their budgets, since these are measured from
# the mean clk_tx arrival.
set sinks [clock_sinks]
estimate_parasitics -placement
lassign [sink_span [dict get $sinks clk_tx]] main_low main_high
set divided_clocks [lsearch -all -inline -not -exact $crossing_clocks clk_tx]
lassign [sink_span [concat {*}[lmap clock $divided_clocks {dict get $sinks $clock}]]] divided_low divided_high
set wanted [expr {($divided_low + $divided_high - $main_low - $main_high) / 2}]
set main_head [[block] findInst clk_tx_main_head]
set head_input [$main_head findITerm A]
set head_arrival [clock_arrival $head_input]
set head_location [$main_head getLocation]
set best {0.0 "" 0}
foreach buffer_name $tree_buffers {
    foreach stages {1 2 3} {
        set buffers [delay_chain clk_tx_main_delay $buffer_name $stages $first_net $head_input $head_location]
        estimate_parasitics -placement
        set shift [expr {[clock_arrival $head_input] - $head_arrival}]
        $head_input disconnect
        remove_buffers $buffers
        $head_input connect $first_net
        if {abs($shift - $wanted) < abs([lindex $best 0] - $wanted)} {
            set best [list $shift $buffer_name $stages]
        }
    }
}
lassign $best shift buffer_name stages
if {$stages} {
    # Later repairs resize or remove cells put in by hand unless held.
    foreach buffer [delay_chain clk_tx_main_delay $buffer_name $stages $first_net $head_input $head_location] {
        $buffer setDoNotTouch 1
    }
}
puts [format "Main tree delayed by %.1f ps with %d %s, %.1f ps wanted: clk_tx sinks at %.1f to %.1f ps, divided %.1f to %.1f ps" \
    $shift $stages $buffer_name $wanted $main_low $main_high $divided_low $divided_high]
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
