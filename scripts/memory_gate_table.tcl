# Zenith-ICAL memory clock gate table

proc give_up {reason} {
    puts "memory_gate_table: $reason"
    puts "MEMORY GATE TABLE FAIL"
    exit 1
}

if {[llength $argv] != 2} {
    give_up "usage: tclsh memory_gate_table.tcl SESSION_FOLDER TABLE"
}
lassign $argv folder table_file
set sessions {func_ss func_ff shift_ss shift_ff}

# Read the rows of each session
set gates {}
set pins [dict create]
set slack [dict create]
set start [dict create]
foreach session $sessions {
    set file $folder/gates_$session.txt
    if {![file readable $file]} {
        give_up "no file $file"
    }
    set in [open $file]
    set names {}
    foreach line [split [read $in] \n] {
        if {$line eq "" || [string match #* $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            give_up "$file has a line of [llength $fields] fields: $line"
        }
        lassign $fields gate pin setup setup_start hold hold_start
        lappend names $gate
        dict set pins $gate $pin
        dict set slack $gate $session setup $setup
        dict set slack $gate $session hold $hold
        dict set start $gate $session $setup_start
    }
    close $in
    if {$gates eq ""} {
        set gates $names
    } elseif {[lsort $names] ne [lsort $gates]} {
        give_up "$file lists other gates than gates_[lindex $sessions 0].txt"
    }
}
if {![llength $gates]} {
    give_up "no gate rows in $folder"
}

# Build the table
set columns {}
foreach session $sessions {
    lassign [split $session _] mode corner
    foreach check {setup hold} {
        lappend columns [list $session $check "$mode [string toupper $corner] $check"]
    }
}
set gate_width [tcl::mathfunc::max {*}[lmap gate $gates {string length $gate}]]
set pin_width [tcl::mathfunc::max {*}[lmap gate $gates {string length [dict get $pins $gate]}]]
set row_format "%-${gate_width}s  %-${pin_width}s"
foreach column $columns {
    append row_format "  %[expr {max(6, [string length [lindex $column 2]])}]s"
}
append row_format "  %s"

set lines [list "Memory clock gate enables, worst slack in ps at each gate's ENA pin" ""]
lappend lines [format $row_format gate "memory pin" {*}[lmap column $columns {lindex $column 2}] "worst setup from"]
set worst [dict create]
foreach gate [lsort -dictionary $gates] {
    set values {}
    set least ""
    foreach column $columns {
        lassign $column session check
        set value [dict get $slack $gate $session $check]
        lappend values $value
        if {![dict exists $worst $column] || $value < [lindex [dict get $worst $column] 0]} {
            dict set worst $column [list $value $gate]
        }
        if {$check eq "setup" && ($least eq "" || $value < [lindex $least 0])} {
            set least [list $value $session]
        }
    }
    lassign $least value session
    lassign [split $session _] mode corner
    lappend values "[dict get $start $gate $session] ($mode [string toupper $corner])"
    lappend lines [format $row_format $gate [dict get $pins $gate] {*}$values]
}
lappend lines [format $row_format worst "" {*}[lmap column $columns {lindex [dict get $worst $column] 0}] ""]
lappend lines ""
foreach column $columns {
    lassign [dict get $worst $column] value gate
    lappend lines [format "%-20s %7s ps at %s" "worst [lindex $column 2]" $value $gate]
}

set out [open $table_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

set all_setup [lmap column [lsearch -all -inline -index 1 $columns setup] {lindex [dict get $worst $column] 0}]
set all_hold [lmap column [lsearch -all -inline -index 1 $columns hold] {lindex [dict get $worst $column] 0}]
puts "MEMORY GATE TABLE DONE: [llength $gates] gates in [llength $sessions] sessions,\
    worst setup [tcl::mathfunc::min {*}$all_setup] ps, worst hold [tcl::mathfunc::min {*}$all_hold] ps"
