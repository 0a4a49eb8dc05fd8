# Picture of an ECO's placement from eco_report.py's boxes
# (klayout -b -r eco_picture.py -rd boxes=... -rd png=... -rd width=...)
import pya

colors = {"die": "#ffffff", "macro": "#b0b0b0", "kept": "#d8d8d8", "removed": "#5b8bd0", "added": "#d03030"}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(colors)}
height = int(width)
with open(boxes) as handle:
    for line in handle:
        kind, *values = line.split()
        x0, y0, x1, y1 = (int(value) for value in values)
        if kind == "die":
            height = int(int(width) * (y1 - y0) / (x1 - x0))
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "eco"
view.clear_layers()
for kind, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(colors[kind][1:], 16)
    properties.frame_color = 0x000000 if kind in ("die", "macro") else int(colors[kind][1:], 16)
    properties.dither_pattern = 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), height)
