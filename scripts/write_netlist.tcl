# Zenith-ICAL netlist from a layout

set input $::env(NETLIST_DB)
set output $::env(NETLIST_OUT)
puts "write_netlist: $input to $output"
read_db $input
set block [[[ord::get_db] getChip] getBlock]

# Remove the taps and fill
# They carry no logic and have no timing view, so the simulator and the
# equivalence check would only trip over them. The database is not saved.
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "write_netlist: $removed taps and fill cells left out"

# Apply an edit for a test case
if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
    puts "write_netlist: applying $::env(NETLIST_EDIT)"
    source $::env(NETLIST_EDIT)
}

file mkdir [file dirname $output]
write_verilog $output
