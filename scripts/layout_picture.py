import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, picture_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

colours = {
    "die": 0x202020,
    "macro": 0x808080,
    "u_hit_writer": 0xd62728,
    "u_seed_former": 0xff7f0e,
    "u_seed_queue": 0xbcbd22,
    "u_feeder": 0x1f77b4,
    "u_collector": 0x2ca02c,
    "u_apb_regs": 0x9467bd,
    "u_link": 0x17becf,
    "u_road_buffer": 0x8c564b,
    "u_kf_pipe": 0xe377c2,
    "base": 0xd0d0d0,
    "eco": 0xd62728,
}

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
layers = {}
die = None
for line in open(boxes_path):
    fields = line.split()
    group = fields[0]
    x0, y0, x1, y1 = (float(value) for value in fields[1:5])
    if group == "die":
        die = (x0, y0, x1, y1)
        continue
    if group not in colours:
        group = "other"
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    top.shapes(layers[group]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
for group, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colours.get(group, 0xc0c0c0)
    properties.frame_color = colours.get(group, 0xc0c0c0)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
if die:
    view.zoom_box(db.DBox(*die))
else:
    view.zoom_fit()
height = int(width * (die[3] - die[1]) / (die[2] - die[0])) if die else width
view.save_image(picture_path, width, height)
