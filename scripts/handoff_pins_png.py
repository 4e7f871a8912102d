# Draws the hand-off LEF's pins by interface and layer around the outline (klayout -zz -r).
import re

import pya

GROUPS = [("lnk_req", 0x1f77b4), ("lnk_rsp", 0xff7f0e), ("mc_req", 0x2ca02c), ("mc_rsp", 0xd62728),
          ("axi", 0x9467bd), ("scan", 0x8c564b), ("clock, reset, mode", 0x17becf)]
LAYER_ROW = {"M4": 0, "M6": 1, "M5": 0, "M7": 1}


def group_of(name):
    for prefix in ("lnk_req", "lnk_rsp", "mc_req", "mc_rsp", "axi", "scan"):
        if name.startswith(prefix):
            return prefix
    return "clock, reset, mode"


text = open(lef_path).read()
width, height = (float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
pins = []
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    layer = re.search(r"LAYER\s+(\w+)", body).group(1)
    for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body):
        pins.append((name, layer, [float(value) for value in rect]))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pfc")
layers = {"outline": layout.layer(1, 0), "VDD": layout.layer(2, 0), "VSS": layout.layer(3, 0), "text": layout.layer(4, 0)}
for number, (group, colour) in enumerate(GROUPS):
    layers[group] = layout.layer(10 + number, 0)


def box(left, bottom, right, top_edge):
    return pya.Box(round(left * 1000), round(bottom * 1000), round(right * 1000), round(top_edge * 1000))


def label(string, x, y, size=4.0):
    top.shapes(layers["text"]).insert(pya.Text(string, pya.Trans(round(x * 1000), round(y * 1000)), round(size * 1000), -1))


# OUTLINE AND SUPPLY PINS
top.shapes(layers["outline"]).insert(box(0, 0, width, height))
# Each signal pin is drawn as a bar outside its edge, 3 um long, the first row for M4 or M5 and the second,
# further out, for M6 or M7.
for name, layer, (left, bottom, right, top_edge) in pins:
    if name in ("VDD", "VSS"):
        top.shapes(layers[name]).insert(box(left, bottom, right, top_edge))
        continue
    offset = 2 + 5 * LAYER_ROW[layer]
    if left <= 0.001:
        shape = box(-offset - 3, bottom - 0.15, -offset, top_edge + 0.15)
    elif bottom <= 0.001:
        shape = box(left - 0.15, -offset - 3, right + 0.15, -offset)
    else:
        shape = box(left - 0.15, height + offset, right + 0.15, height + offset + 3)
    group = group_of(name)
    top.shapes(layers[group]).insert(shape)

# LEGEND
for number, (group, colour) in enumerate(GROUPS):
    y = height - 12 - 11 * number
    top.shapes(layers[group]).insert(box(width + 12, y, width + 20, y + 6))
    label(group, width + 24, y)
label("inner row M5, outer row M7", 20, height + 17)
label("inner row M5, outer row M7", 20, -22)
label("inner row M4", -68, height - 6)
label("outer row M6", -68, height - 14)
label("VDD and VSS straps on M9", 60, height / 2)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "4")
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "pfc"
fills = {"outline": (0x000000, 1, 2), "VDD": (0xe0e0e0, 0, 0), "VSS": (0xb0b0b0, 0, 0), "text": (0x000000, 1, 1)}
for group, colour in GROUPS:
    fills[group] = (colour, 0, 0)
for name, layer in layers.items():
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}"
    colour, pattern, frame = fills[name]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = frame
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(-75, -30, width + 90, height + 30))
view.save_image(output_path, 1400, 940)
