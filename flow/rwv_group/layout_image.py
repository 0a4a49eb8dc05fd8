# Picture of the placed partition for the run record (klayout -b -r, with -rd def=, lefs=, image=)
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (999/0)"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# outlines of cells and banks, supply straps, pins
colours = {
    "OUTLINE": 0x8080c0,
    "Metal4.PIN": 0xd00000,
    "Metal5": 0x40a040,
    "TopMetal1": 0xc08000,
}
# A routed layout is shown by its wiring, since fill hides every outline.
if globals().get("routed", "0") == "1":
    colours = {
        "Metal2": 0x7090d0,
        "Metal3": 0xd07070,
        "Metal4": 0x70b070,
        "Metal5": 0xb0b040,
        "TopMetal1": 0xc08000,
    }
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.split("@")[0].strip()
    node.visible = False
    for key, colour in colours.items():
        if name.startswith(key) and ("PIN" in key or ".PIN" not in name and ".LABEL" not in name):
            node.visible = True
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0 if key != "OUTLINE" else 1
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(image, 1000, 520)
