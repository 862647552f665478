# Zenith-ICAL layout library

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

proc read_views {} {
    global platform lef_dir lib_dir memory_masters
    define_corners ss ff
    foreach {corner tag} {ss SS ff FF} {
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

proc open_stage {stage} {
    global build_dir
    read_views
    read_db $build_dir/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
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
