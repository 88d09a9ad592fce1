# Pin plan picture of a level from the listing of flow/pin_plan.tcl: the die with its macros and
# every signal pin coloured by group, then magnified windows of the pin edges beside it.
# klayout -zz -rd listing=FILE -rd design=tns_top|tns_part -rd image=PNG -rd width=N -r flow/pin_plan.py
import re
import pya

groups = {
    "tns_top": [
        (r"in_data\[(\d+)\]", "in_data lane {lane}", None),
        (r"in_(valid|ready)$", "in_valid, in_ready", 0x000000),
        (r"out_", "out_*", 0x20a020),
        (r"scan_", "scan", 0xe08000),
        (r".*", "clk, reset, TAP, test", 0x2060e0),
    ],
    "tns_part": [
        (r"req_", "req_*", 0xd02020),
        (r"res_", "res_*", 0x20a020),
        (r"bist_", "bist_*", 0x9040c0),
        (r"scan_", "scan", 0xe08000),
        (r".*", "clk, reset, test", 0x2060e0),
    ],
}[design]
windows = {
    # region (um) and magnification along x and y; the windows stand to the right of the die,
    # one above the other: the spine's foot, its head, and the south-west corner where rows land
    # when the spine's tracks run out
    "tns_top": [((155.0, -0.5, 220.0, 4.0), (6.0, 30.0), "spine foot, x 155-220 um"),
                ((155.0, 978.3, 220.0, 983.3), (6.0, 30.0), "spine head, x 155-220 um"),
                ((-0.5, -0.5, 64.5, 4.0), (6.0, 30.0), "south edge, x 0-65 um")],
    "tns_part": [((-0.5, 0.0, 1.0, 243.0), (40.0, 2.0), "west edge")],
}[design]
lane_colors = [0xd02020, 0xf06080, 0xa00060, 0xff9090]

die = None
macros = []
pins = []
with open(listing) as text:
    for line in text:
        kind, name, layer, *coords = line.split()
        box = tuple(float(value) for value in coords)
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.append(box)
        elif kind == "pin":
            pins.append((name, layer, box))
if die is None or not pins:
    raise RuntimeError("pin_plan: no die or no pins in " + listing)


def group_of(name):
    for pattern, label, color in groups:
        match = re.match(pattern, name)
        if match:
            if color is None:
                lane = int(match.group(1)) // 128
                return label.format(lane=lane), lane_colors[lane]
            return label, color
    raise RuntimeError("pin_plan: no group for " + name)


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pin_plan")
colors = {"die": 0x000000, "macro": 0xb0b0c0, "frame": 0x606060}
for name, _, _ in pins:
    label, color = group_of(name)
    colors.setdefault(label, color)
layers = {key: layout.layer(index, 0) for index, key in enumerate(colors, 1)}


def box_um(x0, y0, x1, y1):
    return pya.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))


def pin_shape(box, grow):
    # A pin drawn at least grow um across, so that it shows at the picture's scale
    x0, y0, x1, y1 = box
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    half_x, half_y = max((x1 - x0) / 2, grow / 2), max((y1 - y0) / 2, grow / 2)
    return cx - half_x, cy - half_y, cx + half_x, cy + half_y


width_um = die[2] - die[0]
height_um = die[3] - die[1]
top.shapes(layers["die"]).insert(box_um(*die))
for box in macros:
    top.shapes(layers["macro"]).insert(box_um(*box))
for name, _, box in pins:
    top.shapes(layers[group_of(name)[0]]).insert(box_um(*pin_shape(box, 1.5)))

# Magnified windows
x_at = die[2] + 0.08 * width_um
y_at = die[1]
for (wx0, wy0, wx1, wy1), (scale_x, scale_y), title in windows:
    def place(x, y):
        return x_at + (x - wx0) * scale_x, y_at + (y - wy0) * scale_y
    fx0, fy0 = place(wx0, wy0)
    fx1, fy1 = place(wx1, wy1)
    top.shapes(layers["frame"]).insert(pya.Path([pya.Point(*[round(v / layout.dbu) for v in p]) for p in
                                                 ((fx0, fy0), (fx1, fy0), (fx1, fy1), (fx0, fy1), (fx0, fy0))],
                                                round(0.6 / layout.dbu)))
    for box in [die] + macros:
        x0, y0, x1, y1 = max(box[0], wx0), max(box[1], wy0), min(box[2], wx1), min(box[3], wy1)
        if x0 < x1 and y0 < y1:
            top.shapes(layers["die" if box is die else "macro"]).insert(box_um(*place(x0, y0), *place(x1, y1)))
    for name, _, box in pins:
        x0, y0, x1, y1 = pin_shape(box, 0.4)
        if x1 > wx0 and x0 < wx1 and y1 > wy0 and y0 < wy1:
            top.shapes(layers[group_of(name)[0]]).insert(box_um(*place(max(x0, wx0), max(y0, wy0)), *place(min(x1, wx1), min(y1, wy1))))
    top.shapes(layers["frame"]).insert(pya.Text(title, pya.Trans(round(fx0 / layout.dbu), round((fy1 + 0.005 * height_um) / layout.dbu))))
    y_at = fy1 + 0.04 * height_um

# Legend: a swatch and the group's name for each group
legend_y = die[1] - 0.05 * height_um
for index, key in enumerate([key for key in colors if key not in ("die", "macro", "frame")]):
    x = die[0] + (index % 2) * 0.6 * width_um
    y = legend_y - (index // 2) * 0.03 * height_um
    top.shapes(layers[key]).insert(box_um(x, y, x + 0.04 * width_um, y + 0.015 * height_um))
    top.shapes(layers[key]).insert(pya.Text(key, pya.Trans(round((x + 0.05 * width_um) / layout.dbu), round(y / layout.dbu))))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(0.009 * height_um))
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("pin_plan").cell_index(), index)
for number, key in enumerate(colors, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colors[key]
    properties.frame_color = colors[key]
    properties.dither_pattern = 1 if key in ("die", "frame") else 0
    properties.transparent = key in ("die", "frame")
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
bbox = layout.top_cell().bbox()
view.save_image(image, int(width), int(bbox.height() * int(width) / bbox.width()))
print(f"pin_plan: {len(pins)} pins in {len(colors) - 3} groups")
