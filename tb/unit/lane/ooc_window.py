# ---------------------------------------------------------------------------
# ooc_window.py : lane pair 0 held in its floorplan window
# ---------------------------------------------------------------------------
# The areas and rules come from constraints/floorplan.txt, with the names of
# pair 0 in variant_core mapped to the harness instance. Harness registers
# and the frame-end table stay free, as the neighbours of the window.

import os
import sys

root = os.environ["DYER_ROOT"]
sys.path.insert(0, os.path.join(root, "flow"))
import placement  # noqa: E402

areas, rules = placement.read_floorplan(os.path.join(root, "constraints", "floorplan.txt"))

local = []
for prefix, area in rules:
    if prefix.startswith("core.pair[0].lanes."):
        local.append(("pair." + prefix[len("core.pair[0].lanes."):], area))
    elif prefix == "core.pair[0].":
        local.append(("pair.", area))
used = sorted({area for _, area in local})
for area in used:
    ctx.createRectangularRegion(area, *areas[area])

held = {}
for name, cell in ctx.cells:
    key = name
    if placement.GENERATED.match(name):
        continue
    for prefix, area in local:
        if key.startswith(prefix):
            ctx.constrainCellToRegion(name, area)
            held[area] = held.get(area, 0) + 1
            break

for area in used:
    print(f"ooc_window.py: {held.get(area, 0)} cells in {area} {areas[area]}")
if held.get("pair0", 0) == 0:
    raise RuntimeError("ooc_window.py: the window rules matched no cells of the harness")
