# =============================================================================
# patch_boxes.py  -  Outlines and wires of an ECO patch, for its picture
# =============================================================================
#
# Run as: openroad -python -exit scripts/patch_boxes.py FINAL.odb NETS BOXES
#             X1,Y1,X2,Y2
# Writes one line a shape inside the window (microns): "cell", "new" or
# "wire LAYER" and the box. New cells are those named eco1_*; wires are
# those of the nets listed in NETS.

import sys

import odb

database, nets_file, output, window = sys.argv[1:5]
x1, y1, x2, y2 = [float(value) for value in window.split(",")]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
changed = {line.strip() for line in open(nets_file) if line.strip()}


def inside(box):
    return box.xMax() / micron > x1 and box.xMin() / micron < x2 and box.yMax() / micron > y1 and box.yMin() / micron < y2


def line(kind, box):
    return "%s %.3f %.3f %.3f %.3f\n" % (kind, box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron)


with open(output, "w") as out:
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        box = inst.getBBox()
        if master.startswith("FILLER") or not inside(box):
            continue
        out.write(line("new" if inst.getName().startswith("eco1_") else "cell", box))
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getName() not in changed or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if not shape.shape.isVia() and inside(shape.shape.getBox()):
                    out.write(line("wire " + shape.shape.getTechLayer().getName(), shape.shape.getBox()))
