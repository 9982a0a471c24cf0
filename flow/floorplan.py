# ---------------------------------------------------------------------------
# floorplan.py : nextpnr hook, shell lock and variant areas
# ---------------------------------------------------------------------------
# Runs inside nextpnr-ecp5 from the repository root, as --pre-place (binds
# the shell, constrains every other cell to its area) and as --pre-route
# (moves lone cells that placement left outside their area), with
# DYER_FLOORPLAN, DYER_LOCK_MODE (apply or generate), DYER_LOCK,
# DYER_SHELL_NETLIST and DYER_FLOORPLAN_LOG set by flow/pnr.sh.
import os
import sys

sys.path.insert(0, "flow")
import placement  # noqa: E402

floorplan_path = os.environ["DYER_FLOORPLAN"]
mode = os.environ["DYER_LOCK_MODE"]

cells = {}
for name, cell in ctx.cells:
    cells[name] = cell


def is_placed(cell):
    return cell.bel is not None and str(cell.bel) != ""


# the pre-route call finds every cell placed
placed_design = all(is_placed(cell) for cell in cells.values())
log = open(os.environ["DYER_FLOORPLAN_LOG"], "a" if placed_design else "w")


def fail(message):
    log.write(f"ERROR: {message}\n")
    log.close()
    raise SystemExit(f"floorplan: {message}")


# ===========================================================================
# cell keys of the packed design
# ===========================================================================
def net_on(name, port):
    ports = cells[name].ports
    if port not in ports:
        return None
    return ports[port].net


def fci_driver(name):
    net = net_on(name, "FCI")
    if net is None or net.driver.cell is None:
        return None
    return net.driver.cell.name


def fco_user(name):
    net = net_on(name, "FCO")
    if net is None:
        return None
    found = []
    for user in net.users:
        found.append(user.cell.name)
    return found[0] if len(found) == 1 else None


keys = placement.cell_keys(list(cells), fci_driver, fco_user)
exempt = placement.shell_exempt(os.environ["DYER_SHELL_NETLIST"], floorplan_path)

# carry chains, and a logic cell with the flip-flops its output feeds
types = {}
links = []
for name, cell in cells.items():
    types[name] = str(cell.type)
    user = fco_user(name)
    if user:
        links.append((name, user))
    if types[name] == "TRELLIS_FF":
        net = net_on(name, "DI")
        if net is not None and net.driver.cell is not None and str(net.driver.cell.type) == "TRELLIS_COMB":
            links.append((name, net.driver.cell.name))

# ===========================================================================
# areas
# ===========================================================================
areas, rules = placement.read_floorplan(floorplan_path)
if not placed_design:
    for area, (x0, y0, x1, y1) in areas.items():
        ctx.createRectangularRegion(area, x0, y0, x1, y1)

capacity = {}
counted = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
bels_at = {}
for bel in ctx.getBels():
    bel_type = str(ctx.getBelType(bel))
    if bel_type not in counted:
        continue
    location = ctx.getBelLocation(bel)
    bels_at.setdefault((location.x, location.y), []).append((bel_type, bel))
    inside = [area for area, box in areas.items() if placement.contains(box, location.x, location.y)]
    for area in inside or ["no area"]:
        capacity[(area, bel_type)] = capacity.get((area, bel_type), 0) + 1

roles = placement.assign(keys, types, links, rules, exempt)
shell_areas = sorted({area for prefix, area in rules if not placement.is_variant(prefix)})


def repair():
    """Move a lone cell that the placer left outside its area to the nearest
    free legal bel inside it. The static placer honours areas only while it
    legalises, and its refinement leaves a few cells just outside."""
    grouped = set()
    for first, second in links:
        grouped.update((first, second))
    moved, stuck = [], []
    for name, (area, role) in sorted(roles.items()):
        cell = cells[name]
        if role == "shell" or not is_placed(cell):
            continue
        location = ctx.getBelLocation(cell.bel)
        box = areas[area]
        if placement.contains(box, location.x, location.y):
            continue
        if name in grouped or "$" in name[1:]:
            stuck.append(name)
            continue
        tiles = sorted(((x, y) for x in range(box[0], box[2] + 1) for y in range(box[1], box[3] + 1)),
                       key=lambda tile: abs(tile[0] - location.x) + abs(tile[1] - location.y))
        old = str(cell.bel)
        ctx.unbindBel(cell.bel)
        found = None
        for x, y in tiles:
            for bel_type, bel in bels_at.get((x, y), []):
                if bel_type != str(cell.type) or not ctx.checkBelAvail(bel):
                    continue
                ctx.bindBel(bel, cell, STRENGTH_WEAK)
                if ctx.isBelLocationValid(bel, False):
                    found = bel
                    break
                ctx.unbindBel(bel)
            if found is not None:
                break
        if found is None:
            ctx.bindBel(old, cell, STRENGTH_WEAK)
            stuck.append(name)
        else:
            moved.append(f"{name} {old} -> {found}")
    log.write(f"\nafter placement: {len(moved)} lone cells moved into their areas, "
              f"{len(stuck)} outside and not moved\n")
    for line in moved + [f"{name} not moved" for name in stuck]:
        log.write(f"  {line}\n")
    log.close()

    # the placement as routed, for the checks of a run that fails timing
    # and so writes no routed netlist
    with open(os.environ["DYER_PLACEMENT_DUMP"], "w") as dump:
        for name in sorted(cells, key=lambda item: keys[item]):
            area, role = roles[name]
            dump.write(f"{keys[name]}\t{cells[name].type}\t{cells[name].bel}\t{area}\t{role}\n")


def constrain():
    # an empty buffer left by flow/globals.py means a clock was not promoted
    for name, cell in cells.items():
        if types[name] == "DCCA" and net_on(name, "CLKO") is None:
            fail(f"clock buffer {name} drives nothing: nextpnr did not promote that clock")

    lock = {}
    if mode == "apply":
        header, lock = placement.read_lock(os.environ["DYER_LOCK"])
        current = placement.fingerprint(os.environ["DYER_SHELL_NETLIST"])
        if header["netlist"] != current:
            fail(f"the shell netlist ({current}) is not the one the lock was made for "
                 f"({header['netlist']}): run 'make lock'")
        shell_keys = {keys[name] for name, (_, role) in roles.items() if role == "shell"}
        missing = sorted(shell_keys - set(lock))
        stale = sorted(set(lock) - shell_keys)
        if missing or stale:
            fail(f"lock does not match the shell netlist: {len(missing)} shell cells unlocked "
                 f"(first {missing[:3]}), {len(stale)} locked cells gone (first {stale[:3]}): run 'make lock'")
    elif mode != "generate":
        fail(f"unknown DYER_LOCK_MODE {mode}")

    # Unlocked shell cells go only to sites that the lock leaves free, so that
    # placing them never rips up a locked cell.
    if mode == "apply":
        locked_bels = set(lock.values())
        ctx.createRectangularRegion("shell_free", 0, 0, 0, 0)
        for (x, y), sites in bels_at.items():
            if any(placement.contains(areas[area], x, y) for area in shell_areas):
                for _, bel in sites:
                    if bel not in locked_bels:
                        ctx.addBelToRegion("shell_free", bel)

    by_key = {key: name for name, key in keys.items()}
    counts = {}
    for key, name in sorted(by_key.items()):
        cell = cells[name]
        area, role = roles[name]
        label = f"{area} ({role})"
        if role != "shell" or mode != "apply":
            if mode == "apply" and role in ("exempt", "port"):
                area = "shell_free"
                label = f"shell_free ({role})"
            if not is_placed(cell):
                ctx.constrainCellToRegion(name, area)
            counts[label] = counts.get(label, 0) + 1
            continue

        bel = lock[key]
        counts["shell (locked)"] = counts.get("shell (locked)", 0) + 1
        if is_placed(cell):
            if str(cell.bel) == bel:
                continue
            fail(f"{name} is already placed at {cell.bel}, locked at {bel}")
        # pins carry their site from the constraint file, and the placer binds them
        if "BEL" in cell.attrs:
            if str(cell.attrs["BEL"]) != bel:
                fail(f"{name} has site {cell.attrs['BEL']} from the constraints, locked at {bel}")
            continue
        if not ctx.checkBelAvail(bel):
            fail(f"{name}: locked bel {bel} is taken")
        ctx.bindBel(bel, cell, STRENGTH_USER)

    if mode == "apply":
        for key in lock:
            cell = cells[by_key[key]]
            if is_placed(cell) and not ctx.isBelLocationValid(cell.bel, False):
                fail(f"locked cell {by_key[key]} is not legal at {lock[key]}")

    log.write(f"mode {mode}, {len(cells)} cells\n\n")
    log.write(f"{'area':16s} " + " ".join(f"{name:>13s}" for name in counted) + "\n")
    for area in sorted({area for area, _ in capacity}):
        log.write(f"{area:16s} " + " ".join(f"{capacity.get((area, name), 0):13d}" for name in counted) + "\n")
    log.write(f"\n{'cells of':28s} {'count':>7s}\n")
    for label in sorted(counts):
        log.write(f"{label:28s} {counts[label]:7d}\n")
    log.close()


if placed_design:
    repair()
else:
    constrain()
