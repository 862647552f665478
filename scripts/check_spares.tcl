# Zenith-ICAL spare cell check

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

set input [setting SPARE_DB build/zenith_ical/final/final.odb]
set record_file [setting SPARE_RECORD build/zenith_ical/spare_cells.csv]
set chain_file [setting SPARE_CHAINS build/zenith_ical/final/scan_chains.csv]
set edit [setting SPARE_EDIT ""]
set used_file [setting SPARE_USED ""]
set stage [file rootname [file tail $input]]
puts "check_spares: $input against $record_file"

# Stop with a verdict when an input is missing
set inputs [list $input $record_file $chain_file]
if {$used_file ne ""} {
    lappend inputs $used_file
}
foreach file $inputs {
    if {![file exists $file]} {
        puts "check_spares: no file $file"
        puts "SPARE CHECK FAIL ($stage)"
        exit 1
    }
}

# Read the spares that a metal change uses
# Without a list every spare is held to the checks of an unused one.
set used {}
set listed_twice {}
set which spare
if {$used_file ne ""} {
    set in [open $used_file]
    set lines [split [string trim [read $in]] \n]
    close $in
    if {[string trim [lindex $lines 0]] ne "instance,master,role"} {
        puts "check_spares: [file tail $used_file] does not begin with the header instance,master,role"
        puts "SPARE CHECK FAIL ($stage)"
        exit 1
    }
    foreach line [lrange $lines 1 end] {
        set fields [split [string trim $line] ,]
        set name [lindex $fields 0]
        if {[dict exists $used $name]} {
            lappend listed_twice $name
        }
        dict set used $name [list [lindex $fields 1] [join [lrange $fields 2 end] ,]]
    }
    set roles {}
    dict for {name entry} $used {
        dict lappend roles [lindex $entry 1] $name
    }
    puts [format "check_spares: %d used spares by role: %s" [dict size $used] \
        [join [lmap {role names} $roles {format "%s (%s)" $role [join $names {, }]}] "; "]]
    set which "unused spare"
}

read_db $input
set block [[[ord::get_db] getChip] getBlock]
set unit [$block getDbUnitsPerMicron]

# Apply an edit for a test case
# The database is not saved.
if {$edit ne ""} {
    puts "check_spares: applying $edit"
    source $edit
}

set failures 0
proc check {name script} {
    global failures
    if {[catch {uplevel 1 $script} result]} {
        puts "FAIL  $name: $result"
        incr failures
    } else {
        puts "pass  $name: $result"
    }
}

# Plan of a group: the type of each cell, its master and its input level
set planned {}
foreach {type master level} $spare_group {
    dict set planned $type [list $master $level]
}

# Collect the spares by group
set spares {}
set strangers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^(spare_\d+_\d+)_([a-z0-9]+)$} $name -> group type] || ![dict exists $planned $type]} {
        lappend strangers $name
        continue
    }
    dict set spares $group $type $inst
}

# Read the record of the spare stage
set in [open $record_file]
set recorded [lrange [split [string trim [read $in]] \n] 1 end]
close $in

check "every spare of the spare stage stands where it was placed, fixed" {
    set faults {}
    set names {}
    foreach line $recorded {
        lassign [split $line ,] name master x y orient
        dict set names $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is missing"
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        if {[[$inst getMaster] getName] ne $master} {
            lappend faults "$name is a [[$inst getMaster] getName], placed as $master"
        }
        if {$inst_x != round($x * $unit) || $inst_y != round($y * $unit) || [$inst getOrient] ne $orient} {
            lappend faults [format "%s moved to %.3f %.3f %s" $name [expr {double($inst_x) / $unit}] [expr {double($inst_y) / $unit}] [$inst getOrient]]
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "$name is [$inst getPlacementStatus], not FIRM (FIXED in DEF)"
        }
    }
    foreach name $strangers {
        lappend faults "$name has no planned spare type"
    }
    foreach group [dict keys $spares] {
        foreach inst [dict values [dict get $spares $group]] {
            if {![dict exists $names [$inst getName]]} {
                lappend faults "[$inst getName] was not placed by the spare stage"
            }
        }
    }
    if {[llength $faults]} {
        error "[join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? " and [expr {[llength $faults] - 10}] more" : ""}]"
    }
    format "%d spares" [llength $recorded]
}

check "every group holds one cell of each type" {
    set incomplete {}
    set counts {}
    dict for {group cells} $spares {
        foreach type [dict keys $planned] {
            if {[dict exists $cells $type]} {
                dict incr counts $type
            } else {
                lappend incomplete "${group}_$type"
            }
        }
    }
    set text [join [lmap type [dict keys $planned] {
        format "%s %d" $type [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
    }] ", "]
    if {[llength $incomplete]} {
        error "no [join $incomplete {, }] ($text)"
    }
    format "%d groups: %s" [dict size $spares] $text
}

check "every $which input is tied to its group's tie cell of the planned level" {
    set faults {}
    set tied 0
    dict for {group cells} $spares {
        dict for {type inst} $cells {
            lassign [dict get $planned $type] master level
            if {[string match TIE* $master] || [dict exists $used [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    lappend faults "$pin is unconnected"
                    continue
                }
                set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [[$term getInst] getName] : [continue]}}]
                set tie [lindex [lmap {tie_type entry} $planned {
                    expr {[string match TIE* [lindex $entry 0]] && [lindex $entry 1] eq $level ? "${group}_$tie_type" : [continue]}
                }] 0]
                if {$drivers ne [list $tie] || [llength [$net getBTerms]]} {
                    lappend faults "$pin is on [$net getName], driven by [expr {[llength $drivers] ? [join $drivers { and }] : "nothing"}]"
                } elseif {[$net getSigType] eq "CLOCK"} {
                    lappend faults "$pin is on the clock net [$net getName]"
                } else {
                    incr tied
                }
            }
        }
    }
    if {[llength $faults]} {
        error [join [lrange $faults 0 9] "; "]
    }
    format "%d inputs tied" $tied
}

check "every $which output is open" {
    set faults {}
    set open 0
    dict for {group cells} $spares {
        dict for {type inst} $cells {
            if {[string match TIE* [[$inst getMaster] getName]] || [dict exists $used [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
                } else {
                    incr open
                }
            }
        }
    }
    if {[llength $faults]} {
        error [join [lrange $faults 0 9] "; "]
    }
    format "%d outputs open" $open
}

check "no $which flop is clocked or on a scan chain" {
    set in [open $chain_file]
    set chained {}
    set on_chains {}
    foreach line [lrange [split [string trim [read $in]] \n] 1 end] {
        set name [lindex [split $line ,] 2]
        dict set on_chains $name 1
        if {[string match spare_* $name] && ![dict exists $used $name]} {
            lappend chained $name
        }
    }
    close $in
    if {[llength $chained]} {
        error "[join $chained {, }] in [file tail $chain_file]"
    }
    set flops 0
    dict for {group cells} $spares {
        dict for {type inst} $cells {
            if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $used [$inst getName]]} continue
            set clock [[$inst findITerm CLK] getNet]
            set driver [expr {$clock eq "NULL" ? "NULL" : [$clock getFirstOutput]}]
            if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]] || [$clock getSigType] eq "CLOCK"} {
                error "[$inst getName] has its clock pin on [expr {$clock eq "NULL" ? "no net" : [$clock getName]}]"
            }
            incr flops
        }
    }
    format "%d $which flops with their clock pins tied, none in %s" $flops [file tail $chain_file]
}

# Check the used spares
if {$used_file ne ""} {
    set recorded_master {}
    foreach line $recorded {
        lassign [split $line ,] name master
        dict set recorded_master $name $master
    }
    set used_insts {}

    check "every used spare is a spare of the spare stage, of its master and fixed" {
        set faults [lmap name $listed_twice {format "%s is listed twice" $name}]
        dict for {name entry} $used {
            set master [lindex $entry 0]
            if {![dict exists $recorded_master $name]} {
                lappend faults "$name is not a spare of the spare stage"
                continue
            }
            if {$master ne [dict get $recorded_master $name]} {
                lappend faults "$name is listed as $master, placed as [dict get $recorded_master $name]"
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend faults "$name is missing"
                continue
            }
            if {[[$inst getMaster] getName] ne [dict get $recorded_master $name]} {
                lappend faults "$name is a [[$inst getMaster] getName], placed as [dict get $recorded_master $name]"
            }
            if {[$inst getPlacementStatus] ne "FIRM"} {
                lappend faults "$name is [$inst getPlacementStatus], not FIRM (FIXED in DEF)"
            }
            lappend used_insts $inst
        }
        if {[llength $faults]} {
            error [join [lrange $faults 0 9] "; "]
        }
        format "%d used spares" [dict size $used]
    }

    # A port drives a net from its input side and loads it from its output side
    check "every used spare input has left its tie for a driven net" {
        set faults {}
        set driven 0
        foreach inst $used_insts {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    lappend faults "$pin is unconnected"
                    continue
                }
                set ties {}
                set drivers [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] in {INPUT INOUT} ? [$bterm getName] : [continue]}}]
                foreach term [$net getITerms] {
                    if {![$term isOutputSignal]} continue
                    if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
                        lappend ties [[$term getInst] getName]
                    } else {
                        lappend drivers [[$term getInst] getName]
                    }
                }
                if {[llength $ties]} {
                    lappend faults "$pin is still on [$net getName], tied by [join $ties { and }]"
                } elseif {![llength $drivers]} {
                    lappend faults "$pin is on [$net getName], driven by nothing"
                } else {
                    incr driven
                }
            }
        }
        if {[llength $faults]} {
            error [join [lrange $faults 0 9] "; "]
        }
        format "%d inputs on driven nets" $driven
    }

    check "every used spare output drives a load" {
        set faults {}
        set loaded 0
        foreach inst $used_insts {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    lappend faults "$pin is open"
                    continue
                }
                set loads [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] in {OUTPUT INOUT} ? 1 : [continue]}}]
                foreach term [$net getITerms] {
                    if {[$term isInputSignal]} {
                        lappend loads 1
                    }
                }
                if {[llength $loads]} {
                    incr loaded
                } else {
                    lappend faults "$pin drives nothing on [$net getName]"
                }
            }
        }
        if {[llength $faults]} {
            error [join [lrange $faults 0 9] "; "]
        }
        format "%d outputs with loads" $loaded
    }

    check "every used spare flop is clocked and on a scan chain" {
        set faults {}
        set flops 0
        foreach inst $used_insts {
            if {![string match SDF* [[$inst getMaster] getName]]} continue
            set clock [[$inst findITerm CLK] getNet]
            if {$clock eq "NULL" || [$clock getSigType] ne "CLOCK"} {
                lappend faults "[$inst getName] has its clock pin on [expr {$clock eq "NULL" ? "no net" : "[$clock getName], not a clock net"}]"
            }
            if {![dict exists $on_chains [$inst getName]]} {
                lappend faults "[$inst getName] is not in [file tail $chain_file]"
            }
            incr flops
        }
        if {[llength $faults]} {
            error [join [lrange $faults 0 9] "; "]
        }
        format "%d used spare flops clocked and in %s" $flops [file tail $chain_file]
    }
}

if {$failures} {
    puts "SPARE CHECK FAIL ($stage): $failures of the checks above"
    exit 1
}
puts "SPARE CHECK PASS ($stage)"
exit 0
