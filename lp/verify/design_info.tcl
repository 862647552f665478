# Fields of a design description

package require json

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh design_info.tcl DESIGN_JSON files|bench_files|runs|period"
    exit 2
}
lassign $argv path field

# Read the description and print the field, one item a line
set channel [open $path]
set design [json::json2dict [read $channel]]
close $channel

switch -- $field {
    files {
        puts [join [dict get $design files] "\n"]
    }
    bench_files {
        puts [join [dict get $design bench files] "\n"]
    }
    runs {
        puts [join [dict get $design bench plusargs] "\n"]
    }
    period {
        foreach clock [dict get $design clocks] {
            if {[dict get $clock port] eq "clk_tx"} {
                puts [dict get $clock period_ns]
                exit 0
            }
        }
        puts stderr "design_info: no clk_tx in $path"
        exit 1
    }
    default {
        puts stderr "design_info: no field $field"
        exit 2
    }
}
