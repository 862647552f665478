#!/usr/bin/env tclsh
# Tracker update cycles

set logs [lassign $argv bound]
if {![string is integer -strict $bound] || [llength $logs] == 0} {
    puts "usage: update_cycles.tcl BOUND LOG..."
    exit 2
}

set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc worst {table key value} {
    if {![dict exists $table $key] || [dict get $table $key] < $value} {
        dict set table $key $value
    }
    return $table
}

proc cell {table key} {
    if {[dict exists $table $key]} {
        return [dict get $table $key]
    }
    return -
}

foreach log $logs {
    set run [file rootname [file tail $log]]
    puts "run $run: reading $log"
    if {![file readable $log]} {
        fail "$run: no log at $log"
        continue
    }

    # Collect the monitor lines
    set in [open $log]
    set lines [split [read $in] \n]
    close $in
    set passed 0
    set total -1
    set reported_open -1
    set updates 0
    set open 0
    set table {}
    set line_number 0
    foreach line $lines {
        incr line_number
        if {$line eq "BENCH PASS"} {
            set passed 1
            continue
        }
        if {![string match UPDATE* $line]} continue

        if {[regexp {^UPDATE channel ([0-3]) (searching|acquired) window ([01]) wait (-?[0-9]+) cycles ([0-9]+) end ([0-9]+)$} \
                $line -> channel kind window wait cycles end]} {
            incr updates
            set table [worst $table $channel,$kind $cycles]
            set table [worst $table all,$kind $cycles]
            dict incr table $channel,updates
            dict incr table count,$kind
            if {$wait < 0} {
                fail "$run: channel $channel was taken in the update ending in cycle $end with no completion seen"
            } else {
                set table [worst $table $channel,wait $wait]
                set table [worst $table all,wait $wait]
            }
            if {$cycles > $bound} {
                fail "$run: $kind update of channel $channel ending in cycle $end took $cycles cycles, over the bound of $bound"
            }
        } elseif {[regexp {^UPDATE open channel ([0-3]) (searching|acquired) cycles ([0-9]+) end ([0-9]+)$} \
                $line -> channel kind cycles end]} {
            incr open
            puts "run $run: $kind update of channel $channel still open after $cycles cycles in cycle $end"
            if {$cycles > $bound} {
                fail "$run: open $kind update of channel $channel reached $cycles cycles, over the bound of $bound"
            }
        } elseif {[regexp {^UPDATE total ([0-9]+) open ([0-9]+)$} $line -> total reported_open]} {
        } else {
            fail "$run: cannot parse line $line_number: $line"
        }
    }

    # Check the run as a whole
    if {!$passed} {
        fail "$run: the bench did not end in BENCH PASS"
    }
    if {$total < 0} {
        fail "$run: no UPDATE total line, the monitor was not bound or did not finish"
    } elseif {$total != $updates || $reported_open != $open} {
        fail "$run: the monitor counted $total updates and $reported_open open, the log holds $updates and $open"
    }
    if {$updates == 0} {
        fail "$run: no update was seen"
        continue
    }

    # Report the worst cycles
    set searching [expr {[dict exists $table count,searching] ? [dict get $table count,searching] : 0}]
    set acquired [expr {[dict exists $table count,acquired] ? [dict get $table count,acquired] : 0}]
    puts "run $run: $updates updates ($searching searching, $acquired acquired), $open open at the end"
    puts "  worst cycles by channel"
    puts [format "  %-8s %8s %10s %9s %5s" channel updates searching acquired wait]
    foreach channel {0 1 2 3} {
        puts [format "  %-8s %8s %10s %9s %5s" $channel [cell $table $channel,updates] \
            [cell $table $channel,searching] [cell $table $channel,acquired] [cell $table $channel,wait]]
    }
    puts [format "  %-8s %8s %10s %9s %5s" all $updates \
        [cell $table all,searching] [cell $table all,acquired] [cell $table all,wait]]
    set worst_update 0
    foreach kind {searching acquired} {
        if {[dict exists $table all,$kind]} {
            set worst_update [expr {max($worst_update, [dict get $table all,$kind])}]
        }
    }
    puts "FIGURE worst_update_cycles $worst_update"
    puts "FIGURE worst_wait_cycles [cell $table all,wait]"
}

if {[llength $failures] > 0} {
    puts "update cycles: FAIL, [llength $failures] problems"
    exit 1
}
puts "update cycles: PASS, every update within $bound cycles"
