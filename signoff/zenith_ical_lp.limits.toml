# Zenith-ICAL low-power derivative: sign-off limits, from the specification
#
# Release 1.1's function, clocks, budgets, outline and pins, with the
# macro clocks gated by their port enables.

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells, at twice the planned 82,000,
# because synthesis settings alone move the count by half.
cells = 164000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Functional clocks, 1.475 GHz and its divided clocks.
# Setup uncertainty is 3% of each period, hold uncertainty 8 ps.
[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 0.677966
uncertainty_ns = [0.008, 0.02034]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.355932
uncertainty_ns = [0.008, 0.04068]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 2.711864
uncertainty_ns = [0.008, 0.08136]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift, every flop on clk_scan.
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Sample input, west edge.
[[timing.port]]
name = ["tx_data*"]
modes = ["func"]
input_ns = [0.0, 0.340]

# DAC data and divider phase, east edge.
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.270]

# Observation path select, east edge, on clk_div4.
[[timing.port]]
name = ["obs_select*"]
modes = ["func"]
output_ns = [0.0, 1.085]

# Observation ADC, east edge, on clk_div2.
[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 0.610]

# Skew and delay trim words, east edge, on clk_div4.
[[timing.port]]
name = ["trim_*"]
modes = ["func"]
output_ns = [0.0, 1.085]

# Register ring, north edge.
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan chain ports in shift, half of the 10 ns shift period.
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Driver and load at every port.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# SRAM power estimates for the IR-drop analysis.
[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeregfile_64x64 = 1.5
fakeram7_256x32 = 1.0

# Throughput: one full estimate set at least every 4,096 clk_div4 cycles,
# the period of the planned 16 despread engines. A larger engine count
# shortens the period in whole 128-cycle rounds.
[[goal]]
figure = "bench_estimate_cycles"
max = 4096

# Outline: release 1.1's die, 183.06 x 122.04 um = 22,340.6 um2, so that
# the derivative drops into the same place on the chip. The die may not grow.
[[goal]]
figure = "die_area_um2"
max = 22341

# Power on the workload run: release 1.1 takes 98.6 mW, 57.6 mW of it in
# macros clocked on every cycle; gating each macro clock pin by its port
# enable is budgeted at about 76 mW.
[[goal]]
figure = "power_mw"
max = 80
