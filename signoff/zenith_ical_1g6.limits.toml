# Zenith-ICAL 1.6 GHz speed grade: sign-off limits, from the specification
#
# The same block, function, outline and pins as release 1.1, for a DAC PLL
# at 1.6 GHz (6.4 GS/s per channel). Port budgets are the chip's external
# delays and stay as they are in picoseconds; memory power scales with the
# clock.

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells, at twice the planned 82,000,
# because synthesis settings alone move the count by half.
cells = 164000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Functional clocks, 1.6 GHz and its divided clocks.
# Setup uncertainty is 3% of each period, hold uncertainty 8 ps.
[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.01875]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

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

# SRAM power estimates for the IR-drop analysis: the block's figures
# (3.0, 1.5 and 1.0 mW) scaled by 1.6 / 1.475 and rounded up.
[power.macro_mw]
fakeregfile_128x64 = 3.26
fakeregfile_64x64 = 1.63
fakeram7_256x32 = 1.09

# Throughput: one full estimate set at least every 4,096 clk_div4 cycles.
[[goal]]
figure = "bench_estimate_cycles"
max = 4096

# Outline: release 1.1's die, 183.06 x 122.04 um = 22,340.6 um2, so that
# the grade drops into the same place on the chip. The die may not grow.
[[goal]]
figure = "die_area_um2"
max = 22341
