# =============================================================================
# congestion_map.py  -  Crowded sites around the patch, as blockages
# =============================================================================
#
# Run as: openroad -python -exit eco/congestion_map.py DATABASE WINDOW OUTPUT
# WINDOW is "x1 y1 x2 y2" in database units. OUTPUT gets one rectangle a line
# ("x1 y1 x2 y2") over the sites where the held wires leave a new cell too
# few M2 and M3 tracks for its pins.

import sys

import odb

# Held M2 and M3 segments over a site and its two neighbours on each side,
# in the site's row; at this count or more the site is closed
LIMIT = 6
REACH = 2


def main():
    database, window, output = sys.argv[1], [int(value) for value in sys.argv[2].split()], sys.argv[3]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    layers = {db.getTech().findLayer(name) for name in ("M2", "M3")}

    rows = [row for row in block.getRows()]
    site = rows[0].getSite()
    width, height = site.getWidth(), site.getHeight()
    origin_x = min(row.getBBox().xMin() for row in rows)
    origin_y = min(row.getBBox().yMin() for row in rows)
    x1, y1, x2, y2 = window

    # Segments of every routed net that crosses the window
    count = {}
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia() or box.getTechLayer() not in layers:
                    continue
                box = box.getBox()
                if box.xMax() < x1 or box.xMin() > x2 or box.yMax() < y1 or box.yMin() > y2:
                    continue
                first_row = max(0, (box.yMin() - origin_y) // height)
                last_row = (box.yMax() - 1 - origin_y) // height
                first_column = (box.xMin() - origin_x) // width
                last_column = (box.xMax() - 1 - origin_x) // width
                for row in range(first_row, last_row + 1):
                    for column in range(first_column, last_column + 1):
                        count[(row, column)] = count.get((row, column), 0) + 1

    # Closed sites, merged along each row
    closed = 0
    total = 0
    lines = []
    for row in range((y1 - origin_y) // height, (y2 - origin_y) // height + 1):
        start = None
        first, last = (x1 - origin_x) // width, (x2 - origin_x) // width
        for column in range(first, last + 2):
            crowded = False
            if column <= last:
                total += 1
                load = sum(count.get((row, other), 0) for other in range(column - REACH, column + REACH + 1))
                crowded = load >= LIMIT
                closed += crowded
            if crowded and start is None:
                start = column
            elif not crowded and start is not None:
                lines.append((origin_x + start * width, origin_y + row * height,
                              origin_x + column * width, origin_y + (row + 1) * height))
                start = None
    with open(output, "w") as file:
        for line in lines:
            file.write("%d %d %d %d\n" % line)
    print(f"congestion map: {closed} of {total} sites closed in the window, {len(lines)} blockages")


if __name__ == "__main__":
    main()
