import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

colours = [0xE6194B, 0x3CB44B, 0x4363D8, 0xF58231, 0x911EB4, 0x42D4F4, 0xF032E6, 0xBFEF45,
           0x469990, 0x9A6324, 0x800000, 0xAAFFC3, 0x808000, 0xFFD8B1, 0x000075]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
die = None
for line in open(boxes_file):
    group, *numbers = line.split()
    box = db.DBox(*map(float, numbers))
    if group == "die":
        die = box
        group = "outline"
    if group not in layers:
        layers[group] = layout.layer(len(layers), 0, group)
    if group in ("outline",):
        top.shapes(layers[group]).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                   db.DPoint(box.left, box.top), box.p1], 0.3))
    else:
        top.shapes(layers[group]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("placed").cell_index(), index)
units = sorted(name for name in layers if name not in ("outline", "macro", "pin", "other"))
for name, number in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    if name == "macro":
        colour, pattern = 0x404040, 5
    elif name == "outline":
        colour, pattern = 0x000000, 1
    elif name == "pin":
        colour, pattern = 0x000000, 0
    elif name == "other":
        colour, pattern = 0xA0A0A0, 0
    else:
        colour, pattern = colours[units.index(name) % len(colours)], 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die.enlarged(2, 2))
height = int(width * die.height() / die.width())
view.save_image(png_file, width, height)
print("legend:", ", ".join(f"{name} #{colours[i % len(colours)]:06x}" for i, name in enumerate(units)),
      "| macros dark grey, flow buffers light grey")
