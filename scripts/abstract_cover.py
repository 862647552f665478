# Zenith-ICAL abstract cover check

import argparse
import glob
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--abstract", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--move", metavar="NET:LAYER:DX:DY")
args = parser.parse_args()

metals = [f"M{number}" for number in range(1, 8)]
cuts = [f"V{number}" for number in range(1, 7)]
gds_layers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70,
              "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
band_um = 1.0


def fail(text):
    print(f"abstract cover: {text}")
    print("ABSTRACT COVER FAIL")
    sys.exit(1)


# Read the abstract's die, obstructions and pin shapes
# Every line inside the macro must parse, so that a shape the check does
# not understand stops it.
die = None
obstructions = {}
pins = {}
pin_name = None
port_layer = None
in_obs = False
obs_layer = None
in_supply = False
with open(args.abstract) as source:
    for line_number, line in enumerate(source, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        size = re.fullmatch(r"SIZE (\S+) BY (\S+) ;", text)
        if size:
            die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
            continue
        pin = re.match(r"PIN (\S+)( DIRECTION \S+ ;)?(.*)$", text)
        if pin:
            pin_name = pin.group(1)
            in_supply = False
            rest = pin.group(3).strip()
            if not rest:
                in_supply = True
                continue
            body = re.fullmatch(r"PORT (.*) END END " + re.escape(pin_name), rest)
            if not body:
                fail(f"{args.abstract}:{line_number}: pin line not understood")
            for layer, rects in re.findall(r"LAYER (\S+) ;((?: RECT \S+ \S+ \S+ \S+ ;)+)", " " + body.group(1)):
                for rect in re.findall(r"RECT (\S+) (\S+) (\S+) (\S+) ;", rects):
                    pins.setdefault(pin_name, {}).setdefault(layer, []).append(tuple(map(float, rect)))
            parsed = re.sub(r"LAYER \S+ ;((?: RECT \S+ \S+ \S+ \S+ ;)+)", "", " " + body.group(1)).strip()
            if parsed:
                fail(f"{args.abstract}:{line_number}: pin shapes not understood: {parsed}")
            pin_name = None
            continue
        if in_supply:
            if text.startswith("END "):
                in_supply = False
            continue
        if text == "OBS":
            in_obs = True
            continue
        if in_obs:
            if text == "END":
                in_obs = False
                continue
            shape = re.fullmatch(r"LAYER (\S+) ; RECT (\S+) (\S+) (\S+) (\S+) ;", text)
            if not shape:
                fail(f"{args.abstract}:{line_number}: obstruction not understood")
            obstructions.setdefault(shape.group(1), []).append(tuple(map(float, shape.groups()[1:])))
            continue
        if re.fullmatch(r"(VERSION .*|BUSBITCHARS .*|DIVIDERCHAR .*|UNITS|DATABASE MICRONS .*|END UNITS|MACRO \S+|"
                        r"CLASS BLOCK ;|ORIGIN 0 0 ;|FOREIGN \S+ 0 0 ;|END \S+|END LIBRARY)", text):
            continue
        fail(f"{args.abstract}:{line_number}: line not understood")
if die is None or not pins or not obstructions:
    fail(f"{args.abstract}: no die, pins or obstructions")
print(f"abstract {args.abstract}: {len(pins)} signal pins, obstructions on {len(obstructions)} layers")

# Read the layout
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu


def box(rect):
    return db.Box(*[round(value / dbu) for value in rect])


die_box = box(die)
band = db.Region(die_box) - db.Region(die_box.enlarged(-round(band_um / dbu), -round(band_um / dbu)))

# Find each layer's open area
# The chip's router may route wherever the abstract neither obstructs nor
# has a pin, so the check covers what lies outside the obstructions.
open_area = {}
for metal in metals:
    covered = db.Region()
    for rect in obstructions.get(metal, []):
        covered.insert(box(rect))
    open_area[metal] = db.Region(die_box) - covered
    print(f"{metal}: open area {open_area[metal].area() * dbu * dbu:.3f} um2")


# Collect a layer's shapes near the die edge, flat
# Pin shapes stand on a datatype of their own, and count as metal too.
def band_shapes(name):
    region = db.Region()
    for datatype in (0, 251):
        index = layout.find_layer(gds_layers[name], datatype)
        if index is not None:
            region.insert(db.RecursiveShapeIterator(layout, top, index, band, True))
    return region


metal_shapes = {metal: band_shapes(metal) for metal in metals}
cut_shapes = {cut: band_shapes(cut) for cut in cuts}
for metal in metals:
    metal_shapes[metal] &= band

# Move one net's metal for the bad case
moved = None
if args.move:
    moved_net, moved_layer, move_x, move_y = args.move.split(":")
    moved = (moved_net, moved_layer, db.Vector(round(float(move_x) / dbu), round(float(move_y) / dbu)))

# Name the metal by net from the routed DEF
# Wires and pins carry their net there, while vias and cells do not, so a
# connected piece takes the names of the wires and pins that it touches,
# and the cuts join the pieces across layers.
technology = db.Technology()
technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = os.path.join(args.platform, "lef")
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(lef_dir, name + ".lef") for name in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32")]
config.read_lef_with_def = False
config.produce_net_names = True
config.net_property_name = "NET"
options.lefdef_config = config
routed = db.Layout()
routed.read(args.def_path, options)
routed_top = routed.top_cell()
scale = routed.dbu / dbu
named = {metal: {} for metal in metals}
routed_band = band.transformed(db.ICplxTrans(1.0 / scale))
for metal in metals:
    for datatype in (0, 251):
        index = routed.find_layer(gds_layers[metal], datatype)
        if index is None:
            continue
        for shape in routed_top.shapes(index).each_overlapping(routed_band.bbox()):
            net = shape.property("NET")
            if net is None or not shape.polygon:
                continue
            polygon = shape.polygon.transformed(db.ICplxTrans(scale))
            named[metal].setdefault(net, db.Region()).insert(polygon)

# Join the pieces into nets
pieces = []
for metal in metals:
    for polygon in metal_shapes[metal].merged().each():
        pieces.append((metal, db.Region(polygon)))
parent = list(range(len(pieces)))


def root(index):
    while parent[index] != index:
        parent[index] = parent[parent[index]]
        index = parent[index]
    return index


# Index the pieces by grid square, for the lookups below
grid = round(1.0 / dbu)


def squares(bbox):
    for x in range(bbox.left // grid, bbox.right // grid + 1):
        for y in range(bbox.bottom // grid, bbox.top // grid + 1):
            yield x, y


index_by_square = {}
for index, (metal, region) in enumerate(pieces):
    for square in squares(region.bbox()):
        index_by_square.setdefault((metal, square), []).append(index)


def nearby(metal, bbox):
    found = set()
    for square in squares(bbox):
        found.update(index_by_square.get((metal, square), []))
    return [index for index in sorted(found) if pieces[index][1].bbox().overlaps(bbox)]


for number, cut in enumerate(cuts, 1):
    below, above = f"M{number}", f"M{number + 1}"
    for via in cut_shapes[cut].merged().each():
        via_region = db.Region(via)
        candidates = nearby(below, via.bbox()) + nearby(above, via.bbox())
        touched = [index for index in candidates if not (pieces[index][1] & via_region).is_empty()]
        for index in touched[1:]:
            parent[root(index)] = root(touched[0])
names = {}
for metal in metals:
    for net, net_region in named[metal].items():
        for polygon in net_region.each():
            for index in nearby(metal, polygon.bbox()):
                if root(index) in names and net in names[root(index)]:
                    continue
                if not (pieces[index][1] & db.Region(polygon)).is_empty():
                    names.setdefault(root(index), set()).add(net)

# Check the open metal against the pins of its net
# Each piece of metal in an open area must lie inside a pin shape of its
# own net on that layer. A piece of no net, or of two, fails as well.
failures = []
checked = 0
for index, (metal, region) in enumerate(pieces):
    exposed = region & open_area[metal]
    if exposed.is_empty():
        continue
    checked += 1
    nets = sorted(names.get(root(index), set()))
    if moved and nets == [moved[0]] and metal == moved[1]:
        exposed = exposed.moved(moved[2]) & open_area[metal]
    if len(nets) != 1:
        failures.append((metal, ",".join(nets) or "no net", exposed.bbox(), "metal of " + (" and ".join(nets) if nets else "no net")))
        continue
    cover = db.Region()
    for rect in pins.get(nets[0], {}).get(metal, []):
        cover.insert(box(rect))
    outside = exposed - cover
    if not outside.is_empty():
        reason = "no pin shape on this layer" if cover.is_empty() else f"{outside.area() * dbu * dbu * 1e6:.0f} nm2 outside the pin shapes"
        failures.append((metal, nets[0], outside.bbox(), reason))

# Report each failing shape
with open(args.report, "w") as report:
    report.write("layer,net,xmin,ymin,xmax,ymax,reason\n")
    for metal, net, bbox, reason in failures:
        report.write(f"{metal},{net},{bbox.left * dbu:.4f},{bbox.bottom * dbu:.4f},{bbox.right * dbu:.4f},{bbox.top * dbu:.4f},{reason}\n")
failed_nets = sorted({net for metal, net, bbox, reason in failures})
print(f"{checked} pieces of metal reach an open area; {len(failures)} lie outside the pin shapes of their net, on {len(failed_nets)} nets")
for metal, net, bbox, reason in failures[:10]:
    print(f"  {metal} {net} at ({bbox.left * dbu:.3f}, {bbox.bottom * dbu:.3f}) ({bbox.right * dbu:.3f}, {bbox.top * dbu:.3f}): {reason}")
if checked == 0:
    fail("no metal reaches an open area, so the pins were not found")
if failures:
    fail(f"{len(failures)} shapes in open areas, listed in {args.report}")
print("ABSTRACT COVER PASS")
