# Zenith-ICAL resize and repair

source [file join [file dirname [info script]] common.tcl]

open_stage 5_spare_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Buffer the scan clock port
# clk_scan is a clock only in shift mode, which the tree builder never sees,
# so its port gets a root buffer here, on a clock net. The buffer and the
# port's net are kept as built, since repairs in functional mode take them
# for data.
set clock_buffer [insert_buffer -net clk_scan -buffer_cell $clock_port_buffer_cell \
    -location [beside_pin clk_scan] -buffer_name clkbuf_port_clk_scan -net_name clk_scan_root]
set clock_buffer [[block] findInst [get_full_name $clock_buffer]]
[[$clock_buffer findITerm Y] getNet] setSigType CLOCK
$clock_buffer setDoNotTouch 1
[[[block] findBTerm clk_scan] getNet] setDoNotTouch 1

# Buffer the ports under case analysis
# buffer_ports passes them by, and setup repair would take their buffers
# out again because it sees no timing through them.
foreach port {scan_en test_mode} {
    set buffer [insert_buffer -net $port -buffer_cell $port_buffer_cell -location [beside_pin $port] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered]
    [[block] findInst [get_full_name $buffer]] setDoNotTouch 1
}

# Buffer the other ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Repair slew, load and fan-out
with_scan_ports_free 0 {
    repair_design
}

# Repair setup
repair_timing -setup -setup_margin 0

# Place the new buffers with their loads
puts "Buffers that joined the group of their loads: [join_load_groups]"

report_design_area
save_stage 6_repair
