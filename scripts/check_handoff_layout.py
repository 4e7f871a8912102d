import re
import sys

import klayout.db as db

lef_path, gds_path = sys.argv[1:]
failures = []

# LEF
text = open(lef_path).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    sys.exit("check_handoff_layout: no SIZE in the LEF")
lef_outline = (0, 0, round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
lef_pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    layer = None
    for line in body.splitlines():
        layer_match = re.match(r"\s*LAYER\s+(\w+)\s*;", line)
        rect_match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if layer_match:
            layer = layer_match.group(1)
        elif rect_match:
            corners = tuple(round(float(value) * 1000) for value in rect_match.groups())
            lef_pins.setdefault(name, set()).add((layer, corners))
if not lef_pins:
    sys.exit("check_handoff_layout: no pin in the LEF")

# GDS
# Metal Mn is GDS layer 10n, its pin shapes datatype 251 and its labels datatype 2.
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
scale = layout.dbu * 1000
boundary = layout.find_layer(235, 0)
box = top.bbox_per_layer(boundary) if boundary is not None else top.bbox()
gds_outline = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
gds_shapes = set()
gds_labels = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer % 10 or not 10 <= info.layer <= 90:
        continue
    layer = f"M{info.layer // 10}"
    for shape in top.shapes(index).each():
        if info.datatype == 251 and shape.is_box():
            corners = shape.box
            gds_shapes.add((layer, tuple(round(value * scale) for value in (corners.left, corners.bottom, corners.right, corners.top))))
        elif info.datatype == 2 and shape.is_text():
            gds_labels.append((shape.text.string, layer, shape.text.x * scale, shape.text.y * scale))

# COMPARISON
if lef_outline != gds_outline:
    failures.append(f"outline: LEF {lef_outline}, GDS {gds_outline} (nm)")
lef_shapes = set().union(*lef_pins.values())
for layer, corners in sorted(lef_shapes - gds_shapes):
    failures.append(f"LEF pin shape with no GDS pin shape: {layer} {corners}")
for layer, corners in sorted(gds_shapes - lef_shapes):
    failures.append(f"GDS pin shape with no LEF pin shape: {layer} {corners}")
labelled = set()
for name, layer, x, y in gds_labels:
    shapes = lef_pins.get(name, set())
    if not any(shape_layer == layer and c[0] <= x <= c[2] and c[1] <= y <= c[3] for shape_layer, c in shapes):
        failures.append(f"GDS label {name} on {layer} at ({x:.0f}, {y:.0f}) nm lies on no LEF shape of that pin")
    labelled.add(name)
for name in sorted(set(lef_pins) - labelled):
    failures.append(f"LEF pin {name} has no GDS label")

for failure in failures[:20]:
    print("FAIL", failure)
print(f"RESULT layout outline {lef_outline[2] / 1000} x {lef_outline[3] / 1000} um, {len(lef_pins)} pins, "
      f"{len(lef_shapes)} pin shapes, {len(failures)} differences from the GDS")
sys.exit(1 if failures else 0)
