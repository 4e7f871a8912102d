# Draws the cells by unit or the clock trees from the lines of unit_dump.tcl (klayout -zz -r).
import re
import pya

UNITS = [
    ("u_req_cdc", "request FIFO", 0x1f77b4),
    ("u_lookup", "tag lookup", 0xff7f0e),
    ("u_track", "tracking", 0xd62728),
    ("u_buffer", "line buffer", 0x2ca02c),
    ("u_bop", "BOP prefetcher", 0x9467bd),
    ("u_spp", "SPP prefetcher", 0x8c564b),
    ("u_cand", "candidates", 0xe377c2),
    ("u_tuner", "tuner", 0xbcbd22),
    ("u_sched", "scheduler", 0x17becf),
    ("u_return", "controller return", 0xff9896),
    ("u_rsp_cdc", "response FIFO", 0xaec7e8),
    ("u_csr", "AXI and registers", 0x98df8a),
    ("u_clk_rst", "clocks and resets", 0x393b79),
]
TREES = [
    ("core_clk", 0x1f4e9a, 0xb4cbe8),
    ("lnk_clk", 0xc0392b, 0xf4c0ba),
    ("ctl_clk", 0x1e8449, 0xa9dcb4),
]
MACRO_ROLES = {
    "fakeram7_256x256": "line SRAM",
    "fakeram7_64x256": "tag SRAM",
    "fakeram7_256x32": "SPP signature",
    "fakeram_256x64": "SPP pattern",
    "fakeram7_128x64": "Q-table",
    "fakeregfile_64x64": "rsp FIFO",
}
LEGEND_WIDTH = 80.0
TITLE_HEIGHT = 10.0
CAPTION_HEIGHT = 13.0
TEXT_SIZE = 2.2


def macro_label(name, master):
    role = MACRO_ROLES.get(master, master)
    half = re.search(r"u_line_(low|high)", name)
    bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
    if half:
        return f"{role} {half.group(1)}"
    if bank:
        return f"{role} {bank.group(1)}"
    return role


# DATA
die = None
cells = {}
macros = []
clock_cells = []
clock_nets = []
roots = []
with open(data) as handle:
    for line in handle:
        fields = line.split()
        kind = fields[0]
        if kind == "die":
            die = [float(value) for value in fields[1:5]]
        elif kind == "cell":
            cells.setdefault(fields[1], []).append([float(value) for value in fields[2:6]])
        elif kind == "macro":
            macros.append((fields[1], fields[2], [float(value) for value in fields[3:7]]))
        elif kind == "clockcell":
            clock_cells.append((fields[1], fields[2], [float(value) for value in fields[3:7]]))
        elif kind == "clocknet":
            clock_nets.append((fields[1], fields[2], [float(value) for value in fields[3:7]]))
        elif kind == "root":
            roots.append((fields[1], float(fields[2]), float(fields[3])))
if picture not in ("units", "clocks"):
    raise RuntimeError(f"unknown picture {picture}")
if die is None or not macros or (picture == "units" and not cells) or (picture == "clocks" and not roots):
    raise RuntimeError(f"{data}: incomplete picture data")

# LAYOUT
# Layers are drawn in the order in which they are made, so labels and their backgrounds come last.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pfc")
styles = []
notes = []


def layer(colour, fill=True, frame=None, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, colour, fill, colour if frame is None else frame, width))
    return top.shapes(index)


def dbox(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


def square(x, y, half):
    return pya.DBox(x - half, y - half, x + half, y + half)


def ring(x, y, half):
    corners = [(x - half, y - half), (x + half, y - half), (x + half, y + half), (x - half, y + half), (x - half, y - half)]
    return pya.DPath([pya.DPoint(cx, cy) for cx, cy in corners], 0)


def text_length(string, size):
    return 0.8 * size * len(string)


def note(string, x, y, size=TEXT_SIZE, rotate=False, centre=False, backed=False):
    notes.append((string, x, y, size, rotate, centre, backed))


width_um = die[2] - die[0]
height_um = die[3] - die[1]
legend_x = die[2] + 6.0
entries = []
layer(0x000000, fill=False).insert(dbox(*die))

if picture == "units":
    title = f"pfc standard cells by unit, run {run}"
    caption = [
        "Cells whose names begin with a unit instance (u_track.) take its colour. Every other cell takes the unit most",
        "common among its nearest named cells, counted in steps through signal nets of up to 40 pins.",
    ]
    known = [unit for unit, _, _ in UNITS]
    for unit, role, colour in UNITS:
        boxes = cells.get(unit, [])
        shapes = layer(colour)
        for box in boxes:
            shapes.insert(dbox(*box))
        entries.append(("box", colour, f"{unit}  {role}  {len(boxes):,}"))
    others = [box for unit, boxes in cells.items() if unit not in known + ["clock"] for box in boxes]
    shapes = layer(0xb0b0b0)
    for box in others:
        shapes.insert(dbox(*box))
    entries.append(("box", 0xb0b0b0, f"no unit reached  {len(others):,}"))
    clock_boxes = cells.get("clock", [])
    shapes = layer(0x000000)
    for box in clock_boxes:
        shapes.insert(dbox(*box))
    entries.append(("box", 0x000000, f"clock buffers and gates  {len(clock_boxes):,}"))
    macro_style = layer(0xf4f4f4, frame=0x000000, width=2)
    macro_backed = False
else:
    title = f"pfc clock trees, run {run}"
    caption = [
        "Each tree is followed from its root mux through buffers and clock gates to the clock pins. Nets are drawn as",
        "straight lines from the driver pin to each load pin, dark between clock cells and light to registers and macros.",
    ]
    macro_style = layer(0xffffff, fill=False, frame=0x808080, width=1)
    macro_backed = True
    for tree, dark, light in TREES:
        shapes = layer(light, fill=False)
        for name, level, (x0, y0, x1, y1) in clock_nets:
            if name == tree and level == "leaf":
                shapes.insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 0))
    for tree, dark, light in TREES:
        shapes = layer(dark, fill=False)
        for name, level, (x0, y0, x1, y1) in clock_nets:
            if name == tree and level == "trunk":
                shapes.insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 0))
    for tree, dark, light in TREES:
        buffers = layer(dark)
        gates = layer(0xffffff, frame=dark)
        counts = {"buffer": 0, "gate": 0}
        for name, kind, (x0, y0, x1, y1) in clock_cells:
            if name == tree:
                counts[kind] += 1
                half = max(0.5, (x1 - x0) / 2)
                (buffers if kind == "buffer" else gates).insert(square((x0 + x1) / 2, (y0 + y1) / 2, half))
        entries.append(("box", dark, f"{tree}  {counts['buffer']:,} buffers, {counts['gate']:,} gates"))
    entries.append(("box", 0x404040, "clock buffer"))
    entries.append(("hollow", 0x404040, "clock gate"))
    entries.append(("ring", 0x404040, "root mux"))

    # Roots that lie close together are labelled above and below.
    for order, (name, x, y) in enumerate(sorted(roots, key=lambda root: root[2])):
        dark = dict((tree, colour) for tree, colour, _ in TREES).get(name, 0x000000)
        layer(dark, fill=False, width=3).insert(ring(x, y, 1.8))
        if order == 0:
            note(f"{name} root", x + 4.0, y - 5.0, backed=True)
        else:
            note(f"{name} root", max(die[0] + 1.0, x - 8.0), y + 3.0, backed=True)

for name, master, box in macros:
    macro_style.insert(dbox(*box))
    label = macro_label(name, master)
    narrow = text_length(label, TEXT_SIZE) > box[2] - box[0] - 1.0
    note(label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, rotate=narrow, centre=True, backed=macro_backed)

# TITLE, LEGEND AND CAPTION
note(title, die[0], die[3] + 4.0, size=4.0)
for row, (symbol, colour, label) in enumerate(entries):
    y = die[3] - 6.0 - row * 6.0
    if symbol == "box":
        layer(colour).insert(dbox(legend_x, y, legend_x + 4.0, y + 4.0))
    elif symbol == "hollow":
        layer(0xffffff, frame=colour).insert(dbox(legend_x, y, legend_x + 4.0, y + 4.0))
    else:
        layer(colour, fill=False, width=3).insert(ring(legend_x + 2.0, y + 2.0, 2.0))
    note(label, legend_x + 6.0, y + 0.8)
note(f"die {width_um:.2f} x {height_um:.2f} um", legend_x, die[1] + 1.0)
for row, line in enumerate(caption):
    note(line, die[0], die[1] - 5.0 - row * 4.0)

# A backed label gets a white box of its estimated size, so that it stays legible over nets.
# The label layer's frame colour paints a dot at each text's origin, so it is white.
backgrounds = layer(0xffffff)
labels = layer(0x000000, frame=0xffffff)
for string, x, y, size, rotate, centre, backed in notes:
    item = pya.DText(string, pya.DTrans(1 if rotate else 0, False, x, y))
    item.size = size
    if centre:
        item.halign = pya.HAlign.HAlignCenter
        item.valign = pya.VAlign.VAlignCenter
    labels.insert(item)
    if backed:
        length = text_length(string, size) + 0.6
        depth = 1.2 * size + 0.4
        box = dbox(-length / 2, -depth / 2, length / 2, depth / 2) if centre else dbox(-0.3, -0.3, length, depth - 0.3)
        if rotate:
            box = box.transformed(pya.DCplxTrans(1.0, 90, False, 0, 0))
        backgrounds.insert(box.moved(x, y))

# PICTURE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "pfc"
for index, colour, fill, frame, line_width in styles:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = 0 if fill else 1
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

extent = dbox(die[0] - 2.0, die[1] - CAPTION_HEIGHT, die[2] + LEGEND_WIDTH, die[3] + TITLE_HEIGHT)
pixels = int(globals().get("width", 1000))
view.zoom_box(extent)
view.save_image(output, pixels, round(pixels * extent.height() / extent.width()))
