# Zenith-ICAL path classes

set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
source $root/flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set input [setting CLASS_DB build/zenith_ical/final/final.odb]
set spef [setting CLASS_SPEF ""]
set corner [string tolower [setting CLASS_CORNER ss]]
set mode [setting CLASS_MODE func]
set report_file [setting CLASS_REPORT ""]
set extra [setting CLASS_EXTRA ""]
set stage [file rootname [file tail $input]]
set_thread_count [setting THREADS 4]
set started [clock seconds]

proc give_up {reason} {
    global mode corner
    puts "path_classes: $reason"
    puts "PATH CLASSES FAIL ($mode, [string toupper $corner])"
    exit 1
}

puts "path_classes: $input in $mode mode at [string toupper $corner]"
if {$corner ni {ss ff}} {
    give_up "corner $corner is neither ss nor ff"
}
if {$mode ni {func shift}} {
    give_up "mode $mode is neither func nor shift"
}
foreach file [concat [list $input $root/constraints/$mode.sdc] $spef $extra] {
    if {![file readable $file]} {
        give_up "no file $file"
    }
}

# Read one corner
set tag [string toupper $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
        if {![llength $files]} {
            give_up "no $tag Liberty for $group $vt in $lib_dir"
        }
        lappend libraries [lindex $files end]
    }
}
foreach macro $memory_masters {
    lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        give_up "cannot read $library: $message"
    }
}

# Read the layout
if {[catch {read_db $input} message]} {
    give_up "cannot read $input: $message"
}
set block [[[ord::get_db] getChip] getBlock]

# Look for a clock tree
# The tree builder drives the register and memory clock pins from buffers,
# while before the tree they hang on the clock gates and root muxes. Spare
# flops have tied clock pins and are left out.
set sink_pins 0
set tree_pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK clk rclk wclk}} continue
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} continue
        set driver_master [[[$driver getInst] getMaster] getName]
        if {[string match TIE* $driver_master]} continue
        incr sink_pins
        if {[regexp {^(BUF|INV|HB|CKINV)} $driver_master]} {
            incr tree_pins
        }
    }
}
if {!$sink_pins} {
    give_up "no register or memory clock pin has a driver"
}
set tree_built [expr {2 * $tree_pins > $sink_pins}]
set clock_state [expr {$tree_built ? "propagated" : "ideal"}]
if {$tree_built} {
    set clocking "propagated ($tree_pins of $sink_pins clock pins on tree buffers)"
} else {
    set clocking "ideal, no clock tree ($tree_pins of $sink_pins clock pins on buffers)"
}
puts "path_classes: clocks $clocking"

# Load the parasitics
# They go in before the constraints, because the port budgets pick their
# reference register from the clock arrivals at the time the constraints
# are read. Without a SPEF the wires are estimated from placement with the
# flow's layers and RC values.
if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
        give_up "cannot read $spef: $message"
    }
    set parasitics "extracted ([file tail $spef])"

    # Check that the SPEF belongs to this layout
    # A SPEF of another layout reads with warnings alone and leaves many nets
    # with some of their pins unannotated.
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found ([0-9]+) partially unannotated} $annotation -> partial]} {
        give_up "cannot check the annotation of $spef"
    }
    if {$partial} {
        give_up "$spef does not match $input: $partial drivers are partly annotated"
    }
} else {
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF given"
}
puts "path_classes: parasitics $parasitics"

# Read the mode's constraints
set ::clock_tree_built $tree_built
if {[catch {read_sdc $root/constraints/$mode.sdc} message]} {
    give_up "cannot read constraints/$mode.sdc: $message"
}
set tx_period [expr {$mode eq "func" ? [format %.3f [get_property [get_clocks clk_tx] period]] : ""}]

# Find the memory clock gates
# A memory gate is a clock gate whose output reaches one memory clock pin
# and nothing else. The derivative's settings put one at every memory clock
# pin, so there a layout without them fails. Names are kept without their
# escapes, which the database and the timer write differently.
set memory_gates [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            dict set memory_gates [string map {\\ ""} [$inst getName]] 1
        }
    }
}
if {[info exists memory_clock_gates] && $memory_clock_gates && ![dict size $memory_gates]} {
    give_up "the settings ask for memory clock gates, and no clock gate drives a memory clock pin alone"
}
puts "path_classes: [dict size $memory_gates] memory clock gates"

# Sort start and end points into groups
# A register goes by its clock. In functional mode the clk_tx registers of
# each lane form a group of their own (lane0 to lane15), and the lane
# registers on clk_div4 form the staging group. Scan inputs and lockup
# latch inputs form the scan link group, because the timer checks them in
# both modes.
set start_groups [dict create]
set end_groups [dict create]
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] > 1} {
        give_up "[get_full_name $pin] has [llength $clocks] clocks"
    }
    if {[llength $clocks]} {
        dict set register_clocks [get_full_name [get_property $pin instance]] [lindex $clocks 0]
    }
}
foreach cell [concat [all_registers] [get_cells -quiet -filter "ref_name =~ ICG*" *]] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match fake* $master]} {
        dict lappend start_groups memory $cell
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_name $pin] ni {clk rclk wclk}} {
                dict lappend end_groups memory $pin
            }
        }
        continue
    }
    if {[dict exists $memory_gates [string map {\\ ""} $name]]} {
        dict lappend end_groups "memory gate" [get_pins $name/ENA]
        continue
    }
    if {[string match ICG* $master]} {
        set clock_pin [get_pins $name/CLK]
        set clocks [get_property $clock_pin clocks]
        if {[llength $clocks] == 1} {
            dict lappend end_groups [get_name [lindex $clocks 0]] [get_pins $name/ENA]
        }
        continue
    }
    if {![dict exists $register_clocks $name]} continue
    set group [dict get $register_clocks $name]
    if {$mode eq "func" && [regexp {^g_lane\[([0-9]+)\]\.} $name -> lane]} {
        set group [expr {$group eq "clk_tx" ? "lane$lane" : "staging"}]
    }
    dict lappend start_groups $group $cell
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set pin_name [get_name $pin]
        if {$pin_name eq "SI" || ([string match DLL* $master] && $pin_name eq "D")} {
            dict lappend end_groups "scan link" $pin
        } elseif {$pin_name eq "D"} {
            dict lappend end_groups $group $pin
        }
    }
}

# Group the ports
set clock_ports {clk_tx clk_ring clk_scan}
if {$mode eq "func"} {
    set input_groups {tx_data tx_data* obs_data obs_data*}
    set output_groups {dac {dac_data* dac_phase*} trim {trim_* obs_select*}}
} else {
    set input_groups {scan_port scan_in*}
    set output_groups {scan_port scan_out*}
}
set grouped {}
foreach {group pattern} $input_groups {
    dict set start_groups $group [get_ports $pattern]
    lappend grouped {*}[lmap port [get_ports $pattern] {get_name $port}]
}
foreach port [all_inputs] {
    if {[get_name $port] ni [concat $grouped $clock_ports]} {
        dict lappend start_groups ports $port
    }
}
set grouped {}
foreach {group pattern} $output_groups {
    dict set end_groups $group [get_ports $pattern]
    lappend grouped {*}[lmap port [get_ports $pattern] {get_name $port}]
}
foreach port [all_outputs] {
    if {[get_name $port] ni $grouped} {
        dict lappend end_groups ports $port
    }
}

# Lane index of a group, or nothing
proc lane {group} {
    return [expr {[regexp {^lane([0-9]+)$} $group -> index] ? $index : ""}]
}

# Class rules
# A pair of start and end groups takes the first class whose rule holds,
# and every pair that no rule takes is counted as other. Into the lanes,
# the staging registers (staging_q, loaded from coef_wr, coef_lane and
# coef_data on clk_div4) are left to the clk_div4 class, and their transfer
# into the working gain_q and offset_q counts as another crossing. The north
# band class then ends at the direct transfers: gain_q and offset_q (commit
# and phase0_tx), code_q, pilot_en_q and pilot_exp_q (cfg_apply, act_code,
# act_pilot_en and act_pilot_exp), pilot_row_q (chip), and the resets of
# x_q and dac_q (rst_tx from u_clocks).
if {$mode eq "func"} {
    set rules {
        "lane stages" {[lane $start] ne "" && [lane $start] eq [lane $end]}
        "sample inputs" {$start eq "tx_data" && [lane $end] ne ""}
        "DAC outputs" {$end eq "dac"}
        "north band into lanes" {$start in {clk_tx clk_div2 clk_div4 clk_ring} && [lane $end] ne ""}
        "other crossings into clk_tx" {$start in {clk_div2 clk_div4 staging} && ($end eq "clk_tx" || [lane $end] ne "")}
        "clk_tx to divided clocks" {($start eq "clk_tx" || [lane $start] ne "") && $end in {clk_div2 clk_div4 staging}}
        "inside clk_div2" {$start eq "clk_div2" && $end eq "clk_div2"}
        "inside clk_div4" {$start in {clk_div4 staging} && $end in {clk_div4 staging}}
        "memory pins" {$start eq "memory" || $end eq "memory"}
        "observation inputs" {$start eq "obs_data"}
        "trim and obs_select outputs" {$end eq "trim"}
        "scan links" {$end eq "scan link"}
    }
} else {
    set rules {
        "scan shift" {$start eq "clk_scan" && $end eq "scan link"}
        "scan ports" {$start eq "scan_port" || $end eq "scan_port"}
        "memory pins" {$start eq "memory" || $end eq "memory"}
    }
}
if {[dict size $memory_gates]} {
    set rules [linsert $rules [lsearch -exact $rules "memory pins"] "memory gate enables" {$end eq "memory gate"}]
}

# Leave out the scan ports before the chains reach them
# The chains are joined to the scan ports when they are stitched, so a
# placed database can have no load on scan_in. The report then says so.
set scan_inputs [get_ports -quiet scan_in*]
set unloaded 0
foreach port $scan_inputs {
    set net [[$block findBTerm [get_name $port]] getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
        incr unloaded
    }
}
set scan_note ""
if {$unloaded} {
    set scan_note "$unloaded of [llength $scan_inputs] scan_in ports have no load"
}
if {$mode eq "shift" && $unloaded == [llength $scan_inputs]} {
    dict unset rules "scan ports"
    set scan_note "$scan_note, so the chains are not joined to the ports and the scan ports class is left out"
}

# Source a test case
if {$extra ne ""} {
    puts "path_classes: test case $extra"
    source $extra
}

# Pair the groups
set classes [concat [dict keys $rules] other]
set queries [dict create]
foreach start [lsort -dictionary [dict keys $start_groups]] {
    set ends [dict create]
    foreach end [lsort -dictionary [dict keys $end_groups]] {
        set class other
        foreach {name rule} $rules {
            if $rule {
                set class $name
                break
            }
        }
        dict lappend ends $class $end
    }
    dict for {class end_list} $ends {
        dict lappend queries $class [list $start $end_list]
    }
}

# Find the worst path per endpoint of each class
# Each query has one start group and only ends of this class, so the worst
# path of an endpoint cannot hide a path of the class behind one of another.
# The three worst endpoints of a class are kept, its worst path first.
set found [dict create]
set ranked [dict create]
set classed [dict create]
set north_registers [dict create]
puts "path_classes: [llength $classes] classes, [dict size $start_groups] start and [dict size $end_groups] end groups"
foreach class $classes {
    foreach check {setup hold} delay {max min} {
        set worst ""
        set endpoints [dict create]
        if {[dict exists $queries $class]} {
            foreach query [dict get $queries $class] {
                lassign $query start end_list
                set to {}
                foreach end $end_list {
                    lappend to {*}[dict get $end_groups $end]
                }
                if {![llength [dict get $start_groups $start]] || ![llength $to]} continue
                foreach path [find_timing_paths -path_delay $delay -from [dict get $start_groups $start] -to $to \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                    set slack [get_property $path slack]
                    set endpoint [get_full_name [get_property $path endpoint]]
                    set startpoint [get_full_name [get_property $path startpoint]]
                    if {![dict exists $endpoints $endpoint] || $slack < [lindex [dict get $endpoints $endpoint] 0]} {
                        dict set endpoints $endpoint [list $slack $startpoint]
                    }
                    set key [list $check $endpoint]
                    if {![dict exists $classed $key] || $slack < [dict get $classed $key]} {
                        dict set classed $key $slack
                    }
                    if {$worst eq "" || $slack < [lindex $worst 0]} {
                        set worst [list $slack $startpoint $endpoint]
                    }
                }
            }
        }
        if {$worst eq ""} {
            give_up "class $class has no $check path"
        }
        dict set found $class $check [concat $worst [dict size $endpoints]]
        set others [lsort -real -index 0 [lmap {endpoint entry} [dict remove $endpoints [lindex $worst 2]] {list {*}$entry $endpoint}]]
        dict set ranked $class $check [concat [list $worst] [lrange $others 0 1]]
        if {$class eq "north band into lanes"} {
            foreach endpoint [dict keys $endpoints] {
                dict set north_registers [regsub {\[[0-9]+\]\$.*$|\$.*$} [regsub {^g_lane\[[0-9]+\]\.u_lane\.} $endpoint {}] {}] 1
            }
        }
    }
    puts "path_classes: $class, [lindex [dict get $found $class setup] 3] setup and [lindex [dict get $found $class hold] 3] hold endpoints"
}

# Check that no path escapes the classes
# The worst path of every timed endpoint must be one that a class found.
foreach check {setup hold} delay {max min} {
    set escaped {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set key [list $check $endpoint]
        if {![dict exists $classed $key] || [get_property $path slack] < [dict get $classed $key] - 0.001} {
            lappend escaped "[get_full_name [get_property $path startpoint]] -> $endpoint"
        }
    }
    if {[llength $escaped]} {
        give_up "[llength $escaped] $check paths are in no class, such as [lindex $escaped 0]"
    }
}

# Follow each sample port to its first register
# The walk crosses the port buffer (input*), the hold buffers and the reset
# gate of x_q, and any other cell is named in the report.
set samples [lsort -dictionary [lmap port [get_ports tx_data*] {get_name $port}]]
if {[llength $samples] != 256} {
    give_up "[llength $samples] tx_data ports, not 256"
}
set walks [dict create]
set other_cells [dict create]
set hold_first 0
foreach port $samples {
    set bterm [$block findBTerm $port]
    set nets [list [$bterm getNet]]
    set holds {}
    set captures {}
    set first 1
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set name [string map {\\ ""} [$inst getName]]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                    lappend captures $name
                    continue
                }
                if {[string match hold* $name]} {
                    lappend holds $name
                    incr hold_first $first
                } elseif {![string match input* $name]} {
                    dict incr other_cells [[$inst getMaster] getName]
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
        set first 0
    }
    if {[llength $captures] != 1} {
        give_up "$port reaches [llength $captures] registers, not one"
    }
    dict set walks $port [list [lindex $captures 0] $holds]
}

# Time the hold buffers on the worst sample paths
# At SS the late delays of the setup path count, at FF the early delays of
# the hold path.
set sample_slack [dict create]
set sample_paths [dict create]
foreach check {setup hold} delay {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -from [get_ports tx_data*] -group_path_count 1000000 -endpoint_path_count 1] {
        set port [get_full_name [get_property $path startpoint]]
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $port [get_full_name [get_property $path endpoint]]]
        }
        if {$delay eq [expr {$corner eq "ss" ? "max" : "min"}]} {
            set arrivals [dict create]
            foreach point [get_property $path points] {
                dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
            }
            dict set sample_paths $port $arrivals
        }
    }
    if {$worst eq ""} {
        give_up "no $check path from tx_data"
    }
    dict set sample_slack $check $worst
}
set rows {}
set total_holds 0
set histogram [dict create 0 0 1 0 2 0 3 0 4+ 0]
set delay_sum 0.0
foreach port $samples {
    lassign [dict get $walks $port] capture holds
    if {![dict exists $sample_paths $port]} {
        give_up "no timed path from $port"
    }
    set arrivals [dict get $sample_paths $port]
    set delay 0.0
    foreach hold $holds {
        set pins [lmap pin [get_pins -of_objects [get_cells $hold]] {get_full_name $pin}]
        set in [lsearch -inline -glob $pins */A]
        set out [lsearch -inline -glob $pins */Y]
        if {![dict exists $arrivals $in] || ![dict exists $arrivals $out]} {
            give_up "$hold is on no timed path from $port"
        }
        set delay [expr {$delay + [dict get $arrivals $out] - [dict get $arrivals $in]}]
    }
    set count [llength $holds]
    incr total_holds $count
    dict incr histogram [expr {$count >= 4 ? "4+" : $count}]
    set delay_sum [expr {$delay_sum + $delay}]
    lappend rows [list $port $capture $count $delay]
}
set rows [lsort -real -decreasing -index 3 $rows]

# Write the report
set title "Zenith-ICAL path classes of $stage, $mode mode at $tag"
set lines [list $title ""]
lappend lines "Database     $input"
lappend lines "Parasitics   $parasitics"
lappend lines "Clocks       $clocking"
if {$tx_period ne ""} {
    lappend lines "clk_tx       $tx_period ps"
}
if {$scan_note ne ""} {
    lappend lines "Scan ports   $scan_note"
}
lappend lines ""
set widths {5 10 10}
foreach class $classes {
    foreach check {setup hold} {
        foreach entry [dict get $ranked $class $check] {
            lassign $entry slack start end
            set widths [list [expr {max([lindex $widths 0], [string length $class])}] \
                [expr {max([lindex $widths 1], [string length $start])}] [expr {max([lindex $widths 2], [string length $end])}]]
        }
    }
}
lassign $widths class_width start_width end_width
set row_format "%-${class_width}s  %-5s %4s %9s  %-${start_width}s  %-${end_width}s %7s"
lappend lines "Three worst endpoints of each class, the worst path of each endpoint, slack in ps"
lappend lines ""
lappend lines [format $row_format class check rank slack startpoint endpoint paths]
foreach class $classes {
    foreach check {setup hold} {
        set ranks [dict get $ranked $class $check]
        set count [lindex [dict get $found $class $check] 3]
        foreach rank {1 2 3} {
            if {$rank <= [llength $ranks]} {
                lassign [lindex $ranks $rank-1] slack start end
                lappend lines [string trimright [format $row_format $class $check $rank [format %.1f $slack] $start $end \
                    [expr {$rank == 1 ? $count : ""}]]]
            } else {
                lappend lines [string trimright [format $row_format $class $check $rank - \
                    "only $count [expr {$count == 1 ? "endpoint" : "endpoints"}] in this class" "" ""]]
            }
        }
    }
}
if {$mode eq "func"} {
    lappend lines ""
    lappend lines "The north band class ends at these lane registers: [lsort [dict keys $north_registers]]"
}
lappend lines ""
lappend lines "Hold buffers on the 256 sample paths, delays at $tag on the worst [expr {$corner eq "ss" ? "setup" : "hold"}] path"
lappend lines ""
set block_holds 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr block_holds
    }
}
lappend lines [format "%-36s %s" "hold buffers" $total_holds]
lappend lines [format "%-36s %s" "hold buffers in the whole block" $block_holds]
foreach count {0 1 2 3 4+} {
    lappend lines [format "%-36s %s" "paths with $count" [dict get $histogram $count]]
}
lappend lines [format "%-36s %.1f ps" "mean hold delay per path" [expr {$delay_sum / 256.0}]]
lappend lines [format "%-36s %.1f ps" "largest hold delay" [lindex $rows 0 3]]
lappend lines [format "%-36s %s" "paths with a hold buffer at the port" $hold_first]
lappend lines [format "%-36s %s" "other cells on the paths" [expr {[dict size $other_cells] ? $other_cells : "none"}]]
foreach check {setup hold} {
    lassign [dict get $sample_slack $check] slack port capture
    lappend lines [format "%-36s %.1f ps, %s -> %s" "worst sample path, $check" $slack $port $capture]
}
lappend lines ""
set capture_width [tcl::mathfunc::max {*}[lmap row [lrange $rows 0 4] {string length [lindex $row 1]}]]
lappend lines [format "%-12s %-${capture_width}s %7s %9s" port "capture register" buffers delay_ps]
foreach row [lrange $rows 0 4] {
    lassign $row port capture count delay
    lappend lines [format "%-12s %-${capture_width}s %7d %9.1f" $port $capture $count $delay]
}
set text [join $lines \n]
puts ""
puts $text
puts ""
if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set out [open $report_file w]
    puts $out $text
    close $out
}

# Summarize
set summary {}
foreach check {setup hold} {
    set worst ""
    foreach class $classes {
        set slack [lindex [dict get $found $class $check] 0]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $class]
        }
    }
    lappend summary [format "worst %s %.1f ps (%s)" $check {*}$worst]
}
if {$tx_period ne ""} {
    lappend summary "clk_tx $tx_period ps"
}
lappend summary "$total_holds hold buffers on the sample paths" "parasitics $parasitics" "clocks $clock_state"
puts "PATH CLASSES DONE ($mode, $tag): [llength $classes] classes, [join $summary {, }], [expr {[clock seconds] - $started}] s"
