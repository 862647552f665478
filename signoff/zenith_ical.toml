include = "signoff/zenith_ical.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/zenith_ical/synth/synth.v"
def = "build/zenith_ical/final/final.def"
gds = "build/zenith_ical/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit memories; the shipped register-file models have other ports.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Scan flops and chains come in after the floorplan.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Resets enter through two-flop synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each through its own two-flop synchronizer"

# Port budgets in the mode that the specification leaves open. In shift the
# functional ports shift with the chains at the scan clock, so they take the
# scan ports' budget; in func the scan ports take the sample ports' budget
# and scan_out carries a false path, since only shift uses the chains.
[[timing.port]]
name = ["tx_data*", "obs_data*", "ring_in_*", "dac_*", "trim_*", "obs_select*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.270]

# Lockup latches where a chain changes clock tree.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree, open while the launching clock is low"
