# Zenith-ICAL scan shift mode

set scan_period 10000.0
# clk_tx period in ps: the block's, or a speed grade's from TX_PERIOD_PS
set tx_period [expr {[info exists ::env(TX_PERIOD_PS)] ? $::env(TX_PERIOD_PS) : 677.966}]
set port_driver BUFx4_ASAP7_75t_L
set port_load 5.0
set macro_cells {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32}

# clk_scan
create_clock -name clk_scan -period $scan_period [get_ports clk_scan]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks clk_scan]
set_clock_uncertainty -hold 8.0 [get_clocks clk_scan]

# Tree built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Shift mode holds the test mode high, so the root muxes select clk_scan and
# every clock gate passes its clock through its test enable.
set_case_analysis 1 [get_ports test_mode]
# Scan flops take their scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The memories have typical views only, so their delays carry 10% each way.
foreach cell $macro_cells {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$cell]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$cell]
}

# Port drive and load
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]
set_load $port_load [all_inputs]

# Port budgets
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival clk_scan]

# Scan chains
set_input_delay {*}$scan_clock -max 5000.0 [get_ports scan_in*]
set_input_delay {*}$scan_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_clock -max 5000.0 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0.0 [get_ports scan_out*]

# Functional ports
# Their registers shift on clk_scan too, so they get the scan ports' budget.
set functional_inputs [get_ports {tx_data* obs_data* ring_in_data* ring_in_valid}]
set_input_delay {*}$scan_clock -max 5000.0 $functional_inputs
set_input_delay {*}$scan_clock -min 0.0 $functional_inputs
set functional_outputs [get_ports {dac_data* dac_phase* trim_* obs_select* ring_out_data* ring_out_valid}]
set_output_delay {*}$scan_clock -max 5000.0 $functional_outputs
set_output_delay {*}$scan_clock -min 0.0 $functional_outputs

# Resets
# rst_n is asynchronous and enters through the two-flop synchronizer, so its
# wire keeps the functional bound of one clk_tx period and has no hold check.
# The zero input delays only start the paths for the bounds.
set_input_delay -clock clk_scan 0.0 [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $tx_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and enters through the ring synchronizer, with
# the same bound and no hold check.
set_max_delay -ignore_clock_latency $tx_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
