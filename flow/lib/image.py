import os

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["IMAGE_LEFS"].split(",")
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()

# cells, macro outlines, pins and the M7 supply straps
shown = {"OUTLINE": 0x3060c0, "M4.OBS": 0x808080, "M4.PIN": 0xff4040, "M5.PIN": 0xff4040,
         "M7": 0x40a040, "M7.PIN": 0x40a040}
layers = view.begin_layers()
while not layers.at_end():
    layer = layers.current()
    name = layer.source.split(" ")[0].split("@")[0]
    name = layer.name or name
    matched = [key for key in shown if layer.source.startswith(key + " ") or name == key]
    layer.visible = bool(matched)
    if matched:
        layer.fill_color = layer.frame_color = shown[matched[0]]
        layer.dither_pattern = 1 if matched[0] == "OUTLINE" else 5
    layers.next()

view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 2400, 1200)
print("wrote", os.environ["IMAGE_PNG"])
