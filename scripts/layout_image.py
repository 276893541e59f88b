# =============================================================================
# layout_image.py  -  Layout picture from instance outlines (KLayout)
# =============================================================================
# Run as: klayout -zz -r scripts/layout_image.py -rd boxes=FILE -rd png=FILE

import pya

colours = {
    "macro":             0x808080,
    "u_lut_builder":     0x1f77b4,
    "u_lut_table":       0x17becf,
    "u_scanner":         0x2ca02c,
    "g_sorter":          0xd62728,
    "u_merge_unit":      0xff7f0e,
    "u_fetch_scheduler": 0x9467bd,
    "u_stream_loader":   0x8c564b,
    "u_ring_config":     0xe377c2,
    "u_head_sequencer":  0xbcbd22,
    "u_codebook_memory": 0x7f7f7f,
    "u_code_memory":     0x7f7f7f,
    "other":             0xc8c8c8,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("torne_sas")
layers = {}
for number, unit in enumerate(colours):
    layers[unit] = layout.layer(number + 1, 0, unit)
die_layer = layout.layer(100, 0, "die")

# Outlines
with open(boxes) as lines:
    for line in lines:
        unit, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if unit == "die":
            top.shapes(die_layer).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2, pya.DPoint(box.right, box.bottom), box.p1], 0.5))
        else:
            top.shapes(layers[unit]).insert(box)

# Picture
view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for unit, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(unit) + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if unit in ("macro", "u_codebook_memory", "u_code_memory") else 1
    view.insert_layer(view.end_layers(), properties)
frame = pya.LayerPropertiesNode()
frame.source = "100/0@1"
frame.fill_color = 0x000000
frame.frame_color = 0x000000
frame.dither_pattern = 0
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1100, 820)
