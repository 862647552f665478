include = ["signoff/zenith_ical_lp.limits.toml", "signoff/zenith_ical_block.toml"]
design = "build/zenith_ical_lp/src/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The patched sources, their synthesis and the derivative's own layout
[files]
synth = "build/zenith_ical_lp/synth/synth.v"
def = "build/zenith_ical_lp/final/final.def"
gds = "build/zenith_ical_lp/final/final.gds"

# Hand-off views
# The chip may keep release 1.1's abstract. The derivative's own abstract,
# timing models, chip constraints and the checksums of its netlist, GDS and
# parasitics are kept beside it.
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/zenith_ical_lp/handoff/*.lef"

[[rebuilt]]
committed = "handoff/lp/*.lef"
built = "build/zenith_ical_lp/handoff/*.lef"

[[rebuilt]]
committed = "handoff/lp/*.lib"
built = "build/zenith_ical_lp/handoff/*.lib"

[[rebuilt]]
committed = "handoff/lp/*.sdc"
built = "build/zenith_ical_lp/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/lp/*.sha256"
built = "build/zenith_ical_lp/handoff/*.sha256"
