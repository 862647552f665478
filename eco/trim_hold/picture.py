# Zenith-ICAL trim hold placement picture

import ast
import csv
import os
import sys

platform, shapes_path, gds_path, record_path, used_path, picture_dir = sys.argv[1:7]
pictures_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "pictures.py")
used_kind = "spare_used"
used_style = (0x00e0ff, 0, "spare cells used by the trim hold change")
os.makedirs(picture_dir, exist_ok=True)

# Read the used spares and their places from the spare stage's record
with open(used_path) as source:
    reader = csv.DictReader(source)
    if reader.fieldnames != ["instance", "master", "role"]:
        sys.exit(f"{used_path} does not begin with the header instance,master,role")
    used = [row["instance"] for row in reader]
places = {}
with open(record_path) as source:
    for row in csv.DictReader(source):
        places[row["instance"]] = (round(float(row["x_um"]), 3), round(float(row["y_um"]), 3))
unknown = [name for name in used if name not in places]
if unknown:
    sys.exit(f"not spares of the spare stage: {', '.join(unknown)}")
used_places = {places[name]: name for name in used}
print(f"{len(used)} used spares in {used_path}")

# Give the used spares a kind of their own
# The shapes carry no names, so a spare is known by its lower left corner,
# which is the place that the record gives.
adjusted_path = os.path.join(picture_dir, "shapes_used.csv")
found = set()
with open(shapes_path) as source, open(adjusted_path, "w", newline="") as target:
    reader = csv.DictReader(source)
    writer = csv.DictWriter(target, fieldnames=reader.fieldnames)
    writer.writeheader()
    for row in reader:
        corner = (round(float(row["x0"]), 3), round(float(row["y0"]), 3))
        if row["kind"] == "spare" and corner in used_places:
            row["kind"] = used_kind
            found.add(used_places[corner])
        writer.writerow(row)
missing = [name for name in used if name not in found]
if missing:
    sys.exit(f"no spare shape in {shapes_path} for {', '.join(missing)}")
print(f"wrote {adjusted_path} with {len(found)} shapes of kind {used_kind}")

# Add the kind to the release picture script
# The new style goes last, so the used spares are drawn over the other
# spares, and the used spares are enlarged wherever the other spares are.
with open(pictures_path) as source:
    tree = ast.parse(source.read(), pictures_path)
styles_found = 0
enlarged_found = 0
for node in ast.walk(tree):
    if isinstance(node, ast.Assign) and isinstance(node.value, ast.Dict) \
            and [getattr(target, "id", None) for target in node.targets] == ["styles"]:
        node.value.keys.append(ast.Constant(used_kind))
        node.value.values.append(ast.Tuple([ast.Constant(value) for value in used_style], ast.Load()))
        styles_found += 1
    if isinstance(node, ast.Compare) and isinstance(node.left, ast.Name) and node.left.id == "kind" \
            and len(node.ops) == 1 and isinstance(node.ops[0], ast.Eq) \
            and isinstance(node.comparators[0], ast.Constant) and node.comparators[0].value == "spare":
        node.ops = [ast.In()]
        node.comparators = [ast.Tuple([ast.Constant("spare"), ast.Constant(used_kind)], ast.Load())]
        enlarged_found += 1
if styles_found != 1 or enlarged_found != 1:
    sys.exit(f"{pictures_path} no longer has one styles table and one spare enlargement")
ast.fix_missing_locations(tree)

# Draw both pictures from the adjusted shapes
sys.argv = [pictures_path, platform, adjusted_path, gds_path, picture_dir]
exec(compile(tree, pictures_path, "exec"), {"__name__": "__main__", "__file__": pictures_path})
