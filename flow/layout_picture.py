# Zenith-ICAL layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

platform, gds_path, png_path = sys.argv[1:4]
width = 900

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier_levels = 1

# Colour the upper routing layers and the supply straps
# M1 to M3, cell outlines and text are left out, since at this scale they
# only cover the rest.
colours = {40: 0x3060ff, 50: 0x20c040, 60: 0xff8020, 70: 0xd040d0, 80: 0x808080, 90: 0xe0e0e0}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    layer = properties.source_layer
    properties.visible = properties.source_datatype == 0 and layer in colours
    if properties.visible:
        properties.fill_color = colours[layer]
        properties.frame_color = colours[layer]
        properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = round(width * box.height() / box.width())
view.save_image(png_path, width, height)
print(f"wrote {png_path}, {width} x {height} pixels")
