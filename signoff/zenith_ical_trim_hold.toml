include = ["signoff/zenith_ical_trim_hold.limits.toml", "signoff/zenith_ical_block.toml"]
design = "build/zenith_ical_trim_hold/src/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The patched sources, their synthesis and the layout of the metal change
[files]
synth = "build/zenith_ical_trim_hold/synth/synth.v"
def = "build/zenith_ical_trim_hold/final/final.def"
gds = "build/zenith_ical_trim_hold/final/final.gds"

# Metal-only change on the release 1.1 layout
# The clock tree gains the used spare flops as sinks on their clk_div4
# leaves, and nothing else of it may change.
[frozen]
start = "build/zenith_ical/final/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
except = ["spare_16_2_flop", "spare_18_2_flop", "spare_19_2_flop", "spare_20_2_flop"]
reason = "the trim hold bit and the three set hold values are spare flops of release 1.1, which the change clocks from clk_div4 leaves and stitches into the scan chains"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# Hand-off views
# The abstract and the chip constraints must be release 1.1's. The timing
# models and chip constraints of the changed layout are kept apart.
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/zenith_ical_trim_hold/handoff/*.lef"

[[rebuilt]]
committed = "handoff/trim_hold/*.lib"
built = "build/zenith_ical_trim_hold/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/zenith_ical_trim_hold/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/trim_hold/*.sdc"
built = "build/zenith_ical_trim_hold/handoff/*.sdc"
