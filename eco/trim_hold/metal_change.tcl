# Trim hold metal change

source flow/common.tcl
source flow/closure.tcl
source flow/scan_trace.tcl

set base_db $::env(ECO_BASE_DB)
set stop_after [expr {[info exists ::env(ECO_STOP_AFTER)] ? $::env(ECO_STOP_AFTER) : ""}]

read_views
read_db $base_db
read_modes
set_routing_layers -signal $signal_layers -clock $tree_layers

# Route incrementally from here on
global_route -start_incremental

# Names and nets
# Registers are found by their names as synthesis wrote them, without the
# escapes and the suffix that it adds. Nets are found from them by their
# pins, through buffers and inverter pairs where the repairs put them.
set registers {}
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
    dict set registers $name $inst
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "no register $name"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver {net} {
    set iterm [$net getFirstOutput]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}]
}

proc is_buffer {inst} {
    return [expr {$inst ne "NULL" && ![string match spare_* [$inst getName]] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]}]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The net above a chain of buffers and inverters, and the inversions on the way
proc root_of {net} {
    set parity 0
    while {[is_buffer [set inst [driver $net]]]} {
        if {[is_inverter $inst]} { set parity [expr {!$parity}] }
        set net [pin_net $inst A]
    }
    return [list $net $parity]
}

# Every net below a root through buffers and inverters, with its inversion
proc tree_of {root {parity 0}} {
    set found [list [list $root $parity]]
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_buffer $inst]} continue
        set out [output_net $inst]
        if {$out eq "NULL"} continue
        lappend found {*}[tree_of $out [expr {[is_inverter $inst] ? !$parity : $parity}]]
    }
    return $found
}

# Count the cell pins that a tree reaches
proc tree_loads {root} {
    set loads 0
    foreach entry [tree_of $root] {
        foreach iterm [[lindex $entry 0] getITerms] {
            if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} { incr loads }
        }
    }
    return $loads
}

# Registers in the logic cone of a net, up to a depth
proc support {net {depth 12}} {
    set inst [driver $net]
    if {$inst eq "NULL"} { return [list port:[$net getName]] }
    if {[string match SDF* [[$inst getMaster] getName]] || $depth == 0} {
        return [list [$inst getName]]
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[support [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $found]
}

proc only_registers {names pattern} {
    foreach name $names {
        regsub {\$.*$} [string map {\\ {}} $name] {} name
        if {![string match $pattern $name]} { return 0 }
    }
    return [expr {[llength $names] > 0}]
}

# Input pins of the cell that drives a register's data pin
proc data_mux {reg} {
    set inst [driver [pin_net $reg D]]
    if {$inst eq "NULL" || [is_buffer $inst]} {
        error "[$reg getName]/D is not driven by a logic cell"
    }
    return $inst
}

proc input_pins {inst} {
    return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
}

proc pin_name {iterm} {
    return [[$iterm getMTerm] getName]
}

proc location {object} {
    if {[string match *dbITerm* $object]} { set object [$object getInst] }
    lassign [$object getLocation] x y
    return [list $x $y]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The net of a tree, of one polarity, whose driver stands nearest a point
proc nearest_of {tree parity point} {
    set best ""
    foreach entry $tree {
        lassign $entry net net_parity
        if {$net_parity != $parity} continue
        set inst [driver $net]
        if {$inst eq "NULL"} continue
        set gap [distance [location $inst] $point]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $net $gap]
        }
    }
    if {$best eq ""} {
        error "no net of parity $parity in the tree of [[lindex $tree 0 0] getName]"
    }
    return [lindex $best 0]
}

# Control register write enable
# The five CONTROL field registers share the select of their load mux,
# which is the write enable of address 0 or the reset, and its complement.
set control_fields [lmap name {
    u_config.loop_write_q u_config.pilot_en_shadow_q u_config.pilot_exp_shadow_q\[0\]
    u_config.pilot_exp_shadow_q\[1\] u_config.pilot_exp_shadow_q\[2\]
} {register [string map {\\ {}} $name]}]
proc shared_inputs {insts} {
    set shared ""
    foreach inst $insts {
        set nets [lsort -unique [lmap iterm [input_pins $inst] {$iterm getNet}]]
        set shared [expr {$shared eq "" ? $nets : [lmap net $shared {expr {$net in $nets ? $net : [continue]}}]}]
    }
    return $shared
}
set field_muxes [lmap reg $control_fields {data_mux $reg}]
set field_selects [shared_inputs $field_muxes]
set write_select ""
set keep_select ""
foreach net $field_selects {
    set pins [lmap iterm [input_pins [lindex $field_muxes 0]] {expr {[$iterm getNet] eq $net ? [pin_name $iterm] : [continue]}}]
    if {[string match A* [lindex $pins 0]]} { set write_select $net } else { set keep_select $net }
}
if {$write_select eq "" || $keep_select eq ""} {
    error "the CONTROL field muxes share [llength $field_selects] nets, not a write select and its complement"
}

# The write select's own cell ANDs the served write with the two halves of
# the address-zero decode, and ORs the reset in.
set write_cell [driver $write_select]
set address_zero {}
set reset_pins {}
foreach iterm [input_pins $write_cell] {
    set names [support [$iterm getNet]]
    if {[only_registers $names u_config.addr_q*]} {
        lappend address_zero [$iterm getNet]
    } elseif {[string match B* [pin_name $iterm]]} {
        lappend reset_pins $iterm
    }
}
set address_zero [lsort -unique $address_zero]
if {[llength $address_zero] != 2} {
    error "the write select's cell has [llength $address_zero] address decode inputs, not 2"
}
lassign [root_of [[lindex $reset_pins 0] getNet]] reset_root reset_parity
set reset_tree [tree_of $reset_root]
puts "Reset: [$reset_root getName] with [llength $reset_tree] nets, true on parity $reset_parity"

# Read data of CONTROL bit 5
# Bit 5 and bit 4 of the read data register share their load select, and
# bit 5's own data net is the input that bit 4 does not have.
set read_mux [data_mux [register u_config.rdata_q\[5\]]]
set read_mux_4 [data_mux [register u_config.rdata_q\[4\]]]
set own_read [pin_net [register u_config.rdata_q\[5\]] QN]
set read_data ""
set read_data_pins {}
set other_nets [lmap iterm [input_pins $read_mux_4] {$iterm getNet}]
foreach iterm [input_pins $read_mux] {
    set net [$iterm getNet]
    if {$net in $other_nets || [lindex [root_of $net] 0] eq $own_read} continue
    lappend read_data_pins $iterm
    set read_data $net
}
if {[llength [lsort -unique [lmap iterm $read_data_pins {$iterm getNet}]]] != 1} {
    error "CONTROL read data bit 5 is not one net: [llength $read_data_pins] pins"
}

# The read data register loads the local data only where neither a lane
# read nor a tracker read returns. Both read data muxes share the load
# select, whose cell ORs those two returns in on its B pin.
set read_load [lindex [root_of [lindex [shared_inputs [list $read_mux $read_mux_4]] 0]] 0]
set load_cell [driver $read_load]
set other_returns [pin_net $load_cell B]
if {![string match AO21* [[$load_cell getMaster] getName]] ||
    [lsort [lmap name [support $other_returns] {regsub {\$.*$} [string map {\\ {}} $name] {}}]] ne
    [lsort {u_config.lane_wait_q u_config.rb_req_q u_tracker.rb_ack_q}]} {
    error "the read load select [$read_load getName] has no lane and tracker return term on an AO21 B pin"
}

# Trim load selects
# Every trim register loads through an AND-OR cell whose A side takes the
# load select (the commit or the reset) with the staged value, and whose B
# side takes the register's own output with the keep select, the load
# select's complement. The keep pins all hang below one load select net.
# The router's repair may have cloned that net's OR cell for a few load
# pins, so a load pin may also come from a copy with the same inputs.
set trim_registers [lsort -dictionary [lmap name [dict keys $registers] {
    expr {[regexp {^u_tracker\.u_ctrl\.trim_(skew|delay)_q\[} $name] ? $name : [continue]}
}]]
if {[llength $trim_registers] != 160} {
    error "[llength $trim_registers] trim registers, not 160"
}
set roots {}
foreach name $trim_registers {
    set mux [data_mux [register $name]]
    foreach iterm [input_pins $mux] {
        lassign [root_of [$iterm getNet]] root parity
        if {$root eq $reset_root} continue
        dict lappend roots [$root getName] [list $iterm $parity [string index [pin_name $iterm] 0]]
    }
}

# The keep select: 160 B pins of one polarity below one root
set trim_keep ""
dict for {name entries} $roots {
    set keep_entries [lmap entry $entries {expr {[lindex $entry 2] eq "B" ? $entry : [continue]}}]
    if {[llength $keep_entries] != 160} continue
    set parities [lsort -unique [lmap entry $keep_entries {lindex $entry 1}]]
    if {[llength $parities] != 1} {
        error "keep select $name comes with parities $parities"
    }
    set trim_keep [[block] findNet $name]
    set keep_parity $parities
    set keep_pins [lmap entry $keep_entries {lindex $entry 0}]
}
if {$trim_keep eq ""} {
    error "no net drives the keep select of all 160 trim registers"
}

# The load select: A pins of the other polarity below the same root, or
# below a copy of its cell with the same input roots
proc input_roots {net} {
    set inst [driver $net]
    return [list [[$inst getMaster] getName] [lsort [lmap iterm [input_pins $inst] {lindex [root_of [$iterm getNet]] 0}]]]
}
set load_parity [expr {!$keep_parity}]
set keep_function [lindex [input_roots $trim_keep] 1]
set load_pins {}
set copies {}
dict for {name entries} $roots {
    set net [[block] findNet $name]
    if {$net ne $trim_keep && ([driver $net] eq "NULL" || [lindex [input_roots $net] 1] ne $keep_function)} continue
    foreach entry $entries {
        lassign $entry iterm parity side
        if {$side ne "A" || $parity != $load_parity} continue
        lappend load_pins $iterm
        if {$net ne $trim_keep} { dict incr copies $name }
    }
}
set trim_load $trim_keep
if {[llength $load_pins] != 160 || [llength $keep_pins] != 160} {
    error "trim selects: [llength $load_pins] load pins and [llength $keep_pins] keep pins"
}
puts "Trim selects: load [$trim_load getName] ([tree_loads $trim_load] pins) on parity $load_parity, keep on parity $keep_parity, load pins on copies: $copies"

# Start of a set's first update
# The record lag register loads in the lag phase, so its mux takes the
# phase decode and its complement.
set lag_mux [data_mux [register u_tracker.u_ctrl.record_lag_q\[0\]]]
set lag_phase ""
set lag_phase_n ""
foreach iterm [input_pins $lag_mux] {
    set net [$iterm getNet]
    if {![only_registers [support $net] u_tracker.u_ctrl.phase_q*]} continue
    set inst [driver $net]
    if {[is_inverter $inst]} { set lag_phase_n $net } else { set lag_phase $net }
}
if {$lag_phase eq "" || $lag_phase_n eq "" || [pin_net [driver $lag_phase_n] A] ne $lag_phase} {
    error "no lag phase decode and complement on the record lag mux"
}
set channel_n [lmap bit {0 1} {pin_net [register u_tracker.u_ctrl.chan_q\[$bit\]] QN}]

# Offset window flag
# Loads of the flag that feed only the flag itself keep it. Every other
# load, the scan input aside, is a use and moves to the gated flag.
set window_reg [register u_tracker.u_ctrl.window_ok_q]
set window_n [pin_net $window_reg QN]
proc feeds_only {net reg {depth 6}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $reg} continue
        if {[string match SDF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] || $depth == 0} { return 0 }
        set out [output_net $inst]
        if {$out eq "NULL" || ![feeds_only $out $reg [expr {$depth - 1}]]} { return 0 }
    }
    return 1
}
set window_uses {}
set window_uses_n {}
set window ""
foreach iterm [$window_n getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[pin_name $iterm] eq "SI"} continue
    if {[is_inverter $inst] && $window eq ""} {
        set window [output_net $inst]
        continue
    }
    if {![feeds_only [output_net $inst] $window_reg]} { lappend window_uses_n $iterm }
}
foreach iterm [$window getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $window_reg || [feeds_only [output_net $inst] $window_reg]} continue
    lappend window_uses $iterm
}
puts "Window flag uses: [llength $window_uses] on [$window getName], [llength $window_uses_n] on [$window_n getName]"

set wdata_5_n [pin_net [register u_config.wdata_q\[5\]] QN]

# Free spares by type
set spares {}
foreach inst [[block] getInsts] {
    if {[regexp {^spare_\d+_\d+_([a-z0-9]+)$} [$inst getName] -> type] && ![string match tie* $type]} {
        dict lappend spares $type $inst
    }
}
set used {}

# Take the free spare of a type that stands nearest a point
proc take_spare {type point role} {
    global spares used
    set best ""
    foreach inst [dict get $spares $type] {
        if {[dict exists $used [$inst getName]]} continue
        set gap [distance [location $inst] $point]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $inst $gap]
        }
    }
    if {$best eq ""} {
        error "no free $type spare left for $role"
    }
    set inst [lindex $best 0]
    dict set used [$inst getName] [list $inst $role]
    $inst setDoNotTouch 0
    return $inst
}

# Nets whose pins change, to be routed again
set changed {}
proc touch {net} {
    dict set ::changed [$net getName] $net
}

# Move a pin onto a net
# A spare's input leaves its tie net, which is then routed again too.
proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    $iterm connect $net
    touch $net
}

# New nets, all made before the gates that join them
set new {}
foreach name {
    trim_hold_n trim_hold trim_hold_data trim_hold_next not_control_read control_read read_data_5
    not_channel0 not_lag_run held_load held_keep
    held0_n held0 held0_next held1_n held1 held1_next held2_n held2 held2_next
    offsets_blocked window_use window_use_n
    not_reset_flag not_reset_0 not_reset_1 not_reset_2 not_reset_3 not_control_local
} {
    set net [odb::dbNet_create [block] trim_hold_eco_$name]
    if {$net eq "NULL"} {
        error "net trim_hold_eco_$name exists"
    }
    touch $net
    dict set new $name $net
}
proc net {name} {
    return [dict get $::new $name]
}

# The reset's complement near a point
# Where the reset tree has no inverted net, a spare inverter makes one from
# the nearest true net.
proc not_reset_near {role point} {
    global reset_tree reset_parity
    foreach entry $reset_tree {
        if {[lindex $entry 1] != $reset_parity} {
            return [nearest_of $reset_tree [expr {!$reset_parity}] $point]
        }
    }
    gate inv $role [list A [nearest_of $reset_tree $reset_parity $point]] [net $role] $point
    return [net $role]
}

# Lay one gate on the spare nearest its placed inputs
# Inputs are given as pin and net. A net without a driver yet gives no
# position, so a gate whose inputs are all new takes a point.
proc gate {type role inputs output {point ""}} {
    if {$point eq ""} {
        set points {}
        foreach {pin net} $inputs {
            set inst [driver $net]
            if {$inst ne "NULL"} { lappend points [location $inst] }
        }
        set point [centre $points]
    }
    set inst [take_spare $type $point $role]
    foreach {pin net} $inputs {
        attach [$inst findITerm $pin] $net
    }
    attach [output_net_pin $inst] $output
    return $inst
}

proc output_net_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output"
}

# Clock leaves of the ungated clk_div4 registers
# The configuration and the tracker's own set and commit registers run on
# the ungated clk_div4, as the new registers must.
set leaves {}
dict for {name inst} $registers {
    if {![regexp {^(u_config\.|u_tracker\.(waiting_q|next_channel_q|commit_timer_q|closing_q|slot_))} $name]} continue
    set net [pin_net $inst CLK]
    if {[$net getSigType] ne "CLOCK"} continue
    dict lappend leaves [$net getName] $inst
}
puts "Ungated clk_div4 leaves of the configuration and the tracker: [dict size $leaves]"

proc nearest_leaf {point} {
    set best ""
    dict for {name insts} $::leaves {
        foreach inst $insts {
            set gap [distance [location $inst] $point]
            if {$best eq "" || $gap < [lindex $best 1]} {
                set best [list $name $gap]
            }
        }
    }
    return [[block] findNet [lindex $best 0]]
}

# Scan enable tree
set scan_enable_tree [tree_of [[[block] findBTerm scan_en] getNet]]
set links_taken {}

# Lay a flop on the spare nearest a point
# It takes the nearest ungated clk_div4 leaf, and goes into the chain
# right ahead of the nearest flop on that leaf, so that the new link
# launches and captures on one leaf and keeps its hold margin.
proc flop {role data output point} {
    global links_taken scan_enable_tree
    set inst [take_spare flop $point $role]
    set here [location $inst]
    set leaf [nearest_leaf $here]
    set next ""
    foreach iterm [$leaf getITerms] {
        set sink [$iterm getInst]
        if {$sink eq $inst || ![string match SDF* [[$sink getMaster] getName]] || [string match spare_* [$sink getName]]} continue
        if {[dict exists $links_taken [$sink getName]]} continue
        set gap [distance [location $sink] $here]
        if {$next eq "" || $gap < [lindex $next 1]} {
            set next [list $sink $gap]
        }
    }
    if {$next eq ""} {
        error "no flop on [$leaf getName] to chain $role ahead of"
    }
    set next [lindex $next 0]
    dict set links_taken [$next getName] 1
    set scan_net [pin_net $next SI]
    attach [$inst findITerm D] $data
    attach [$inst findITerm CLK] $leaf
    attach [$inst findITerm SE] [nearest_of $scan_enable_tree 0 $here]
    attach [$inst findITerm SI] $scan_net
    attach [$inst findITerm QN] $output
    attach [$next findITerm SI] $output
    puts [format "%-12s %-18s clock %s, chained ahead of %s" $role [$inst getName] [$leaf getName] [$next getName]]
    return $inst
}

# Points of the register groups that the gates serve
proc register_centre {pattern} {
    return [centre [lmap name [dict keys [dict filter $::registers key $pattern]] {location [register $name]}]]
}
set config_point [register_centre u_config.*_shadow_q*]
set flag_point [centre [list [register_centre u_tracker.u_ctrl.chan_q*] [location $window_reg] [register_centre u_tracker.u_ctrl.trim_delay_q*]]]

# Configuration: hold bit, its write and its read back
flop hold_bit [net trim_hold_next] [net trim_hold_n] $config_point
gate inv hold_bit_true [list A [net trim_hold_n]] [net trim_hold]
gate nor2 hold_data [list A $wdata_5_n B [nearest_of $reset_tree $reset_parity $config_point]] [net trim_hold_data]
gate ao22 hold_mux [list A1 $write_select A2 [net trim_hold_data] B1 $keep_select B2 [net trim_hold]] [net trim_hold_next]
gate nand2 read_address [list A [lindex $address_zero 0] B [lindex $address_zero 1]] [net not_control_read]
gate nor2 read_local [list A [net not_control_read] B $other_returns] [net control_read]
# An inverting load mux takes the read data in the complement, which must
# then fall where bit 5 reads 1
if {[regexp {^(AOI|OAI|NAND|NOR)} [[$read_mux getMaster] getName]]} {
    gate inv read_local_n [list A [net control_read]] [net not_control_local]
    gate oa21 read_bit [list A1 [net trim_hold_n] A2 [net not_control_local] B $read_data] [net read_data_5]
} else {
    gate ao21 read_bit [list A1 [net trim_hold] A2 [net control_read] B $read_data] [net read_data_5]
}
foreach iterm $read_data_pins {
    attach $iterm [net read_data_5]
}

# Tracker: start of a set's first update and the three hold values
set not_reset_here [not_reset_near not_reset_flag $flag_point]
gate nand2 start_channel [list A [lindex $channel_n 0] B [lindex $channel_n 1]] [net not_channel0]
gate nand2 start_lag [list A $lag_phase B $not_reset_here] [net not_lag_run]
gate nor2 start_load [list A [net not_channel0] B [net not_lag_run]] [net held_load]
gate oa21 start_keep [list A1 [net not_channel0] A2 $lag_phase_n B $not_reset_here] [net held_keep]
foreach index {0 1 2} source {trim_hold held0 held1} {
    flop held$index [net held${index}_next] [net held${index}_n] $flag_point
    gate inv held${index}_true [list A [net held${index}_n]] [net held$index]
    gate ao22 held${index}_mux [list A1 [net held_load] A2 [net $source] B1 [net held_keep] B2 [net held$index]] [net held${index}_next]
}

# Offsets: the window flag's uses take it only while no hold is recent
gate nand2 offsets_blocked [list A [net held1_n] B [net held2_n]] [net offsets_blocked]
gate nor2 window_use [list A $window_n B [net offsets_blocked]] [net window_use]
gate ao21 window_use_n [list A1 $window_n A2 $window_n B [net offsets_blocked]] [net window_use_n]
foreach iterm $window_uses {
    attach $iterm [net window_use]
}
foreach iterm $window_uses_n {
    attach $iterm [net window_use_n]
}

# Trims: both selects of every trim mux come from a gate that holds them
# The load and keep pins are split by place into four clusters, the delay
# trims and three bands of skew trims, each with one gate a polarity.
proc clusters {pins} {
    set delay {}
    set skew {}
    foreach iterm $pins {
        set reg [output_net [$iterm getInst]]
        set name [[[lindex [lmap t [$reg getITerms] {expr {[pin_name $t] eq "D" ? $t : [continue]}}] 0] getInst] getName]
        if {[string match *trim_delay* $name]} { lappend delay $iterm } else { lappend skew [list $iterm [lindex [location $iterm] 1]] }
    }
    set skew [lmap entry [lsort -integer -index 1 $skew] {lindex $entry 0}]
    set third [expr {([llength $skew] + 2) / 3}]
    return [list $delay [lrange $skew 0 [expr {$third - 1}]] [lrange $skew $third [expr {2 * $third - 1}]] [lrange $skew [expr {2 * $third}] end]]
}
set cluster 0
foreach load_group [clusters $load_pins] keep_group [clusters $keep_pins] {
    set point [centre [lmap iterm $load_group {location $iterm}]]
    set load_net [odb::dbNet_create [block] trim_hold_eco_trim_load_$cluster]
    set keep_net [odb::dbNet_create [block] trim_hold_eco_trim_keep_$cluster]
    touch $load_net
    touch $keep_net
    set here [not_reset_near not_reset_$cluster $point]
    set load_source [nearest_of [tree_of $trim_load] $load_parity $point]
    gate oa21 trim_load_$cluster [list A1 $load_source A2 $load_source B [net held0_n]] $load_net $point
    gate oa21 trim_keep_$cluster [list A1 [nearest_of [tree_of $trim_keep] $keep_parity $point] A2 [net held0] B $here] $keep_net $point
    foreach iterm $load_group {
        attach $iterm $load_net
    }
    foreach iterm $keep_group {
        attach $iterm $keep_net
    }
    puts [format "Trim cluster %d: %d load and %d keep pins" $cluster [llength $load_group] [llength $keep_group]]
    incr cluster
}

# Keep the used spares from any later repair, as the others
foreach entry [dict values $used] {
    [lindex $entry 0] setDoNotTouch 1
}

# Record the used spares and the changed nets
set out [open $build_dir/used_spares.csv w]
puts $out "instance,master,role"
set type_counts {}
foreach name [lsort -dictionary [dict keys $used]] {
    lassign [dict get $used $name] inst role
    puts $out "$name,[[$inst getMaster] getName],$role"
    regexp {_([a-z0-9]+)$} $name -> type
    dict incr type_counts $type
}
close $out
# Name the RTL register of each used flop, for equivalence
set registers_of {hold_bit u_config.trim_hold_q held0 u_tracker.held_q[0] held1 u_tracker.held_q[1] held2 u_tracker.held_q[2]}
set out [open $build_dir/register_names.txt w]
foreach name [lsort -dictionary [dict keys $used]] {
    lassign [dict get $used $name] inst role
    if {[dict exists $registers_of $role]} {
        puts $out "$name [dict get $registers_of $role]"
    }
}
close $out
puts "Used spares: [dict size $used] ([join [lmap {type count} $type_counts {format "%s %d" $type $count}] {, }])"
foreach net [dict values $changed] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        error "net [$net getName] was left without pins"
    }
}
puts "Changed nets: [dict size $changed]"
write_db $build_dir/eco_1_connect.odb
if {$stop_after eq "connect"} {
    exit
}

# Route the changed nets
# Each changed net loses its old wire and is routed whole, M1 pin access
# and M2 to M7 wires as in the flow.
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc [report_path eco_2_route_drc.rpt] -verbose 1
global_connect
set antennas [check_antennas -report_file [report_path eco_2_route_antennas.txt]]
report_routing eco_2_route [report_path eco_2_route_drc.rpt] $antennas

set out [open [report_path eco_2_route_nets.txt] w]
puts $out "nets_rerouted [dict size $changed]"
foreach name [lsort -dictionary [dict keys $changed]] {
    puts $out "  $name"
}
close $out
write_db $build_dir/eco_2_route.odb
