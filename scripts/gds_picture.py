import sys

import klayout.db as db
import klayout.lay as lay

gds_path, layer_properties, picture_path, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_path, True)
view.load_layer_props(layer_properties)
view.max_hier()

# The TopMetal mesh would cover the whole core, so it is hidden, and fill
# patterns blur at this scale, so every other layer is drawn as an outline.
top_metal = {125, 126, 133, 134}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.dither_pattern = 1
    if properties.source_layer in top_metal:
        properties.visible = False
    layer.next()

cell = view.cellview(index).layout().top_cell()
box = cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(picture_path, width, height)
