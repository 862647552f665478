# Single-clock proof model

# Flatten the checker with the RTL under it, clock every register behind a
# clock gate from the root clock with that gate's enable, cut the memories
# at their pins and write the assertions as an AIGER file
set top $::env(PROOF_TOP)
set clock $::env(PROOF_CLOCK)

# List the selected objects of the current module, without its name
proc listed {args} {
    set names {}
    foreach entry [split [yosys tee -q -s result.string select -list {*}$args] "\n"] {
        if {$entry ne ""} {
            lappend names [lindex [split $entry /] end]
        }
    }
    return $names
}

proc port_wire {cell port} {
    set wires [listed $cell %x:+\[$port\] w:* %i]
    if {[llength $wires] != 1} {
        error "pin $port of $cell is on [llength $wires] wires"
    }
    return [lindex $wires 0]
}

# Read and flatten
foreach boxes [split $::env(PROOF_BOXES) " "] {
    yosys read_verilog -sv -lib $boxes
}
yosys read_slang --top $top --compat vcs --ignore-timing {*}[split $::env(PROOF_FILES) " "]
yosys hierarchy -top $top
yosys proc
yosys memory
yosys flatten
yosys opt_clean
yosys cd $top

# Turn each gated clock into an enable on the root clock
foreach gate [listed t:proof_clock_enable] {
    set root [port_wire $gate clk]
    set gated [port_wire $gate gclk]
    set enable [port_wire $gate enable]
    if {$root ne $clock} {
        error "gate $gate is clocked by $root, not by $clock"
    }
    set registers [listed w:$gated %x:+\[CLK\] t:\$dff %i]
    puts "proof model: $gate gates [llength $registers] registers with $enable"
    foreach register $registers {
        yosys chtype -set \$dffe $register
        yosys setparam -set EN_POLARITY 1 $register
        yosys connect -port $register EN $enable
        yosys connect -port $register CLK $clock
    }
    yosys delete $gate
    yosys connect -set $gated $enable
}

# Stop on a register that another clock still reaches, or on logic that
# reads the root clock as data. Cut units may take it at their pins.
set registers [listed t:\$dff t:\$dffe %u]
set clocked [listed w:$clock %x:+\[CLK\] t:\$dff t:\$dffe %u %i]
if {[llength $registers] != [llength $clocked]} {
    error "[expr {[llength $registers] - [llength $clocked]}] registers are not on $clock"
}
set readers [listed w:$clock %co t:\$dff t:\$dffe %u %d w:* %d t:\$* %i]
if {[llength $readers] > 0} {
    error "$clock is read as data by $readers"
}
puts "proof model: [llength $registers] register cells on $clock"

# Cut the memories and arithmetic units, and start from zeros
yosys cd
yosys expose -evert $top
yosys delete -output $top/o:*
yosys setundef -zero -init
yosys chformal -lower
yosys async2sync
yosys techmap
yosys opt -fast
yosys dffunmap
yosys opt_clean
yosys setundef -undriven -zero
yosys aigmap
yosys stat
yosys write_aiger -zinit $::env(PROOF_AIGER)
