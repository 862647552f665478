# Zenith-ICAL trim hold change, sign-off limits: the block's own, unchanged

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

# Outline: the frozen 20-engine RTL at the specified 63% starting
# utilization, 3:2 west to east (core 176.58 x 117.72 um, die
# 183.06 x 122.04 um = 22,340.6 um2). The die may not grow.
[[goal]]
figure = "die_area_um2"
max = 22341
