# Zenith-ICAL abstract view check

set root [file dirname [file dirname [file normalize [info script]]]]
set role $::env(ABSTRACT_ROLE)
set views $::env(ABSTRACT_VIEWS)
set out_dir $::env(ABSTRACT_OUT)
set design zenith_ical
file mkdir $out_dir

# Edges of the ports, from the specification's floorplan
source $root/scripts/pin_edges.tcl
set planned_edges [pin_edges $root/doc]

# Port groups, with the ports' direction
# Every port's slack is compared; a group's line gives the worst slack on
# each side and the port whose two slacks differ most.
# Setup on the bounded groups is listed and not compared: their bound
# ignores clock latency, which the model's setup arcs hold inside, and the
# chip's session also drops the budget clock's latency on the launch side.
set port_groups {
    tx_data in {tx_data*}
    obs_data in {obs_data*}
    ring_in in {ring_in_data* ring_in_valid}
    scan_in in {scan_in*}
    rst_n in {rst_n}
    ring_rst_n in {ring_rst_n}
    dac_data out {dac_data*}
    dac_phase out {dac_phase*}
    obs_select out {obs_select*}
    trim_skew out {trim_skew*}
    trim_delay out {trim_delay*}
    trim_update out {trim_update}
    ring_out out {ring_out_data* ring_out_valid}
    scan_out out {scan_out*}
}
set bounded {scan_in rst_n ring_rst_n}

# Agreement of the model with flat timing, in ps
# The model's tables are interpolated in slew and load where flat timing
# computes each stage, and the port drivers' delays are derated in the chip's
# session. Every port stayed within 1.4 ps on the layouts of run R25. 5 ps
# is a quarter of the clk_tx setup uncertainty, and far below the 20 ps or
# more that a wrong arc or a pin on another edge moves a port's slack.
set tolerance 5.0

proc fail {message} {
    puts "check_abstract: FAIL: $message"
    puts "ABSTRACT CHECK FAIL"
    exit 1
}

proc need_file {path} {
    if {![file exists $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
    return $path
}

proc read_lines {path} {
    set in [open [need_file $path]]
    set lines [split [read $in] \n]
    close $in
    return $lines
}

proc bit_names {name msb lsb} {
    set names {}
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

switch $role {
    structure {
        # Read the abstract
        # Every line must be one that the abstract writer gives, so that an
        # edit or a new construct stops the check.
        set lef_file $views/$design.lef
        puts "check_abstract: reading $lef_file"
        set pins {}
        set supplies {}
        set obstructions {}
        set size {}
        set state top
        set number {-?[0-9]+(?:\.[0-9]+)?}
        set rect "RECT ($number) ($number) ($number) ($number) ;"
        set line_number 0
        foreach line [read_lines $lef_file] {
            incr line_number
            set text [string trim $line]
            if {$text eq "" || [string match "#*" $text]} continue
            set parsed 1
            switch $state {
                top {
                    if {[regexp {^(VERSION \S+|BUSBITCHARS "\[\]"|DIVIDERCHAR "/") ;$} $text]} {
                    } elseif {$text eq "UNITS"} {
                        set state units
                    } elseif {$text eq "MACRO $design"} {
                        set state macro
                    } elseif {$text eq "END LIBRARY"} {
                        set state done
                    } else {
                        set parsed 0
                    }
                }
                units {
                    if {[regexp {^DATABASE MICRONS [0-9]+ ;$} $text]} {
                    } elseif {$text eq "END UNITS"} {
                        set state top
                    } else {
                        set parsed 0
                    }
                }
                macro {
                    if {[regexp {^(CLASS BLOCK|ORIGIN 0 0|FOREIGN \S+ 0 0) ;$} $text]} {
                    } elseif {[regexp "^SIZE ($number) BY ($number) ;\$" $text -> width height]} {
                        set size [list $width $height]
                    } elseif {[regexp {^PIN (\S+) DIRECTION (INPUT|OUTPUT|INOUT) ;(?: USE (\w+) ;)? PORT (.*) END END (\S+)$} $text \
                            -> name direction use shapes end_name] && $end_name eq $name} {
                        set rects {}
                        foreach {layer_text layer rect_text} [regexp -all -inline {LAYER (\S+) ; ((?:RECT [^;]+ ; ?)+)} $shapes] {
                            foreach {all xmin ymin xmax ymax} [regexp -all -inline $rect $layer_text] {
                                lappend rects [list $layer $xmin $ymin $xmax $ymax]
                            }
                        }
                        if {![llength $rects]} {
                            set parsed 0
                        } else {
                            dict set pins $name [list $direction $rects]
                        }
                    } elseif {[regexp {^PIN (VDD|VSS)$} $text -> name]} {
                        set supply $name
                        set state supply
                    } elseif {$text eq "OBS"} {
                        set state obs
                    } elseif {$text eq "END $design"} {
                        set state top
                    } else {
                        set parsed 0
                    }
                }
                supply {
                    if {[regexp {^DIRECTION INOUT ; USE (POWER|GROUND) ;$} $text -> use]} {
                        dict set supplies $supply use $use
                    } elseif {$text eq "PORT" || $text eq "END"} {
                    } elseif {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
                    } elseif {[regexp "^$rect\$" $text -> xmin ymin xmax ymax]} {
                        dict lappend supplies $supply $layer [list $xmin $ymin $xmax $ymax]
                    } elseif {$text eq "END $supply"} {
                        set state macro
                    } else {
                        set parsed 0
                    }
                }
                obs {
                    if {[regexp "^LAYER (\\S+) ; $rect\$" $text -> layer xmin ymin xmax ymax]} {
                        dict set obstructions $layer [list $xmin $ymin $xmax $ymax]
                    } elseif {$text eq "END"} {
                        set state macro
                    } else {
                        set parsed 0
                    }
                }
                done {
                    set parsed 0
                }
            }
            if {!$parsed} {
                fail "$lef_file line $line_number: cannot parse '$text'"
            }
        }
        if {$state ne "done" || ![llength $size]} {
            fail "$lef_file ends early"
        }
        lassign $size width height
        puts "check_abstract: [dict size $pins] signal pins, size $width x $height um"

        # Read the netlist's ports
        set netlist $views/$design.v
        set ports {}
        foreach line [read_lines $netlist] {
            if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$} $line -> direction msb lsb name]} {
                set names [expr {$msb eq "" ? [list $name] : [bit_names $name $msb $lsb]}]
                foreach name $names {
                    dict set ports $name [string toupper $direction]
                }
            } elseif {[regexp {^\s*wire\s} $line]} {
                break
            }
        }
        if {![dict size $ports]} {
            fail "no ports in $netlist"
        }
        puts "check_abstract: [dict size $ports] ports in $netlist"

        # Check that the pins are the ports
        set faults {}
        dict for {name direction} $ports {
            if {![dict exists $pins $name]} {
                lappend faults "port $name has no pin"
            } elseif {[lindex [dict get $pins $name] 0] ne $direction} {
                lappend faults "pin $name is [lindex [dict get $pins $name] 0], port is $direction"
            }
        }
        foreach name [dict keys $pins] {
            if {![dict exists $ports $name]} {
                lappend faults "pin $name is no port"
            }
        }

        # Check that each timing model has the same pins
        foreach corner {ss ff} {
            set liberty $views/${design}_$corner.lib
            set lib_pins [lmap {all name} [regexp -all -inline {\spin\("([^"]+)"\)} [join [read_lines $liberty] \n]] {set name}]
            if {[lsort $lib_pins] ne [lsort [dict keys $ports]]} {
                lappend faults "the pins of [file tail $liberty] differ from the ports"
            }
        }

        # Check that every pin lies on its planned die edge
        set counts {}
        dict for {name entry} $pins {
            lassign $entry direction rects
            regsub {\[[0-9]+\]$} $name {} port
            set planned [expr {[dict exists $planned_edges $port] ? [dict get $planned_edges $port] : ""}]
            set edges {}
            foreach shape $rects {
                lassign $shape layer xmin ymin xmax ymax
                if {$xmin == 0} { dict set edges west 1 }
                if {$xmax == $width} { dict set edges east 1 }
                if {$ymax == $height} { dict set edges north 1 }
                if {$ymin == 0} { dict set edges south 1 }
                if {$xmin < 0 || $ymin < 0 || $xmax > $width || $ymax > $height} {
                    lappend faults "pin $name reaches outside the outline"
                }
                if {[dict exists $obstructions $layer]} {
                    lassign [dict get $obstructions $layer] obs_xmin obs_ymin obs_xmax obs_ymax
                    if {$xmin < $obs_xmax && $xmax > $obs_xmin && $ymin < $obs_ymax && $ymax > $obs_ymin} {
                        lappend faults "pin $name lies under the $layer obstruction"
                    }
                }
            }
            if {$planned eq ""} {
                lappend faults "pin $name has no planned edge"
            } elseif {[dict keys $edges] ne [list $planned]} {
                lappend faults "pin $name is on the [expr {[dict size $edges] ? [join [dict keys $edges] { and }] : {no}}] edge, planned $planned"
            } else {
                dict incr counts $planned
            }
        }
        puts "check_abstract: pins by edge: $counts"

        # Check the supply straps and the obstructions
        foreach supply {VDD VSS} use {POWER GROUND} {
            if {![dict exists $supplies $supply use] || [dict get $supplies $supply use] ne $use} {
                lappend faults "$supply is not a $use pin"
            }
            foreach layer {M8 M9} {
                if {![dict exists $supplies $supply $layer]} {
                    lappend faults "$supply has no straps on $layer"
                }
            }
        }
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            if {![dict exists $obstructions $layer]} {
                lappend faults "no obstruction on $layer"
            }
        }
        if {[llength $faults]} {
            foreach fault [lrange $faults 0 9] { puts "check_abstract: $fault" }
            fail "[llength $faults] faults in the abstract"
        }
        puts [format "check_abstract: pins equal the ports, each on its planned edge; VDD and VSS straps on M8 and M9"]

        # Write a top that holds the block
        set buses {}
        dict for {name direction} $ports {
            if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
                if {![dict exists $buses $bus] || $bit > [lindex [dict get $buses $bus] 1]} {
                    dict set buses $bus [list $direction $bit]
                }
            } else {
                dict set buses $name [list $direction ""]
            }
        }
        set declarations {}
        set connections {}
        foreach bus [lsort [dict keys $buses]] {
            lassign [dict get $buses $bus] direction msb
            lappend declarations "    [string tolower $direction] [expr {$msb eq "" ? "" : "\[$msb:0\] "}]$bus"
            lappend connections "        .$bus\($bus\)"
        }
        set out [open $out_dir/chip.v w]
        puts $out "module chip (\n[join $declarations ,\n]\n);\n    $design u_block (\n[join $connections ,\n]\n    );\nendmodule"
        close $out
        puts "check_abstract: wrote $out_dir/chip.v"
    }

    model - flat {
        set corner $::env(ABSTRACT_CORNER)
        set delay [expr {$corner eq "ss" ? "max" : "min"}]
        set ::env(PLATFORM_DIR) [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
        source $root/flow/settings.tcl
        set tag [string toupper $corner]
        define_corners $corner

        if {$role eq "model"} {
            # Read the block as a macro in a top of its own
            puts "check_abstract: timing the model at $tag ($delay)"
            read_lef $lef_dir/asap7_tech_1x_201209.lef
            read_lef [need_file $views/$design.lef]
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_*.lib*]] end]
            read_liberty -corner $corner [need_file $views/${design}_$corner.lib]
            read_verilog [need_file $::env(ABSTRACT_TOP)]
            link_design chip
            set ::zenith_ical_corner $corner
            read_sdc [need_file $views/${design}_func.sdc]

            # Derate the model's nominal arcs as the block's own timing does
            set_timing_derate -early -cell_delay 0.95
            set_timing_derate -late -cell_delay 1.05
            set_timing_derate -early -net_delay 0.95
            set_timing_derate -late -net_delay 1.05
        } else {
            # Read the final layout flat
            # Clock reconvergence credit is turned off, because the model at
            # the port cannot share the block's clock path with the budget's
            # reference register.
            puts "check_abstract: timing the final layout flat at $tag ($delay)"
            foreach vt {LVT RVT SLVT} {
                foreach group {AO INVBUF OA SIMPLE SEQ} {
                    read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] end]
                }
            }
            foreach macro $memory_masters {
                read_liberty -corner $corner $lib_dir/$macro.lib
            }
            read_db [need_file $::env(ABSTRACT_DB)]
            read_spef [need_file $views/${design}_$corner.spef]
            set ::clock_tree_built 1
            read_sdc [need_file $root/constraints/func.sdc]
            set sta_crpr_enabled 0
        }

        # Find the worst slack at each port
        # A port's slack is that of the worst path through it, so that an
        # arc off on any one port shows, and not only on a group's worst.
        set out [open $out_dir/slack_${role}_$corner.txt w]
        set property [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
        foreach {group direction patterns} $port_groups {
            set ports [get_ports $patterns]
            if {![llength $ports]} {
                fail "no port matches $patterns"
            }
            foreach port $ports {
                set slack [get_property $port $property]
                if {$slack eq "INF" || abs($slack) > 1e20} {
                    set slack none
                } else {
                    set slack [format %.2f $slack]
                }
                puts $out [format "%s %s %s %s" $group [get_full_name $port] $delay $slack]
            }
        }
        close $out
        puts "check_abstract: wrote $out_dir/slack_${role}_$corner.txt"
    }

    compare {
        # Compare the model's slack with flat timing, port by port
        # Each group's line gives the worst slack of either side, and the
        # largest difference of any one of its ports, with that port.
        set report {}
        set misses 0
        set compared 0
        lappend report [format "%-12s %-4s %-5s %9s %9s %9s %-18s %9s  %s" group dir check model flat diff port tolerance result]
        foreach corner {ss ff} {
            foreach role {model flat} {
                set slacks($role) {}
                foreach line [read_lines $::env(ABSTRACT_[string toupper $role])/slack_${role}_$corner.txt] {
                    if {$line eq ""} continue
                    if {[llength $line] != 4 || ![regexp {^(-?[0-9]+\.[0-9]+|none)$} [lindex $line 3]]} {
                        fail "slack_${role}_$corner.txt: cannot parse '$line'"
                    }
                    dict set slacks($role) [lindex $line 0] [lindex $line 1] [lindex $line 3]
                }
            }
            set check [expr {$corner eq "ss" ? "setup" : "hold"}]
            foreach {group direction patterns} $port_groups {
                if {![dict exists $slacks(model) $group] || ![dict exists $slacks(flat) $group]} {
                    fail "no slack of $group at $corner"
                }
                set model_ports [dict get $slacks(model) $group]
                set flat_ports [dict get $slacks(flat) $group]
                if {[lsort [dict keys $model_ports]] ne [lsort [dict keys $flat_ports]]} {
                    fail "the ports of $group at $corner differ between the model and flat timing"
                }
                set worst(model) none
                set worst(flat) none
                set difference -
                set worst_port -
                set mixed {}
                set timed 0
                foreach port [lsort -dictionary [dict keys $model_ports]] {
                    set model [dict get $model_ports $port]
                    set flat [dict get $flat_ports $port]
                    foreach role {model flat} {
                        set value [set $role]
                        if {$value ne "none" && ($worst($role) eq "none" || $value < $worst($role))} {
                            set worst($role) $value
                        }
                    }
                    if {$model eq "none" || $flat eq "none"} {
                        if {$model ne $flat} { lappend mixed $port }
                        continue
                    }
                    incr timed
                    set this [expr {$model - $flat}]
                    if {$difference eq "-" || abs($this) > abs($difference)} {
                        set difference $this
                        set worst_port $port
                    }
                }
                if {[llength $mixed]} {
                    set result "FAIL"
                    set worst_port [lindex $mixed 0]
                    set difference -
                } elseif {$difference eq "-"} {
                    set result "untimed in both"
                } elseif {$group in $bounded && $check eq "setup"} {
                    set difference [format %+.2f $difference]
                    set result "bound, listed"
                } else {
                    set result [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
                    set difference [format %+.2f $difference]
                    incr compared $timed
                }
                if {$result eq "FAIL"} { incr misses }
                lappend report [format "%-12s %-4s %-5s %9s %9s %9s %-18s %9s  %s" $group $direction $check \
                    $worst(model) $worst(flat) $difference $worst_port [format %.1f $tolerance] $result]
            }
        }
        set out [open $out_dir/report.txt w]
        puts $out [join $report \n]
        close $out
        puts [join $report \n]
        if {!$compared} {
            fail "no slack was compared"
        }
        if {$misses} {
            fail "$misses port groups have a port whose slack differs from flat timing by more than $tolerance ps, or is timed on one side only"
        }
        puts "ABSTRACT CHECK PASS: $compared port slacks within $tolerance ps of flat timing"
    }

    default {
        fail "unknown role $role"
    }
}
