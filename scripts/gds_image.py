# =============================================================================
# gds_image.py  -  Picture of a streamed layout (KLayout)
# =============================================================================
# Run as: klayout -zz -r scripts/gds_image.py -rd gds=FILE -rd lyp=FILE
#             -rd png=FILE [-rd width=PIXELS] [-rd layers=M1,M2,...]
#
# Draws the whole hierarchy with the platform's layer colours. With 'layers'
# only the named layers' entries of the layer properties are shown (by their
# names in the .lyp), which keeps a dense routed block readable.

import sys

import pya

gds = globals().get("gds")
lyp = globals().get("lyp")
png = globals().get("png")
if not gds or not lyp or not png:
    sys.exit("gds_image: give -rd gds=FILE -rd lyp=FILE -rd png=FILE")
width = int(globals().get("width") or 1600)
wanted = [name for name in (globals().get("layers") or "").split(",") if name]

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Named layers get colours of their own, in the order given, since the
# platform's colours for the metals are too pale to tell apart
palette = [0x1f77b4, 0xd62728, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x17becf, 0x8c564b, 0xe377c2]

shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    # Entries are named like "19 / 0 M1 drawing"
    words = (node.name or node.source).split()
    visible = not wanted or (len(words) >= 2 and words[-1] == "drawing" and words[-2] in wanted)
    node.visible = visible
    if visible and wanted:
        colour = palette[wanted.index(words[-2]) % len(palette)]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1
        node.transparent = True
    shown += visible
    iterator.next()
if shown == 0:
    sys.exit("gds_image: none of the layers %s in %s" % (wanted, lyp))

box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print("gds_image: %s, %d x %d pixels, %d layer entries shown" % (png, width, height, shown))
