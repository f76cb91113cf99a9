# Draws the boxes of scripts/layout_boxes.tcl into a PNG
# klayout -zz -r scripts/layout_picture.py -rd boxes=FILE -rd png=FILE [-rd width=900]
import pya

width_px = int(globals().get("width", "900"))
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {
    "die": layout.layer(1, 0),
    "cell": layout.layer(2, 0),
    "macro": layout.layer(3, 0),
}

with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
cellview = view.create_layout(False)
view.cellview(cellview).layout().assign(layout)
view.select_cell(view.cellview(cellview).layout().top_cell().cell_index(), cellview)
for kind, colour in (("die", 0x000000), ("cell", 0x3a7bd5), ("macro", 0xd55e00)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[kind]).layer}/0@{cellview + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height_px = max(100, int(width_px * box.height() / box.width()))
view.save_image(png, width_px, height_px)
print("wrote", png, width_px, "x", height_px)
