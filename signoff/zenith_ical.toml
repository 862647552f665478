include = ["signoff/zenith_ical.limits.toml", "signoff/zenith_ical_block.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/zenith_ical/synth/synth.v"
def = "build/zenith_ical/final/final.def"
gds = "build/zenith_ical/final/final.gds"

# Hand-off views
# The committed abstract, timing models and chip constraints equal the ones
# that make handoff writes from the final layout.
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/zenith_ical/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/zenith_ical/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/zenith_ical/handoff/*.sdc"
