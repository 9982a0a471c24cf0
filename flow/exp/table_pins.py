# ---------------------------------------------------------------------------
# table_pins.py : trial hook, flow-table entry memory in one EBR run
# ---------------------------------------------------------------------------
# Trial hook, not part of the build: run as an extra --pre-place of the free
# layout (flow/pnr.sh). Placed freely, the sixteen block RAMs of the flow
# table's entry memory spread over the whole device, because 204 of the 208
# blocks are in use, and the address from the table's engine then reaches a
# far block through one net (6.35 ns in the sensor image of commit 0342763,
# seed 4). The blocks are bound here to sixteen neighbouring sites in the
# middle EBR row, so the engine is placed beside them.
import re

SITES = [
    "X46/Y46/EBR3", "X49/Y46/EBR0", "X51/Y46/EBR1", "X53/Y46/EBR2",
    "X55/Y46/EBR3", "X58/Y46/EBR0", "X60/Y46/EBR1", "X62/Y46/EBR2",
    "X64/Y46/EBR3", "X69/Y46/EBR0", "X71/Y46/EBR1", "X73/Y46/EBR2",
    "X75/Y46/EBR3", "X78/Y46/EBR0", "X80/Y46/EBR1", "X82/Y46/EBR2",
]

COLUMN = re.compile(r"table_unit\.column\[(\d+)\]\.ram\.ram$")


def fail(message):
    raise SystemExit(f"table_pins: {message}")


columns = {}
for name, cell in ctx.cells:
    match = COLUMN.search(name)
    if match and str(cell.type) == "DP16KD":
        columns[int(match.group(1))] = cell

if sorted(columns) != list(range(len(SITES))):
    fail(f"expected entry memory columns 0 to {len(SITES) - 1}, found {sorted(columns)}")

for index, site in enumerate(SITES):
    cell = columns[index]
    if not ctx.checkBelAvail(site):
        fail(f"site {site} for column {index} is taken")
    ctx.bindBel(site, cell, STRENGTH_USER)

print(f"table_pins: {len(SITES)} entry memory blocks bound to {SITES[0]} .. {SITES[-1]}")
