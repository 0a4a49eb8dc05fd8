# Draw the rectangles from layout_picture.tcl as a PNG (klayout -b -r ... -rd boxes=... -rd png=...)
import pya

colors = {
    "partition": "#b0b0b0", "bank": "#5b8bd0", "keepout": "#f2d7a6", "strap": "#e8c0c0",
    "cell": "#3a9a4a", "flop": "#c04040", "pin": "#000000", "die": "#ffffff",
    "allocator": "#f09020", "arbiter": "#8040c0", "queue": "#1a3a8a", "clock": "#e000e0",
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("rwv_top")
layers = {}
for number, kind in enumerate(["die", "strap", "keepout", "partition", "bank", "cell", "flop",
                                "allocator", "arbiter", "queue", "clock", "pin"]):
    layers[kind] = layout.layer(number + 1, 0)
scale = 1.0
with open(boxes) as handle:
    for line in handle:
        kind, *values = line.split()
        x0, y0, x1, y1 = (int(value) for value in values)
        if kind == "pin":
            x0, x1 = x0 - 3000, x1 + 3000
            y0, y1 = y0 - 6000, y1 + 6000
        elif kind == "clock":
            x0, x1 = x0 - 6000, x1 + 6000
            y0, y1 = y0 - 6000, y1 + 6000
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "rwv_top"
view.clear_layers()
for kind, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(colors[kind][1:], 16)
    properties.frame_color = 0x000000 if kind in ("die", "partition", "bank") else int(colors[kind][1:], 16)
    properties.dither_pattern = 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 2000, 360)
