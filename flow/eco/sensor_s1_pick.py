# ---------------------------------------------------------------------------
# sensor_s1_pick.py : ECO of the sensor image of commit f41f5e6, seed 1
# ---------------------------------------------------------------------------
# Runs as --pre-route on that layout with its routing removed (flow/eco/run.sh).
# The placer packed the grant's one-hot pick of lane 2 with its register
# pg_hot at column 46, while its inputs sit at columns 18 to 20 and most of
# its loads at columns 4 to 23, so the grant path crossed the detour twice
# (11.12 ns, 89.94 MHz). The LUT and the register it feeds, whose data input
# only the LUT of its own slice reaches, move together to the free slice
# nearest the middle of the inputs and loads, and the design is routed again.
LUT = "core.dispatch.table_unit.pick_LUT4_Z_2"
FF = "core.dispatch.table_unit.pg_hot_TRELLIS_FF_Q_4"
TARGET = (14, 57)


def fail(message):
    raise SystemExit(f"eco: {message}")


found = {}
unplaced = []
for name, cell in ctx.cells:
    if name in (LUT, FF):
        found[name] = cell
    if cell.bel is None or str(cell.bel) == "":
        unplaced.append(name)
if sorted(found) != sorted((LUT, FF)):
    fail(f"expected {LUT} and {FF}, found {sorted(found)}")
if unplaced:
    fail(f"{len(unplaced)} cells are not placed, first {unplaced[0]}")

lut, ff = found[LUT], found[FF]
old = (str(lut.bel), str(ff.bel))
if old[0].rsplit(".", 1)[0] != old[1].rsplit(".", 1)[0]:
    fail(f"{LUT} at {old[0]} and {FF} at {old[1]} are not in one slice")

# free slices only, so that no shared input of a slice stands in the way
slices = []
for bel in ctx.getBels():
    name = str(bel)
    if not name.endswith(".K0") or str(ctx.getBelType(bel)) != str(lut.type):
        continue
    slice_name = name.rsplit(".", 1)[0]
    if not all(ctx.checkBelAvail(f"{slice_name}.{part}") for part in ("K0", "K1", "FF0", "FF1")):
        continue
    location = ctx.getBelLocation(bel)
    slices.append((abs(location.x - TARGET[0]) + abs(location.y - TARGET[1]), slice_name))
slices.sort()

ctx.unbindBel(lut.bel)
ctx.unbindBel(ff.bel)
moved = None
for distance, slice_name in slices[:200]:
    ctx.bindBel(f"{slice_name}.K0", lut, STRENGTH_USER)
    ctx.bindBel(f"{slice_name}.FF0", ff, STRENGTH_USER)
    if ctx.isBelLocationValid(f"{slice_name}.K0", False) and ctx.isBelLocationValid(f"{slice_name}.FF0", False):
        moved = slice_name
        break
    ctx.unbindBel(f"{slice_name}.K0")
    ctx.unbindBel(f"{slice_name}.FF0")
if moved is None:
    ctx.bindBel(old[0], lut, STRENGTH_USER)
    ctx.bindBel(old[1], ff, STRENGTH_USER)
    fail(f"no valid free slice near {TARGET}")
print(f"eco: {LUT} and {FF} moved from {old[0].rsplit('.', 1)[0]} to {moved}")
