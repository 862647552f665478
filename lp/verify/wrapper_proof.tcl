# Proof model of a gated memory wrapper against release 1.1's

set pair $::env(PROOF_PAIR)
set clocks $::env(PROOF_CLOCKS)
set model $::env(PROOF_MODEL)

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

# Read and flatten, with each memory as words
yosys read_slang --top $pair {*}$::env(PROOF_FILES)
yosys hierarchy -top $pair
yosys proc
yosys flatten
yosys opt_clean
yosys memory_map
yosys opt_clean
yosys cd $pair

# Name the state of both macros by side and word
set state {base {} lp {}}
foreach cell [listed t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$adff %u] {
    set output [lsearch -inline -not [listed $cell %x:+\[Q\] $cell %d w:* %i] {$*}]
    if {[string match u_base.* $output]} {
        set side base
    } elseif {[string match u_lp.* $output]} {
        set side lp
    } else {
        error "register $cell on $output is in neither wrapper"
    }
    if {[regexp {\.mem\[([0-9]+)\]$} $output -> word]} {
        set key word_$word
    } elseif {[regexp {\.(rdata_out|rd_out)$} $output]} {
        set key read
    } else {
        puts "proof model: $output is no macro state and starts at zero"
        continue
    }
    yosys rename $output ${side}_$key
    dict lappend state $side $key
}
set keys [lsort [dict get $state base]]
if {$keys ne [lsort [dict get $state lp]] || [llength $keys] == 0} {
    error "the macros hold unlike state: [llength $keys] and [llength [dict get $state lp]] words"
}
puts "proof model: [llength $keys] macro words and read registers on each side"

# Sample every clock, enable and latch on a global step
# Each clock is then an input like any other, so edges of both clocks,
# enables and data may come in any order, and the gate's latch is modelled
# as written rather than taken for an enable.
yosys cd
yosys clk2fflogic
yosys opt_clean

# Cut the macro state, so that its first value can be set from outside
yosys cd $pair
set cut {}
foreach key $keys {
    lappend cut w:base_$key w:lp_$key
}
yosys expose -cut -sep __ {*}$cut
yosys cd

# Find the widths of the pair's ports
set widths {}
foreach line [split [yosys tee -q -s result.string dump $pair/i:* $pair/o:*] "\n"] {
    if {[regexp {^\s*wire\s+(?:width\s+(\d+)\s+)?(?:\S+\s+\d+\s+)*\\(\S+)$} [string trim $line] -> width name]} {
        dict set widths $name [expr {$width eq "" ? 1 : $width}]
    }
}

# Write the top, which compares every output pair in every step
# The words and read registers of both macros start from one free value,
# with the clocks low in the first step. Every other register starts at
# zero, which with the clocks low leaves the gate latches open to their
# enables.
proc declared {width name} {
    return [expr {$width == 1 ? $name : "\[[expr {$width - 1}]:0\] $name"}]
}
set ports {}
set wires {}
set connections {}
set checks {}
dict for {name width} $widths {
    if {[string match *__i $name]} {
        continue
    }
    if {[regexp {^(base|lp)_(.*)$} $name -> side key]} {
        lappend wires "  wire [declared $width $name];"
        lappend connections ".$name\($name\)"
        if {$key in $keys} {
            lappend connections ".${name}__i\(first ? start_$key : $name\)"
            if {$side eq "base"} {
                lappend ports "input [declared $width start_$key]"
            }
        } elseif {$side eq "base"} {
            lappend checks "    assert ($name == lp_$key);"
        }
    } elseif {$name in $clocks} {
        lappend ports "input $name"
        lappend connections ".$name\($name & !first\)"
    } else {
        lappend ports "input [declared $width $name]"
        lappend connections ".$name\($name\)"
    }
}
if {[llength $checks] == 0} {
    error "the pair $pair has no outputs to compare"
}
set channel [open $model.v w]
puts $channel "module proof_top ([join $ports {, }]);"
puts $channel "  reg first = 1'b1;"
puts $channel "  always @(\$global_clock) first <= 1'b0;"
puts $channel [join $wires "\n"]
puts $channel "  $pair u_pair ([join $connections {, }]);"
puts $channel "  always @* begin\n[join $checks "\n"]\n  end"
puts $channel "endmodule"
close $channel
puts "proof model: [llength $checks] outputs compared, clocks [join $clocks {, }]"

# Write the AIGER model
yosys read_verilog -sv -formal $model.v
yosys hierarchy -top proof_top
yosys proc
yosys flatten
yosys opt_clean
yosys setundef -init -zero
yosys setundef -zero
yosys chformal -lower
yosys techmap
yosys opt -fast
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -zinit $model.aig
