# Picture of a placed block for the run records, from the boxes that flow/boxes.tcl writes
# klayout -zz -rd boxes=FILE -rd image=PNG -rd width=N -r flow/image.py
import pya

colors = {"die": 0x000000, "macro": 0x8080a0, "cell": 0x2050c0, "tap": 0xa0c0a0, "pin": 0xd02020}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colors, 1)}

with open(boxes) as listing:
    for line in listing:
        kind, *coords = line.split()
        x0, y0, x1, y1 = (round(float(value) / layout.dbu) for value in coords)
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("placed").cell_index(), index)
for kind, color in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colors).index(kind) + 1}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.transparent = kind == "die"
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
bbox = layout.top_cell().bbox()
scale = int(width) / bbox.width()
view.save_image(image, int(width), int(bbox.height() * scale))
