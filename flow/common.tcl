# Zenith-ICAL layout library

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

proc read_views {{corners {ss ff}}} {
    global platform lef_dir lib_dir memory_masters
    define_corners {*}$corners
    foreach corner $corners {
        set tag [string toupper $corner]
        foreach vt {LVT RVT SLVT} {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] end]
            }
        }
        foreach macro $memory_masters {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
}

proc read_physical {} {
    global lef_dir memory_masters
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $memory_masters {
        read_lef $lef_dir/$macro.lef
    }
}

proc read_constraints {} {
    global platform
    read_sdc $::env(SDC_FILE)
    source $platform/setRC.tcl
}

proc open_stage {stage {corners {ss ff}}} {
    global build_dir
    read_views $corners
    read_db $build_dir/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Run a step with the scan enable and test mode free
# Both ports are held by case analysis in every mode, and the timer gives a
# net under case analysis no slew, so repairs and electrical reports would
# never see their buffer trees. The mode's own value is put back after.
proc with_scan_ports_free {value script} {
    set ports [get_ports {scan_en test_mode}]
    unset_case_analysis $ports
    catch {uplevel 1 $script} result options
    set_case_analysis $value $ports
    return -options $options $result
}

# Core point beside a port's pin, in microns
proc beside_pin {port} {
    set bterm [[block] findBTerm $port]
    lassign [$bterm getFirstPinLocation] found x y
    set core [[block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    return [list [microns $x] [microns $y]]
}

# Keep the buffers at the ports
# Once sized and legally placed they are held as they are, because later
# repairs otherwise move them toward their logic or take them out and leave
# the port on logic again.
proc keep_port_buffers {} {
    set kept 0
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            $inst setDoNotTouch 1
            $inst setPlacementStatus LOCKED
            incr kept
        }
    }
    return $kept
}

# Let buffers join the lane groups of their loads
# The legalizer keeps every cell that is no group member out of the lane
# strips, and repairs give a new buffer only its driver's group, so a tree
# from a port ends above the strips with long wires into them. A port buffer
# joins the lane beside its pin. A buffer that stands in a strip joins the
# lane of most of its loads, trees from the leaves up, while one elsewhere
# stays there, because joining would move it after timing repair. Clock
# buffers join only just after the tree is built, leaves alone, so that
# the trunks stay as balanced.
proc join_load_groups {{kind data}} {
    set candidates {}
    foreach inst [[block] getInsts] {
        if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {$clock == ($kind eq "clock")} {
            lappend candidates $inst
        }
    }
    set joined 0
    while 1 {
        set moves {}
        set waiting {}
        foreach inst $candidates {
            set group [load_group $inst [expr {$kind eq "data"}]]
            if {$group eq "NULL"} {
                lappend waiting $inst
            } else {
                lappend moves $inst $group
            }
        }
        foreach {inst group} $moves {
            $group addInst $inst
        }
        incr joined [expr {[llength $moves] / 2}]
        if {![llength $moves] || $kind eq "clock"} break
        set candidates $waiting
    }
    return $joined
}

# The group that a buffer serves, or NULL
proc load_group {inst strips_only} {
    set counts {}
    set loads 0
    set ports {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend ports {*}[$net getBTerms]
        if {![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            if {[$load getInst] eq $inst} continue
            incr loads
            set group [[$load getInst] getGroup]
            if {$group ne "NULL"} {
                dict incr counts $group
            }
        }
    }

    # Port buffers go by the pin
    if {[llength $ports]} {
        set beside {}
        foreach bterm $ports {
            lassign [$bterm getFirstPinLocation] found x y
            foreach group [[block] getGroups] {
                if {[$group getRegion] eq "NULL"} continue
                foreach box [[$group getRegion] getBoundaries] {
                    if {$y > [$box yMin] && $y < [$box yMax]} {
                        dict set beside $group 1
                    }
                }
            }
        }
        return [expr {[dict size $beside] == 1 ? [lindex [dict keys $beside] 0] : "NULL"}]
    }

    # Others go with most of their loads
    if {$strips_only && ![in_region $inst]} {
        return NULL
    }
    set best NULL
    set most 0
    set members 0
    dict for {group count} $counts {
        incr members $count
        if {$count > $most} {
            set best $group
            set most $count
        }
    }
    return [expr {2 * $members >= $loads ? $best : "NULL"}]
}

# Whether a cell stands in a region
proc in_region {inst} {
    lassign [$inst getLocation] x y
    foreach region [[block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Cells of a unit: its own registers and kept cells, and the logic that
# synthesis named itself in front of them.
proc unit_cells {pattern} {
    set own [get_cells $pattern]
    set cone [get_fanin -to [get_pins -of_objects $own -filter "direction == input"] -only_cells]
    set cells {}
    foreach cell [concat $own $cone] {
        set name [get_full_name $cell]
        if {$name eq "" || [dict exists $cells $name]} continue
        if {[string index $name 0] eq "_" || [string match $pattern $name]} {
            dict set cells $name [sta::sta_to_db_inst $cell]
        }
    }
    return [dict values $cells]
}

proc instance_area {insts} {
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}
