# Zenith-ICAL scan chain trace

# Loads reached through buffers and inverters, with the inversion on the way
proc scan_loads {net parity} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set out [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[scan_loads $out [expr {[regexp {^(INV|CKINV)} $master] ? !$parity : $parity}]]
            }
        } elseif {$pin eq "SI" && [string match SDF* $master]} {
            lappend found [list flop $inst $parity]
        } elseif {$pin eq "D" && [string match DLL* $master]} {
            lappend found [list lockup $inst $parity]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $parity]
        }
    }
    return $found
}

# Trace every chain from its scan input to its scan output
# Every step must reach exactly one scan input, lockup latch or scan output,
# and every scan flop must lie on exactly one chain.
proc report_scan_chains {summary_file {order_file ""}} {
    set block [block]
    set chains [llength [lmap bterm [$block getBTerms] {expr {[string match scan_in* [$bterm getName]] ? 1 : [continue]}}]]
    set visited {}
    set rows {}
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set parity 0
        set length 0
        set lockups 0
        set first ""
        set last ""
        while 1 {
            set loads [scan_loads $net $parity]
            if {[llength $loads] != 1} {
                error "chain $chain: [llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : $last}]"
            }
            lassign [lindex $loads 0] kind object parity
            if {$kind eq "port"} {
                if {[$object getName] ne "scan_out\[$chain\]"} {
                    error "chain $chain ends on [$object getName]"
                }
                break
            }
            set name [$object getName]
            if {[dict exists $visited $name]} {
                error "chain $chain meets $name a second time"
            }
            dict set visited $name $chain
            lappend order [list $chain [expr {$length + $lockups}] $name $kind $parity]
            if {$kind eq "flop"} {
                set parity [expr {!$parity}]
                set net [[$object findITerm QN] getNet]
                incr length
                if {$first eq ""} { set first $name }
                set last $name
            } else {
                set net [[$object findITerm Q] getNet]
                incr lockups
            }
        }
        if {[string match *.meta_q* $last]} {
            error "chain $chain ends on the synchronizer stage $last"
        }
        lappend rows [list $chain $length $lockups $parity $first $last]
    }

    # Check that every scan flop but the spares is on a chain
    set flops 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        incr flops
        if {![dict exists $visited [$inst getName]]} {
            error "[$inst getName] is on no chain"
        }
    }

    # Check the scan enable tree
    set enables [scan_enable_tree [[$block findBTerm scan_en] getNet] 0 0]
    lassign $enables reached inverted depth fanout
    if {$inverted > 0 || $reached != $flops} {
        error "scan_en reaches $reached of $flops scan enables, $inverted of them inverted"
    }

    set lengths [lmap row $rows {lindex $row 1}]
    set total_lockups [tcl::mathop::+ {*}[lmap row $rows {lindex $row 2}]]
    set out [open $summary_file w]
    puts $out [format "%d chains, %d flops, lengths %d to %d, %d lockup latches" $chains $flops \
        [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $total_lockups]
    puts $out [format "scan_en tree: %d enables, depth %d, largest fanout %d" $reached $depth $fanout]
    puts $out ""
    puts $out [format "%-6s %7s %8s %9s  %s" chain flops lockups inverted "first flop / last flop"]
    foreach row $rows {
        lassign $row chain length lockups parity first last
        puts $out [format "%-6d %7d %8d %9s  %s" $chain $length $lockups [expr {$parity ? "yes" : "no"}] $first]
        puts $out [format "%-6s %7s %8s %9s  %s" "" "" "" "" $last]
    }
    close $out
    if {$order_file ne ""} {
        set out [open $order_file w]
        puts $out "chain,position,instance,kind,inverted_before"
        foreach row $order {
            puts $out [join $row ,]
        }
        close $out
    }
    puts [format "Scan chains: %d chains of %d to %d flops, %d lockup latches, %d inverting" $chains \
        [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $total_lockups \
        [llength [lmap row $rows {expr {[lindex $row 3] ? 1 : [continue]}}]]]
    return $rows
}

# Scan enables reached from a net: count, inverted count, depth and largest fanout
proc scan_enable_tree {net parity level} {
    set reached 0
    set inverted 0
    set depth $level
    set fanout [llength [$net getITerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set out [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
            lassign [scan_enable_tree $out [expr {[regexp {^(INV|CKINV)} $master] ? !$parity : $parity}] [expr {$level + 1}]] \
                sub_reached sub_inverted sub_depth sub_fanout
            incr reached $sub_reached
            incr inverted $sub_inverted
            set depth [expr {max($depth, $sub_depth)}]
            set fanout [expr {max($fanout, $sub_fanout)}]
        } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* $master]} {
            incr reached
            if {$parity} { incr inverted }
        }
    }
    return [list $reached $inverted $depth $fanout]
}
