# =============================================================================
# placed_images.py  -  Layout picture and heat maps at placement
# =============================================================================

import os
import struct
import sys
import zlib

import klayout.db
import klayout.lay

build = sys.argv[1]
reports = os.path.join(build, "reports")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


# Blue for empty bins through green to red at the scale (the map's maximum if none)
def colour(value):
    value = max(0.0, min(1.0, value))
    if value < 0.5:
        return (0, int(510 * value), int(255 * (1 - 2 * value)))
    return (int(510 * (value - 0.5)), int(255 * (2 - 2 * value)), 0)


def heat_map(name, scale, size=6):
    with open(os.path.join(reports, name + ".csv")) as file:
        grid = [[float(value) for value in line.split(",")] for line in file if line.strip()]
    rows, columns = len(grid), len(grid[0])
    scale = scale or max(value for line in grid for value in line)
    pixels = []
    for row in range(rows * size):
        for column in range(columns * size):
            pixels.extend(colour(grid[row // size][column // size] / scale))
    write_png(os.path.join(reports, name + ".png"), pixels, columns * size, rows * size)
    values = sorted(value for line in grid for value in line)
    print(f"{name}: bins {columns} x {rows}, median {values[len(values) // 2]:.2f}, "
          f"95th percentile {values[int(len(values) * 0.95)]:.2f}, max {values[-1]:.2f}")


# Layout from the DEF with the kit's LEFs
options = klayout.db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_128x64.lef", "fakeram_256x128.lef")]
options.lefdef_config.read_lef_with_def = False
view = klayout.lay.LayoutView()
view.load_layout(os.path.join(reports, "placed.def"), options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(reports, "placed_layout.png"), 1400, 1000)
print("placed_layout.png written")

heat_map("placed_density", 1.0)
heat_map("placed_wiring", None)
