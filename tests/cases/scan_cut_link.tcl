# Scan chain with one link cut

# Sourced by scripts/write_netlist.tcl before it writes the netlist. The
# flop halfway along chain 9 loses its scan input, so the shift simulation
# must report chain 9 broken and every other chain intact.
set cut_chain 9
set chain_file $::env(SCAN_CHAINS)

# Find the flop halfway along the chain
set flops {}
set in [open $chain_file]
gets $in
while {[gets $in line] >= 0} {
    lassign [split $line ,] chain position instance kind
    if {$chain == $cut_chain && $kind eq "flop"} {
        lappend flops $instance
    }
}
close $in
set name [string map {\\ ""} [lindex $flops [expr {[llength $flops] / 2}]]]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    error "no instance $name"
}

# Cut its scan input
[$inst findITerm SI] disconnect
puts "scan_cut_link: cut the scan input of $name, flop [expr {[llength $flops] / 2}] of chain $cut_chain"
