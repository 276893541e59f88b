# =============================================================================
# region_density.py  -  Cell density of the floorplan regions
# =============================================================================
# Usage: python3 scripts/region_density.py BOXES CORE_X0 CORE_Y0 CORE_X1 CORE_Y1
# BOXES is the outline file that scripts/layout_image.tcl writes.

import sys

# Spans on the frozen die, 232.85 um wide: the plan's three regions on its
# 206 um outline, scaled to the die
REGIONS = [("West", 0.0, 50.9), ("Centre", 50.9, 149.2), ("East", 149.2, 232.85)]

if len(sys.argv) != 6:
    sys.exit("usage: region_density.py BOXES CORE_X0 CORE_Y0 CORE_X1 CORE_Y1")
boxes_path = sys.argv[1]
core_left, core_bottom, core_right, core_top = (float(value) for value in sys.argv[2:6])
rows = [line.split() for line in open(boxes_path)]
if not rows or rows[0][0] != "die":
    sys.exit("region_density: no die line in " + boxes_path)

for name, left, right in REGIONS:
    left = max(left, core_left)
    right = min(right, core_right)
    macro_area = 0.0
    cell_area = 0.0
    units = {}
    for unit, *corners in rows[1:]:
        x0, y0, x1, y1 = (float(value) for value in corners)
        if unit == "macro":
            macro_area += max(0.0, min(x1, right) - max(x0, left)) * (y1 - y0)
            continue
        if left <= (x0 + x1) / 2 < right:
            area = (x1 - x0) * (y1 - y0)
            cell_area += area
            units[unit] = units.get(unit, 0.0) + area
    free_area = (right - left) * (core_top - core_bottom) - macro_area
    largest = sorted(units.items(), key=lambda item: -item[1])[:4]
    print(f"{name:7s} x {left:6.1f} to {right:6.1f} um  free {free_area:7.0f} um2  cells {cell_area:6.0f} um2  "
          f"density {100 * cell_area / free_area:3.0f}%  " + ", ".join(f"{unit} {area:.0f}" for unit, area in largest))
