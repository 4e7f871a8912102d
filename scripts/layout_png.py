# Draws the placed block by unit from the CSV of layout_dump.tcl (klayout -zz -r).
import csv
import pya

UNITS = ["u_req_cdc", "u_rsp_cdc", "u_lookup", "u_track", "u_buffer", "u_return", "u_sched",
         "u_bop", "u_spp", "u_cand", "u_tuner", "u_csr", "u_clk_rst"]
COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x7f7f7f, 0xbcbd22, 0x17becf, 0xaec7e8, 0xffbb78, 0x98df8a]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pfc")
layers = {}
for number, name in enumerate(["die", "macro", "other"] + UNITS):
    layers[name] = layout.layer(number + 1, 0, name)


def box(row):
    return pya.Box(*[round(float(value) * 1000) for value in row[2:6]])


with open(input_path) as handle:
    for row in csv.reader(handle):
        kind = row[0]
        if kind not in layers:
            kind = "other"
        top.shapes(layers[kind]).insert(box(row))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "pfc"

fills = {"die": (0x000000, 1), "macro": (0x404040, 0), "other": (0xc8c8c8, 0)}
for name, colour in zip(UNITS, COLOURS):
    fills[name] = (colour, 0)
for name, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layers[name] + 1}/0"
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}"
    colour, pattern = fills[name]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 1
    if name == "die":
        properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
pixels = int(width)
view.save_image(output_path, pixels, pixels * 2 // 3)
