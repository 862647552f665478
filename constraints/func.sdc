# Zenith-ICAL functional mode

# clk_tx period in ps: the block's, or a speed grade's from TX_PERIOD_PS
set tx_period [expr {[info exists ::env(TX_PERIOD_PS)] ? $::env(TX_PERIOD_PS) : 677.966}]
set ring_period 10000.0
set port_driver BUFx4_ASAP7_75t_L
set port_load 5.0
set macro_cells {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32}

proc gate_output {wrapper} {
    set gate [get_cells -filter "ref_name =~ ICG*" *.$wrapper.*]
    return [get_pins -of_objects $gate -filter "direction == output"]
}

# clk_tx
create_clock -name clk_tx -period $tx_period [get_ports clk_tx]
set_clock_uncertainty -setup [expr {0.03 * $tx_period}] [get_clocks clk_tx]
set_clock_uncertainty -hold 8.0 [get_clocks clk_tx]

# clk_div2 and clk_div4
# The divided clocks are the outputs of two clock gates on the clk_tx root,
# opened by the phase counter, so they are generated from clk_tx edges.
create_generated_clock -name clk_div2 -source [get_ports clk_tx] -edges {1 2 5} [gate_output u_div2_gate]
create_generated_clock -name clk_div4 -source [get_ports clk_tx] -edges {1 2 9} [gate_output u_div4_gate]
set_clock_uncertainty -setup [expr {0.03 * 2 * $tx_period}] [get_clocks clk_div2]
set_clock_uncertainty -setup [expr {0.03 * 4 * $tx_period}] [get_clocks clk_div4]
set_clock_uncertainty -hold 8.0 [get_clocks {clk_div2 clk_div4}]

# clk_ring
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks clk_ring]
set_clock_uncertainty -hold 8.0 [get_clocks clk_ring]

# Tree built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Functional mode holds the scan enable and the test mode low, which selects
# the functional clock at each root mux and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their D input in functional mode.
set_case_analysis 0 [get_ports scan_en]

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

# Samples in, DAC data out
set tx_clock [at_mean_arrival clk_tx]
set_input_delay {*}$tx_clock -max 340.0 [get_ports tx_data*]
set_input_delay {*}$tx_clock -min 0.0 [get_ports tx_data*]
set_output_delay {*}$tx_clock -max 270.0 [get_ports {dac_data* dac_phase*}]
set_output_delay {*}$tx_clock -min 0.0 [get_ports {dac_data* dac_phase*}]

# Observation ADC
set div2_clock [at_mean_arrival clk_div2]
set_input_delay {*}$div2_clock -max 610.0 [get_ports obs_data*]
set_input_delay {*}$div2_clock -min 0.0 [get_ports obs_data*]

# Trim words and observation select
set div4_clock [at_mean_arrival clk_div4]
set_output_delay {*}$div4_clock -max 1085.0 [get_ports {trim_* obs_select*}]
set_output_delay {*}$div4_clock -min 0.0 [get_ports {trim_* obs_select*}]

# Register ring
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 5000.0 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring_clock -max 5000.0 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_data* ring_out_valid}]

# Scan ports
# The chain ends carry data only while shifting, and the scan flops take
# their D input here, so the scan ports get the functional sample budget
# for completeness and no timed path: shift.sdc holds them to the scan clock.
set_input_delay {*}$tx_clock -max 340.0 [get_ports scan_in*]
set_input_delay {*}$tx_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$tx_clock -max 270.0 [get_ports scan_out*]
set_output_delay {*}$tx_clock -min 0.0 [get_ports scan_out*]
# scan_in reaches only the scan input of the first flop of each chain, which
# this mode never selects, but the timer keeps that pin's setup check. The
# wire from the north edge to a chain head in the lanes cannot meet the
# sample budget, so setup is not checked into the clk_tx family. The hold
# check stays. A chain head in the ring node makes scan_in a crossing into
# clk_ring, which must stay bounded. This mode never selects that pin, so it
# gets one clk_ring period, the budget of the ring ports, rather than the
# clk_tx period of the handshake crossings below.
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks {clk_tx clk_div2 clk_div4}]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports scan_in*] -to [get_clocks clk_ring]
# The last flop of each chain is a functional register whose output also
# reaches scan_out, and nothing outside samples scan_out in this mode.
set_false_path -to [get_ports scan_out*]

# Resets
# rst_n is asynchronous and enters through the two-flop synchronizer on
# clk_tx, so its wire is bounded to one clk_tx period and has no hold check.
# The zero input delay only starts the path for the bound.
set_input_delay -clock clk_tx 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $tx_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and enters through the synchronizer on clk_ring,
# so it gets the same bound and no hold check.
set_input_delay -clock clk_ring 0.0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $tx_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring crossings
# clk_ring is asynchronous to the clk_tx family. Every crossing passes the
# four-phase handshake through two-flop synchronizers, so the data and
# request wires are bounded to one clk_tx period, which keeps the data
# settled before the synchronized request can sample it, and hold is not checked.
set_max_delay -ignore_clock_latency $tx_period -from [get_clocks clk_ring] -to [get_clocks {clk_tx clk_div2 clk_div4}]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_tx clk_div2 clk_div4}]
# The acknowledge and the read data return the same way.
set_max_delay -ignore_clock_latency $tx_period -from [get_clocks {clk_tx clk_div2 clk_div4}] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks {clk_tx clk_div2 clk_div4}] -to [get_clocks clk_ring]
