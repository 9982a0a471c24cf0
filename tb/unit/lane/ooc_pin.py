# ---------------------------------------------------------------------------
# ooc_pin.py : TRANS blocks of each lane on adjacent EBR sites
# ---------------------------------------------------------------------------
# Each lane's ten TRANS blocks take ten neighbouring sites of one EBR row
# (lane 0 row 46, lane 1 row 70, from column 34), as a floorplan would place
# them. Every other cell is placed freely.

import re

sites = {46: [], 70: []}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "DP16KD":
        continue
    match = re.match(r"X(\d+)/Y(\d+)/EBR(\d)", bel)
    column, row = int(match.group(1)), int(match.group(2))
    if row in sites and column >= 34:
        sites[row].append((column, bel))
for row in sites:
    sites[row].sort()

pinned = 0
for name, cell in ctx.cells:
    match = re.match(r"(?:pair\.)?tables\.trans\[(\d)\]\.(low|high)\.mem\.0\.(\d)$", name)
    if match:
        lane = int(match.group(1))
        index = int(match.group(3)) + (5 if match.group(2) == "high" else 0)
        cell.setAttr("BEL", sites[46 if lane == 0 else 70][index][1])
        pinned += 1

# Every TRANS block of both lanes must be found, or the run is not pinned
if pinned != 20:
    raise RuntimeError(f"ooc_pin.py: pinned {pinned} TRANS blocks, expected 20")
