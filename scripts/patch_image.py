# =============================================================================
# patch_image.py  -  Picture of an ECO patch from its boxes (KLayout)
# =============================================================================
# Run as: klayout -zz -r scripts/patch_image.py -rd boxes=FILE -rd png=FILE
#             -rd box=X1,Y1,X2,Y2

import pya

window = globals().get("box")

colours = {"cell": 0x505050, "new": 0xd62728, "M2": 0x1f77b4, "M3": 0x2ca02c,
           "M4": 0xff7f0e, "M5": 0x9467bd, "M6": 0x17becf, "M7": 0xe377c2}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("patch")
layers = {name: layout.layer(number + 1, 0, name) for number, name in enumerate(colours)}

for text in open(boxes):
    words = text.split()
    kind = words[1] if words[0] == "wire" else words[0]
    x1, y1, x2, y2 = [float(value) for value in words[-4:]]
    top.shapes(layers[kind]).insert(pya.DBox(x1, y1, x2, y2))

view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (list(colours).index(name) + 1)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if name == "cell" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
box = pya.DBox(*[float(value) for value in window.split(",")])
view.zoom_box(box)
height = int(1200 * box.height() / box.width())
view.save_image(png, 1200, height)
print("patch_image: %s, 1200 x %d pixels" % (png, height))
