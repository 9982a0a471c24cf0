#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# place_picture.py : placement picture of a routed design, by unit
# ---------------------------------------------------------------------------
import json
import re
import struct
import sys
import zlib

# unit colours, first matching prefix wins
UNITS = [
    ("shell.rx",        (230, 120, 40)),
    ("shell.tx",        (240, 190, 40)),
    ("shell",           (150, 150, 150)),
    ("core.lanes",      (40, 110, 220)),
    ("core.pair",       (40, 110, 220)),
    ("core.port",       (40, 170, 80)),
    ("core.store",      (150, 60, 180)),
    ("core.queue",      (200, 50, 80)),
    ("core.dispatch",   (20, 180, 180)),
    ("core",            (90, 90, 90)),
]
SCALE = 5


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return (60, 60, 60)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def outline(pixels, area, rgb):
    x0, y0, x1, y1 = area
    left, top = x0 * SCALE - 1, y0 * SCALE - 1
    right, bottom = (x1 + 1) * SCALE, (y1 + 1) * SCALE
    for px in range(left, right + 1):
        for py in (top, bottom):
            if 0 <= py < len(pixels) and 0 <= px < len(pixels[0]) // 3:
                pixels[py][3 * px:3 * px + 3] = rgb
    for py in range(top, bottom + 1):
        for px in (left, right):
            if 0 <= py < len(pixels) and 0 <= px < len(pixels[0]) // 3:
                pixels[py][3 * px:3 * px + 3] = rgb


def read_areas(path):
    areas = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) == 6 and words[0] == "area":
            areas[words[1]] = tuple(int(value) for value in words[2:])
    return areas


def placed_cells(path):
    # a routed netlist, or the placement that flow/floorplan.py writes before routing
    if not path.endswith(".json"):
        for line in open(path):
            name, cell_type, bel = line.split("\t")[:3]
            yield name.strip("<> "), cell_type, bel
        return
    design = json.load(open(path))
    module = next(iter(design["modules"].values()))
    for name, cell in module["cells"].items():
        yield name, cell["type"], cell.get("attributes", {}).get("NEXTPNR_BEL", "")


def main(routed, png, floorplan=None):
    cells = []
    for name, cell_type, bel in placed_cells(routed):
        match = re.match(r"X(\d+)/Y(\d+)/(\w+)", bel)
        if match:
            cells.append((int(match.group(1)), int(match.group(2)), cell_type, name))
    if not cells:
        sys.exit(f"{routed}: no placed cells")
    width = (max(x for x, _, _, _ in cells) + 2) * SCALE
    height = (max(y for _, y, _, _ in cells) + 2) * SCALE
    pixels = [[255] * (3 * width) for _ in range(height)]
    for x, y, kind, name in cells:
        rgb = (0, 0, 0) if kind == "DP16KD" else colour(name)
        size = SCALE if kind == "DP16KD" else SCALE - 2
        for dy in range(size):
            for dx in range(size):
                px, py = x * SCALE + dx, y * SCALE + dy
                pixels[py][3 * px:3 * px + 3] = rgb
    if floorplan:
        for name, area in read_areas(floorplan).items():
            rgb = (255, 0, 0) if name == "variant" else (255, 0, 255) if name.startswith("pair") else (255, 170, 0)
            outline(pixels, area, rgb)
    write_png(png, width, height, pixels)
    print(f"{png}: {len(cells)} cells, {width} x {height}")


if __name__ == "__main__":
    main(*sys.argv[1:4])
