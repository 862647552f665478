#!/usr/bin/env python3
"""Zenith-ICAL 1.6 GHz grade: design description from the block's."""
import json
import sys

source, target, period_ps = sys.argv[1], sys.argv[2], float(sys.argv[3])

with open(source) as handle:
    design = json.load(handle)

# Set clk_tx to the grade's period
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_tx"]
if len(clocks) != 1:
    sys.exit(f"{source}: expected one clk_tx entry, found {len(clocks)}")
clocks[0]["period_ns"] = clocks[0]["target_ns"] = period_ps / 1000.0

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"wrote {target} with clk_tx at {period_ps:g} ps")
