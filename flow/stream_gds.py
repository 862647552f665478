# Zenith-ICAL GDS merge

import glob
import os
import re
import sys

import klayout.db as db

platform, def_path, gds_path = sys.argv[1:4]

# Memories without a drawn view stay empty cells
allowed_empty = re.compile(r"fake.*")

# Read the DEF with the platform's layer map
# The technology file names its LEF relative to the DEF's folder, so every
# LEF is given here with its full path instead.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(lef_dir, name + ".lef") for name in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32")]
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"read {def_path}: top cell {top.name}, {layout.cells()} cells")

# Collect the cell masters
masters = set()
for lef in lef_files:
    with open(lef) as source:
        masters.update(re.findall(r"^MACRO\s+(\S+)", source.read(), re.MULTILINE))

# Read the cells' drawn views
cells = db.Layout()
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    cells.read(gds)
    print(f"read {gds}")

# Replace each abstract with its drawn view
replaced = 0
empty = []
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in masters:
        continue
    drawn = cells.cell(cell.name)
    cell.clear()
    if drawn is None:
        (empty if allowed_empty.fullmatch(cell.name) else missing).append(cell.name)
        continue
    cell.copy_tree(drawn)
    replaced += 1
if missing:
    sys.exit(f"no drawn view for {', '.join(sorted(missing))}")
print(f"replaced {replaced} cells; left empty: {', '.join(sorted(empty)) or 'none'}")

# Write with zero dates
# The library and structure headers would otherwise carry the time of
# writing, and a rebuild of the same layout would not repeat byte for byte.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_path, save_options)
print(f"wrote {gds_path}")
