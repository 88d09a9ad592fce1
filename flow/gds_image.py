# Picture of a routed block from its GDS, metal layers only, for the run records
# klayout -zz -rd gds=FILE -rd image=PNG -rd width=N [-rd skip="80 90"] -r flow/gds_image.py
# skip leaves out layers by GDS number, such as a supply mesh that would hide the rest.
import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")

# M1 to M9 and their vias in the platform's GDS numbering, lower layers fainter
colors = {19: 0x4060c0, 20: 0x40a040, 30: 0xc04040, 40: 0xc0a000, 50: 0x00a0a0, 60: 0xa040c0,
          70: 0x806040, 80: 0x808080, 90: 0x404040}
view.clear_layers()
skipped = {int(number) for number in globals().get("skip", "").split()}
for layer, color in colors.items():
    if layer in skipped:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 5 if layer < 60 else 2
    view.insert_layer(view.end_layers(), node)

top = view.active_cellview().cell
box = top.dbbox()
view.zoom_box(box)
height = int(int(width) * box.height() / box.width())
view.save_image(image, int(width), height)
print(f"gds_image: wrote {image}")
