# Zenith-ICAL scan stitching

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

open_stage 7_detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Collect the scan flops
# A flop's domain is the net on its clock pin: the output of a root mux or
# of a clock gate, since no tree is built yet. The spare flops stay off the
# chains with every pin tied.
set flops {}
foreach inst [[block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set box [$inst getBBox]
    dict set flops [$inst getName] [dict create inst $inst clock [$clock getName] \
        x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "Scan flops: [dict size $flops]"

# Name the domains by their drivers
set domain_names {}
foreach name [dict keys $flops] {
    set clock [dict get $flops $name clock]
    if {[dict exists $domain_names $clock]} continue
    set driver [[[block] findNet $clock] getFirstOutput]
    dict set domain_names $clock [expr {$driver eq "NULL" ? $clock : [[$driver getInst] getName]}]
}
dict for {clock driver} $domain_names {
    set count [llength [lmap name [dict keys $flops] {expr {[dict get $flops $name clock] eq $clock ? 1 : [continue]}}]]
    puts [format "  %-32s %-12s %6d flops" $driver $clock $count]
}

# Pair the synchronizer stages
# Each first stage is followed by its own second stage, so that its output
# feeds nothing but the next stage and no chain ends on it.
set followers {}
foreach name [dict keys $flops] {
    if {[regexp {^(.*)\.meta_q(.*)$} $name -> prefix suffix]} {
        set second "$prefix.sync_q$suffix"
        if {![dict exists $flops $second]} {
            error "$name has no second stage $second"
        }
        dict set followers $name $second
    }
}
set seconds [dict values $followers]
puts "Synchronizers kept in pairs: [dict size $followers]"

# Order the flops along a serpentine
# Bands of four rows run from the north core edge down, west to east and
# back, so that each chain takes a compact strip of the core.
set band [dbu [expr {4 * $row_height}]]
set core_top [[[block] getCoreArea] yMax]
set units {}
foreach name [dict keys $flops] {
    if {$name in $seconds} continue
    set members [list $name]
    if {[dict exists $followers $name]} {
        lappend members [dict get $followers $name]
    }
    set index [expr {($core_top - [dict get $flops $name y]) / $band}]
    set x [dict get $flops $name x]
    lappend units [list $index [expr {$index % 2 ? -$x : $x}] $members]
}
set units [lsort -integer -index 1 $units]
set units [lsort -integer -index 0 $units]

# Cut the serpentine into chains
# A synchronizer pair is never split, so lengths may differ by two.
set chain_count 32
set total [dict size $flops]
set segments {}
set segment {}
set taken 0
foreach unit $units {
    set members [lindex $unit 2]
    lappend segment {*}$members
    incr taken [llength $members]
    set target [expr {round(double($total) * ([llength $segments] + 1) / $chain_count)}]
    if {$taken >= $target && [llength $segments] < $chain_count - 1} {
        lappend segments $segment
        set segment {}
    }
}
lappend segments $segment

# Group each chain by domain
# Domains follow in the order in which the serpentine meets them. Each
# change of domain gets a lockup latch, open while the clock of the flop
# before it is low, so that the bit is held for half a shift cycle and the
# different insertion delays of the two trees cannot break hold in shift.
#
# The ring node's flops never end a chain. scan_out is timed against the
# clk_tx family, so a clk_ring tail would make it a crossing that moves
# with every placement. Where the ring group would come last it goes first,
# and scan_in into a clk_ring head has its own bound in the constraints.
set ring_clock ""
dict for {clock driver} $domain_names {
    if {$driver eq "u_clocks.u_ring_mux.u_cell"} {
        set ring_clock $clock
    }
}
if {$ring_clock eq ""} {
    error "no scan flop is clocked by the ring clock mux"
}
set chains {}
set ring_heads 0
foreach segment $segments {
    set groups {}
    foreach name $segment {
        dict lappend groups [dict get $flops $name clock] $name
    }
    if {[dict size $groups] > 1 && [lindex [dict keys $groups] end] eq $ring_clock} {
        set groups [dict merge [dict create $ring_clock [dict get $groups $ring_clock]] $groups]
        incr ring_heads
    }
    if {[dict size $groups] == 1 && [dict keys $groups] eq $ring_clock} {
        error "a chain holds only ring node flops, so it would end on one"
    }
    lappend chains [concat {*}[dict values $groups]]
}
puts "Chains whose ring node flops moved to the head: $ring_heads"

# Connect a pin to a net
proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Output net of a flop, made if the flop drives nothing
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_[string tolower $pin]"]
        $iterm connect $net
    }
    return $net
}

# Place a new cell beside a port's pin
proc place_beside_pin {inst port} {
    lassign [beside_pin $port] x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

# Stitch the chains
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set lockups 0
set chain_index 0
set records {}
foreach chain $chains {
    # Buffer the scan input
    set port "scan_in\[$chain_index\]"
    set buffer [odb::dbInst_create [block] $port_buffer_master "scan_in_buffer_$chain_index"]
    place_beside_pin $buffer $port
    [$buffer findITerm A] connect [[[block] findBTerm $port] getNet]
    set previous_net [odb::dbNet_create [block] "scan_in_buffered_$chain_index"]
    [$buffer findITerm Y] connect $previous_net
    set previous_clock ""
    set previous_inst ""
    set position 0
    foreach name $chain {
        set inst [dict get $flops $name inst]
        set clock [dict get $flops $name clock]
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set latch_name "scan_lockup_${chain_index}_$position"
            set latch [odb::dbInst_create [block] $lockup_master $latch_name]
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[block] findNet $previous_clock]
            set previous_net [odb::dbNet_create [block] "${latch_name}_q"]
            [$latch findITerm Q] connect $previous_net
            lappend records [list $chain_index $position $latch_name lockup $previous_clock]
            incr position
            incr lockups
        }
        attach [$inst findITerm SI] $previous_net
        lappend records [list $chain_index $position $name flop $clock]
        incr position
        set previous_net [output_net $inst QN]
        set previous_clock $clock
        set previous_inst $inst
    }

    # Refuse a ring node tail
    if {$previous_clock eq $ring_clock} {
        error "chain $chain_index ends on the ring node flop [$previous_inst getName]"
    }

    # Drive the scan output
    # The tie-low that held the port is taken off, and a buffer beside the
    # pin drives the port.
    set port "scan_out\[$chain_index\]"
    set port_net [[[block] findBTerm $port] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        attach [[$driver getInst] findITerm A] $previous_net
        place_beside_pin [$driver getInst] $port
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create [block] $port_buffer_master "scan_out_buffer_$chain_index"]
        place_beside_pin $buffer $port
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm Y] connect $port_net
    }
    incr chain_index
}
puts "Stitched $chain_index chains with $lockups lockup latches"

# Remove the unused tie cells
set removed 0
foreach inst [[block] getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr removed
}
puts "Removed $removed unused tie cells"
global_connect

# Buffer the new wires and legalize
estimate_parasitics -placement
with_scan_ports_free 0 {
    repair_design
}
puts "Buffers that joined the group of their loads: [join_load_groups]"
detailed_placement
check_placement -verbose
puts "Port buffers kept in place: [keep_port_buffers]"

# Record the chains
set report_dir $build_dir/reports
file mkdir $report_dir
set out [open $build_dir/scan_chains.csv w]
puts $out "chain,position,instance,kind,clock_net"
foreach record $records {
    puts $out [join $record ,]
}
close $out
report_scan_chains $report_dir/scan_chains_stitched.txt

save_stage 8_scan_stitch
