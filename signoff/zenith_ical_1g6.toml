include = ["signoff/zenith_ical_1g6.limits.toml", "signoff/zenith_ical_block.toml"]
design = "build/zenith_ical_1g6/design.json"

# The block's constraints with clk_tx at the grade's period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { TX_PERIOD_PS = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { TX_PERIOD_PS = "625" }

[files]
synth = "build/zenith_ical_1g6/synth/synth.v"
def = "build/zenith_ical_1g6/final/final.def"
gds = "build/zenith_ical_1g6/final/final.gds"

# Hand-off views
# The abstract must be release 1.1's. The grade's own abstract, timing
# models, chip constraints and the checksums of its netlist, GDS and
# parasitics are kept beside it.
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/zenith_ical_1g6/handoff/*.lef"

[[rebuilt]]
committed = "handoff/grade_1g6/*.lef"
built = "build/zenith_ical_1g6/handoff/*.lef"

[[rebuilt]]
committed = "handoff/grade_1g6/*.lib"
built = "build/zenith_ical_1g6/handoff/*.lib"

[[rebuilt]]
committed = "handoff/grade_1g6/*.sdc"
built = "build/zenith_ical_1g6/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/grade_1g6/*.sha256"
built = "build/zenith_ical_1g6/handoff/*.sha256"
