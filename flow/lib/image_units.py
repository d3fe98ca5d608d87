import os
from collections import defaultdict

import pya

colors = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x46f0f0,
          0xf032e6, 0xbcf60c, 0xfabebe, 0x008080, 0xe6beff, 0x9a6324, 0xfffac8]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["IMAGE_LEFS"].split(",")
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
layout = pya.Layout()
layout.read(os.environ["IMAGE_DEF"], options)
top = layout.top_cell()
flat = layout.create_cell("units")

# macros and die from the DEF, one box per register on a layer of its unit
outline = layout.layer(pya.LayerInfo(1000, 0, "macros"))
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("fakeram"):
        flat.shapes(outline).insert(instance.bbox())
flat.shapes(outline).insert(pya.Box(top.bbox().left, top.bbox().bottom, top.bbox().left + 1, top.bbox().top))
boxes = defaultdict(list)
for line in open(os.environ["IMAGE_UNITS"]):
    unit, *coordinates = line.split()
    boxes[unit].append(pya.Box(*[int(value) * layout.dbu * 1000 / layout.dbu / 1000 for value in coordinates]))
names = list(boxes)
for index, unit in enumerate(names):
    layer = layout.layer(pya.LayerInfo(1001 + index, 0, unit))
    for box in boxes[unit]:
        flat.shapes(layer).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.active_cellview().cell = flat
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.split(" ")[0]
    if name == "macros" or node.source.startswith("1000/0"):
        node.fill_color = node.frame_color = 0x808080
        node.dither_pattern = 1
        node.visible = True
    else:
        index = [i for i, unit in enumerate(names) if node.source.startswith(f"{1001 + i}/0") or name == unit]
        node.visible = bool(index)
        if index:
            node.fill_color = node.frame_color = colors[index[0] % len(colors)]
            node.dither_pattern = 0
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_UNITS_PNG"], 2400, 1300)
print("wrote", os.environ["IMAGE_UNITS_PNG"], "units:", ", ".join(f"{unit} {colors[i % len(colors)]:06x}" for i, unit in enumerate(names)))
