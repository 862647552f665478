# Zenith-ICAL hand-off constraints

lassign $argv mode sdc_file arrival_dir sdc_out
set corners {ss ff}

# Split the block's constraints into commands, each with its comment block
set in [open $sdc_file]
set lines [split [read $in] \n]
close $in
set commands {}
set comment {}
set pending ""
set paragraph 0
foreach line $lines {
    if {$pending eq ""} {
        if {[string trim $line] eq ""} {
            incr paragraph
            continue
        }
        if {[string match "#*" [string trim $line]]} {
            lappend comment [string trim $line]
            continue
        }
    }
    append pending $line \n
    if {[info complete $pending]} {
        lappend commands [list $paragraph $comment [string trim $pending]]
        set comment {}
        set pending ""
    }
}
if {$pending ne ""} {
    error "$sdc_file ends inside a command"
}

# Record what each command constrains
# The block's constraints run in an interpreter of their own, in which the
# object queries return tagged names and every constraint command records
# its arguments. A command that is not known here stops the script.
set block [interp create]
$block eval {
    set ::clock_tree_built 1
    set records {}
    proc get_ports {args} { return [list ports [lindex $args end]] }
    proc get_clocks {args} { return [list clocks [lindex $args end]] }
    proc all_inputs {} { return {all inputs} }
    proc all_outputs {} { return {all outputs} }
    proc all_clocks {} { return {clocks *} }
    foreach query {get_cells get_pins get_lib_cells get_nets} {
        proc $query {args} { return [list inside $args] }
    }
    proc at_mean_arrival {clock} { return [list -clock [list registers $clock]] }
    rename source tcl_source
    proc source {file} {
        if {[file tail $file] ne "sdc.tcl"} {
            error "cannot read $file"
        }
    }
    foreach command {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
            set_case_analysis set_timing_derate set_driving_cell set_load set_input_delay set_output_delay
            set_false_path set_max_delay set_min_delay set_multicycle_path} {
        proc $command {args} "lappend ::records \[list $command {*}\$args\]"
    }
}
set records {}
foreach entry $commands {
    lassign $entry paragraph comment text
    $block eval {set records {}}
    $block eval $text
    lappend records [list $paragraph $comment [$block eval {set records}]]
}
interp delete $block

# Options of a recorded command, with its last word as the object
proc options {words flags} {
    set found {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[string match -* $word] && ![string is double $word]} {
            if {$word in $flags} {
                dict set found $word 1
            } else {
                dict set found $word [lindex $words [incr index]]
            }
        } else {
            dict lappend found values $word
        }
    }
    return $found
}

proc number {value} {
    set text [format %.3f $value]
    return [string trimright [string trimright $text 0] .]
}

# Clocks of the block
# Port clocks stay as they are. A clock generated inside from a port clock
# becomes a budget clock only, with the period and rising edge that its
# edges give.
set port_clocks {}
set inside_clocks {}
set uncertainty {}
set budget_directions {}
foreach record [concat {*}[lmap entry $records {lindex $entry 2}]] {
    set words [lassign $record command]
    switch $command {
        set_input_delay - set_output_delay {
            set found [options $words {-max -min -add_delay}]
            set clock [dict get $found -clock]
            if {[lindex $clock 0] eq "registers"} {
                dict set budget_directions [lindex $clock 1] [expr {$command eq "set_input_delay" ? "in" : "out"}] 1
            }
        }
        create_clock {
            set found [options $words {}]
            set object [lindex [dict get $found values] end]
            if {[lindex $object 0] ne "ports"} {
                error "clock [dict get $found -name] is not on a port"
            }
            dict set port_clocks [dict get $found -name] [list [dict get $found -period] [lindex $object 1]]
        }
        create_generated_clock {
            set found [options $words {}]
            lassign [dict get $found -source] kind master
            if {$kind ne "ports" || ![dict exists $port_clocks $master]} {
                error "clock [dict get $found -name] is not generated from a port clock"
            }
            lassign [dict get $found -edges] first second third
            set period [lindex [dict get $port_clocks $master] 0]
            dict set inside_clocks [dict get $found -name] [list $master [expr {($third - $first) / 2}] \
                [expr {($second - $first) / 2.0 * $period}]]
        }
        set_clock_uncertainty {
            set found [options $words {-setup -hold}]
            foreach clock [lindex [dict get $found values] end 1] {
                foreach side {-setup -hold} {
                    if {[dict exists $found $side]} {
                        dict set uncertainty $clock $side [lindex [dict get $found values] 0]
                    }
                }
            }
        }
    }
}

# Read the reference arrivals
set arrivals {}
foreach corner $corners {
    set arrival_file $arrival_dir/handoff_arrivals_${mode}_$corner.txt
    set in [open $arrival_file]
    foreach line [split [string trim [read $in]] \n] {
        if {[llength $line] != 4 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
            error "$arrival_file: cannot read '$line'"
        }
        lassign $line clock late early pin
        dict set arrivals $corner $clock [list $late $early]
    }
    close $in
}

# Write an object as the chip names it
# A clock generated inside stands for its port clock, because the timing
# model relates every arc to the clock ports.
proc object_text {object} {
    global inside_clocks
    lassign $object kind names
    switch $kind {
        ports { return "\[get_ports {$names}\]" }
        all { return "\[all_$names\]" }
        clocks {
            set mapped {}
            foreach name $names {
                if {[dict exists $inside_clocks $name]} {
                    set name [lindex [dict get $inside_clocks $name] 0]
                }
                if {$name ni $mapped} { lappend mapped $name }
            }
            return "\[get_clocks {$mapped}\]"
        }
        registers { return "${names}_registers" }
    }
    error "cannot write $object"
}

proc command_text {command words} {
    set text $command
    foreach word $words {
        if {[llength $word] == 2 && [lindex $word 0] in {ports all clocks registers}} {
            append text " [object_text $word]"
        } elseif {[string is double -strict $word]} {
            append text " [number $word]"
        } else {
            append text " $word"
        }
    }
    return $text
}

# Sort the commands the chip needs
# Constraints on clocks inside the block, its derates and its crossings are
# left out, since the timing model holds them; a crossing's hold exception
# is kept in the budget clocks' terms.
proc touches_ports {words} {
    foreach word $words {
        if {[llength $word] == 2 && [lindex $word 0] in {ports all}} { return 1 }
    }
    return 0
}

# A crossing's hold exception between clocks also holds for the ports
# whose budget counts from a clock on one side of it, since in the block
# such a port is launched or captured by that clock. The chip launches and
# captures ports by the budget clocks, so the exception is written again
# with them: inputs from the budget clocks of the launching side, outputs
# to the budget clocks of the capturing side.
proc crossing_hold_text {words} {
    global budget_directions
    set found [options $words {-setup -hold}]
    if {![dict exists $found -hold] || [dict exists $found -setup] || [dict exists $found values]
            || ![dict exists $found -from] || ![dict exists $found -to]
            || [lindex [dict get $found -from] 0] ne "clocks" || [lindex [dict get $found -to] 0] ne "clocks"} {
        return {}
    }
    set lines {}
    foreach {direction side other} {in -from -to out -to -from} {
        set budgets {}
        foreach clock [lindex [dict get $found $side] 1] {
            if {[dict exists $budget_directions $clock $direction]} {
                lappend budgets ${clock}_registers
            }
        }
        if {![llength $budgets]} continue
        set budget_text "\[get_clocks {$budgets}\]"
        set clock_text [object_text [dict get $found $other]]
        if {$direction eq "in"} {
            lappend lines "set_false_path -hold -from $budget_text -to $clock_text"
        } else {
            lappend lines "set_false_path -hold -from $clock_text -to $budget_text"
        }
    }
    return $lines
}

set sections {}
foreach entry $records {
    lassign $entry paragraph comment paragraph_records
    set kept {}
    foreach record $paragraph_records {
        set words [lassign $record command]
        switch $command {
            set_case_analysis - set_driving_cell - set_load - set_input_delay - set_output_delay {
                lappend kept [command_text $command $words]
            }
            set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
                if {[touches_ports $words]} {
                    lappend kept [command_text $command $words]
                } elseif {$command eq "set_false_path"} {
                    lappend kept {*}[crossing_hold_text $words]
                }
            }
        }
    }
    dict lappend sections $paragraph [list $comment $kept]
}

# Write the constraints
set out [open $sdc_out w]
puts $out "# Zenith-ICAL chip constraints, $mode mode"
puts $out "# Generated by flow/handoff_sdc.tcl (make handoff) from $sdc_file and the final layout."
puts $out "#"
puts $out "# A chip needs these to time the block's ports with the timing model in"
puts $out "# its place: the clocks at the clock ports, the port budgets with the driver"
puts $out "# and load that they assume, the mode's case analysis and the exceptions on"
puts $out "# ports. Clocks generated inside the block, its crossings and its derates"
puts $out "# are left out, because the model holds them, except that a crossing's"
puts $out "# hold exception is written again for the budget clocks on its sides. The"
puts $out "# ports keep the block's names, so read the file where the block's pins are"
puts $out "# the ports, or map them to the instance's pins."
puts $out "#"
puts $out "# The model's delay arcs are nominal, so derate the block by 5% as the rest"
puts $out "# of the chip. The model has no clock reconvergence credit inside the"
puts $out "# block, so outputs read up to that credit tighter than in the block's own"
puts $out "# timing. The reset bounds ignore clock latency, and through the model they"
puts $out "# read later by the synchronizer's clock arrival."
puts $out "#"
puts $out "# Budgets count from the mean clock arrival at the block's port registers."
puts $out "# Each budget clock is a virtual clock whose source latency is the late and"
puts $out "# early arrival at a register near that mean, at the corner that"
puts $out "# zenith_ical_corner names (ss or ff, ss when it is not set)."
if {[dict size $inside_clocks]} {
    puts $out "# A budget on a divided clock counts its cycles in clk_tx periods through"
    puts $out "# multicycle paths, since the model relates every arc to clk_tx."
}
puts $out ""

puts $out "# Corner"
puts $out "if {!\[info exists ::zenith_ical_corner\]} {"
puts $out "    set ::zenith_ical_corner ss"
puts $out "}"
puts $out ""

puts $out "# Reference arrivals, late and early, in ps"
puts $out "set ::zenith_ical_arrival \[dict get {"
foreach corner $corners {
    set pairs {}
    dict for {clock pair} [dict get $arrivals $corner] {
        lappend pairs "$clock {[number [lindex $pair 0]] [number [lindex $pair 1]]}"
    }
    puts $out "    $corner {[join $pairs { }]}"
}
puts $out "} \$::zenith_ical_corner\]"
puts $out ""

dict for {clock entry} $port_clocks {
    lassign $entry period port
    puts $out "# $clock"
    puts $out "create_clock -name $clock -period [number $period] \[get_ports {$port}\]"
    foreach side {-setup -hold} {
        if {[dict exists $uncertainty $clock $side]} {
            puts $out "set_clock_uncertainty $side [number [dict get $uncertainty $clock $side]] \[get_clocks {$clock}\]"
        }
    }
    puts $out "set_propagated_clock \[get_clocks {$clock}\]"
    puts $out ""
}

puts $out "# Budget clocks"
puts $out "proc zenith_ical_budget_clock {clock period high} {"
puts $out "    set name \${clock}_registers"
puts $out "    create_clock -name \$name -period \$period -waveform \[list 0 \$high\]"
puts $out "    lassign \[dict get \$::zenith_ical_arrival \$clock\] late early"
puts $out "    set_clock_latency -source -late \$late \[get_clocks \$name\]"
puts $out "    set_clock_latency -source -early \$early \[get_clocks \$name\]"
puts $out "}"
dict for {clock pair} [dict get $arrivals ss] {
    set budget ${clock}_registers
    if {[dict exists $port_clocks $clock]} {
        set period [lindex [dict get $port_clocks $clock] 0]
        set high [expr {$period / 2.0}]
    } elseif {[dict exists $inside_clocks $clock]} {
        lassign [dict get $inside_clocks $clock] master ratio high
        set period [expr {$ratio * [lindex [dict get $port_clocks $master] 0]}]
    } else {
        error "no clock $clock in $sdc_file"
    }
    puts $out "zenith_ical_budget_clock $clock [number $period] [number $high]"
    foreach side {-setup -hold} {
        if {[dict exists $uncertainty $clock $side]} {
            puts $out "set_clock_uncertainty $side [number [dict get $uncertainty $clock $side]] \[get_clocks {$budget}\]"
        }
    }
}
dict for {clock entry} $inside_clocks {
    if {![dict exists $budget_directions $clock]} continue
    lassign $entry master ratio high
    set budget ${clock}_registers
    puts $out ""
    puts $out "# $clock budgets, one $clock cycle in $ratio $master cycles"
    if {[dict exists $budget_directions $clock in]} {
        foreach side {-setup -hold} {
            if {[dict exists $uncertainty $clock $side]} {
                puts $out "set_clock_uncertainty $side [number [dict get $uncertainty $clock $side]] -from \[get_clocks {$budget}\] -to \[get_clocks {$master}\]"
            }
        }
        puts $out "set_multicycle_path -setup -end $ratio -from \[get_clocks {$budget}\] -to \[get_clocks {$master}\]"
        puts $out "set_multicycle_path -hold -end [expr {$ratio - 1}] -from \[get_clocks {$budget}\] -to \[get_clocks {$master}\]"
    }
    if {[dict exists $budget_directions $clock out]} {
        puts $out "set_multicycle_path -setup -start $ratio -from \[get_clocks {$master}\] -to \[get_clocks {$budget}\]"
        puts $out "set_multicycle_path -hold -start [expr {$ratio - 1}] -from \[get_clocks {$master}\] -to \[get_clocks {$budget}\]"
    }
}

# Each kept command goes with the comments above it in its paragraph
dict for {paragraph entries} $sections {
    set text {}
    set comments {}
    foreach entry $entries {
        lassign $entry comment kept
        lappend comments {*}$comment
        if {[llength $kept]} {
            lappend text {*}$comments {*}$kept
            set comments {}
        }
    }
    if {[llength $text]} {
        puts $out ""
        puts $out [join $text \n]
    }
}
close $out
puts "Wrote $sdc_out"
