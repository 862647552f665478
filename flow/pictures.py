# Zenith-ICAL layout pictures

import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

platform, shapes_path, gds_path, picture_dir = sys.argv[1:5]
width = 1000
os.makedirs(picture_dir, exist_ok=True)


def save(view, box, path):
    view.zoom_box(box)
    height = round(width * box.height() / box.width())
    view.save_image(path, width, height)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"could not write {path}")
    print(f"wrote {path}, {width} x {height} pixels, {os.path.getsize(path) // 1024} kB")


# Styles of the placement picture, in drawing order
# Each entry is colour, dither pattern (0 solid, 3 sparse dots) and legend
# text. Outlines are drawn as rings, because the view has no hollow fill.
styles = {
    "strap_M7": (0xc0c0c0, 3, None),
    "strap_M8": (0xc0c0c0, 3, None),
    "strap_M9": (0xc0c0c0, 3, "M7 to M9 supply straps"),
    "lane_even": (0x2f6fd0, 0, "lanes (alternate strips)"),
    "lane_odd": (0x7fb0f0, 0, None),
    "fold": (0x30b050, 0, "fold unit"),
    "engines": (0xe08020, 0, "despread engines"),
    "tracker": (0xc03030, 0, "tracker"),
    "config": (0xa040c0, 0, "configuration"),
    "ring": (0x502090, 0, "ring node"),
    "clocks": (0x101010, 0, "clocks and clock tree"),
    "other": (0x9a9a9a, 0, "other logic and buffers"),
    "strip": (0x404040, 0, None),
    "core": (0x606060, 0, None),
    "die": (0x000000, 0, None),
    "halo": (0x505050, 0, "memory halos"),
    "macro": (0xc8c8a0, 0, "memories"),
    "pin_west": (0x00a0a0, 0, "pins, west edge"),
    "pin_east": (0xd000d0, 0, "pins, east edge"),
    "pin_north": (0xd0a000, 0, "pins, north edge"),
    "spare": (0x90ff00, 0, "spare cells (drawn enlarged)"),
}

# Read the shapes
# Pins are drawn as bars outside the die, so that they cover no cell.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("zenith_ical_placement")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}
outlines = {"strip", "core", "die", "halo"}


def insert(kind, box):
    if kind in outlines:
        inner = box.enlarged(-0.2, -0.2)
        box = db.Region(box.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
    top.shapes(layers[kind]).insert(box)


die = None
with open(shapes_path) as source:
    for row in csv.DictReader(source):
        x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
        kind = row["kind"]
        if kind == "pin_west":
            x0, x1 = x0 - 3.0, x0
        elif kind == "pin_east":
            x0, x1 = x1, x1 + 3.0
        elif kind == "pin_north":
            y0, y1 = y1, y1 + 3.0
        if kind == "spare":
            x0, y0, x1, y1 = x0 - 0.3, y0 - 0.4, x1 + 0.3, y1 + 0.4
        if kind.startswith("pin_"):
            y0, y1 = min(y0, (y0 + y1) / 2 - 0.1), max(y1, (y0 + y1) / 2 + 0.1)
        insert(kind, db.DBox(x0, y0, x1, y1))
        if kind == "die":
            die = db.DBox(x0, y0, x1, y1)
if die is None:
    sys.exit(f"no die in {shapes_path}")

# Add the legend below the die
# Each entry is a swatch on its own layer and a text on the die layer.
text_size = die.height() * 0.03
entries = [(kind, style[2]) for kind, style in styles.items() if style[2]]
columns = 3
column_width = die.width() / columns
for index, (kind, text) in enumerate(entries):
    x = die.left + (index % columns) * column_width
    y = die.bottom - 6.0 - (index // columns) * 1.8 * text_size
    insert(kind, db.DBox(x, y, x + 1.5 * text_size, y + text_size))
    top.shapes(layers["die"]).insert(db.DText(text, db.DTrans(db.DVector(x + 2.0 * text_size, y))))
rows = (len(entries) + columns - 1) // columns
frame = db.DBox(die.left - 6.0, die.bottom - 8.0 - rows * 1.8 * text_size, die.right + 6.0, die.top + 6.0)

# Draw the placement
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", f"{text_size:.3f}")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.max_hier_levels = 1
for kind, (colour, dither, text) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[kind]).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
save(view, frame, os.path.join(picture_dir, "placement.png"))

# Draw the routing
# Only M4 and above and the supply straps are shown, since M1 to M3,
# the cell outlines and text only cover the rest at this scale.
view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier_levels = 1
colours = {40: 0x3060ff, 50: 0x20c040, 60: 0xff8020, 70: 0xd040d0, 80: 0x808080, 90: 0xe0e0e0}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    layer = properties.source_layer
    properties.visible = properties.source_datatype == 0 and layer in colours
    if properties.visible:
        properties.fill_color = colours[layer]
        properties.frame_color = colours[layer]
        properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
save(view, view.active_cellview().cell.dbbox(), os.path.join(picture_dir, "routed.png"))
