#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# placement.py : shell lock, floorplan check and image comparison
# ---------------------------------------------------------------------------
import hashlib
import json
import re
import sys

# Carry feed cells get a design-wide counter from the nextpnr packer, so
# they are named after the chain cell they sit next to.
GENERATED = re.compile(r"^\$nextpnr_CCU2C_\d+\$")
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


# ===========================================================================
# floorplan file
# ===========================================================================
def read_floorplan(path, with_ports=False):
    areas, rules, ports = {}, [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "area" and len(words) == 6:
                areas[words[1]] = tuple(int(value) for value in words[2:])
            elif words[0] == "cells" and len(words) == 3:
                rules.append((words[1], words[2]))
            elif words[0] == "ports" and len(words) > 1:
                ports.extend(words[1:])
            else:
                raise ValueError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if "variant" not in areas:
        raise ValueError(f"{path}: no variant area")
    for prefix, area in rules:
        if area not in areas:
            raise ValueError(f"{path}: rule {prefix} names unknown area {area}")
        if is_variant(prefix) and not inside_area(areas[area], areas["variant"]):
            raise ValueError(f"{path}: area {area} of {prefix} is not inside the variant area")
        if not is_variant(prefix) and overlaps(areas[area], areas["variant"]):
            raise ValueError(f"{path}: shell area {area} overlaps the variant area")
    if with_ports:
        if not ports:
            raise ValueError(f"{path}: no 'ports' line naming the shell ports that face the variant")
        return areas, rules, ports
    return areas, rules


def overlaps(first, second):
    return not (first[2] < second[0] or second[2] < first[0] or first[3] < second[1] or second[3] < first[1])


def inside_area(inner, outer):
    return outer[0] <= inner[0] and inner[2] <= outer[2] and outer[1] <= inner[1] and inner[3] <= outer[3]


def contains(area, x, y):
    return area[0] <= x <= area[2] and area[1] <= y <= area[3]


def base_name(key):
    return key.strip("<> ")


def is_variant(key):
    return base_name(key).startswith("core.")


# The packer's constant drivers serve both parts, and a flip-flop with a
# constant input shares a slice with one of them, so such a group is never
# locked.
def is_constant(key):
    return base_name(key).startswith("$PACKER_")


def area_of(key, rules):
    name = base_name(key)
    for prefix, area in rules:
        if prefix == "*" or name.startswith(prefix):
            return area
    return None


# ===========================================================================
# stable cell keys
# ===========================================================================
def cell_keys(names, fci_driver, fco_user):
    keys = {name: name for name in names if not GENERATED.match(name)}
    pending = sorted(name for name in names if GENERATED.match(name))
    while pending:
        found = {}
        for name in pending:
            driver, user = fci_driver(name), fco_user(name)
            if driver in keys:
                found[name] = keys[driver] + " >"
            elif user in keys:
                found[name] = "< " + keys[user]
        if not found:
            raise ValueError(f"{len(pending)} carry feed cells without a named chain, first {pending[0]}")
        keys.update(found)
        pending = [name for name in pending if name not in found]
    if len(set(keys.values())) != len(keys):
        raise ValueError("cell keys are not unique")
    return keys


# ===========================================================================
# cells that the packer keeps in one slice
# ===========================================================================
def assign(keys, types, links, rules, exempt):
    """Area and role of every cell, one area per group of cells that nextpnr
    places together (carry chains, and a logic cell with the flip-flops that
    its output feeds)."""
    parent = {name: name for name in keys}

    # parts that the packer split from one cell (CCU2C, DPR16X4) stay together
    origin = {}
    for name in keys:
        if "$" in name[1:] and not GENERATED.match(name):
            origin.setdefault(name[:name.index("$", 1)], []).append(name)
    links = list(links)
    for parts in origin.values():
        links += [(parts[0], part) for part in parts[1:]]

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for first, second in links:
        root_first, root_second = find(first), find(second)
        if root_first != root_second:
            parent[root_first] = root_second
    groups = {}
    for name in keys:
        groups.setdefault(find(name), []).append(name)

    result = {}
    for members in groups.values():
        variant = [name for name in members if is_variant(keys[name])]
        side = variant if variant else members
        flops = [name for name in side if types[name] == "TRELLIS_FF"] or side
        votes = {}
        for name in flops:
            area = area_of(keys[name], rules)
            votes[area] = votes.get(area, 0) + 1
        area = sorted(votes.items(), key=lambda item: (-item[1], str(item[0])))[0][0]
        # a group is locked whole or not at all
        unlocked = any(is_exempt(keys[name], exempt) or is_port_cell(keys[name], exempt)
                       or is_constant(keys[name]) for name in members)
        for name in members:
            key = keys[name]
            if is_variant(key):
                role = "variant"
            elif variant:
                role = "boundary"
            elif is_exempt(key, exempt):
                role = "exempt"
            elif unlocked:
                role = "port"
            else:
                role = "shell"
            result[name] = (area, role)
    return result


def routed_cells(path):
    with open(path) as handle:
        design = json.load(handle)
    top = next(iter(design["modules"].values()))
    cells = top["cells"]
    drivers, users = {}, {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port)
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    drivers[bit] = name
                else:
                    users.setdefault(bit, []).append(name)

    def net_bit(name, port):
        bits = cells[name]["connections"].get(port, [])
        return bits[0] if bits and not isinstance(bits[0], str) else None

    def fci_driver(name):
        return drivers.get(net_bit(name, "FCI"))

    def fco_user(name):
        found = users.get(net_bit(name, "FCO"), [])
        return found[0] if len(found) == 1 else None

    keys = cell_keys(list(cells), fci_driver, fco_user)
    placed = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            raise ValueError(f"{path}: cell {name} is not placed")
        placed[keys[name]] = (cell["type"], bel)

    links = []
    for name, cell in cells.items():
        user = fco_user(name)
        if user:
            links.append((name, user))
        if cell["type"] == "TRELLIS_FF":
            driver = drivers.get(net_bit(name, "DI"))
            if driver and cells[driver]["type"] == "TRELLIS_COMB":
                links.append((name, driver))
    types = {name: cell["type"] for name, cell in cells.items()}
    by_name = {"keys": keys, "types": types, "links": links}
    return placed, by_name


def routed_assignment(path, rules, exempt):
    if not path.endswith(".json"):
        return read_dump(path)
    placed, graph = routed_cells(path)
    roles = assign(graph["keys"], graph["types"], graph["links"], rules, exempt)
    return placed, {graph["keys"][name]: role for name, role in roles.items()}


def read_dump(path):
    placed, roles = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: cannot parse placement line")
            key, cell_type, bel, area, role = fields
            placed[key] = (cell_type, bel)
            roles[key] = (area, role)
    if not placed:
        raise ValueError(f"{path}: empty placement")
    return placed, roles


def bel_location(bel):
    match = BEL.match(bel)
    return (int(match.group(1)), int(match.group(2))) if match else None


# ===========================================================================
# shell netlist
# ===========================================================================
def shell_exempt(shell_path, floorplan_path):
    """Cells of the shell that are not locked: the image-dependent instances
    (RTL modules left as black boxes, by name prefix) and the port cells,
    whose slice partner depends on what the image connects to the port."""
    with open(shell_path) as handle:
        design = json.load(handle)
    shell = design["modules"]["dyer_shell"]
    cells = shell["cells"]
    prefixes = sorted(f"shell.{name}." for name, cell in cells.items() if cell["type"][:1].islower())

    _, _, facing = read_floorplan(floorplan_path, with_ports=True)
    inputs, outputs = set(), set()
    for port_name, port in shell["ports"].items():
        if not any(port_name.startswith(prefix) for prefix in facing):
            continue
        bits = {bit for bit in port["bits"] if not isinstance(bit, str)}
        (outputs if port["direction"] == "output" else inputs).update(bits)
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if port in ("Z", "S0", "S1", "COUT", "Q", "DO0", "DO1", "DO2", "DO3"):
                for bit in bits:
                    if not isinstance(bit, str):
                        drivers[bit] = name
    parent = {name: name for name in cells}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    seeds = set()
    for name, cell in cells.items():
        connections = cell["connections"]
        if cell["type"] == "TRELLIS_FF":
            bit = connections.get("DI", [None])[0]
            # a constant input comes from the packer's constant driver
            if bit in inputs or isinstance(bit, str):
                seeds.add(name)
            elif bit in drivers and cells[drivers[bit]]["type"] in ("LUT4", "CCU2C", "TRELLIS_DPR16X4"):
                parent[find(name)] = find(drivers[bit])
        if cell["type"] == "CCU2C":
            bit = connections.get("CIN", [None])[0]
            if bit in drivers and cells[drivers[bit]]["type"] == "CCU2C":
                parent[find(name)] = find(drivers[bit])
        if cell["type"] in ("LUT4", "CCU2C", "TRELLIS_DPR16X4"):
            if any(bit in outputs for port in ("Z", "S0", "S1", "DO0", "DO1", "DO2", "DO3")
                   for bit in connections.get(port, [])):
                seeds.add(name)
    seed_groups = {find(name) for name in seeds}
    ports = {f"shell.{name}" for name in cells if find(name) in seed_groups}
    return {"prefixes": prefixes, "ports": ports}


def origin_name(key):
    name = base_name(key)
    return name[:name.index("$", 1)] if "$" in name[1:] else name





def fingerprint(shell_path):
    with open(shell_path) as handle:
        design = json.load(handle)
    digest = hashlib.sha256()
    for name in sorted(design["modules"]):
        module = design["modules"][name]
        digest.update(name.encode())
        for cell_name in sorted(module["cells"]):
            cell = module["cells"][cell_name]
            if cell["type"] == "$scopeinfo":
                continue
            digest.update(json.dumps([cell_name, cell["type"], cell.get("parameters", {}),
                                      cell["connections"]], sort_keys=True).encode())
        digest.update(json.dumps(module.get("ports", {}), sort_keys=True).encode())
    return digest.hexdigest()[:16]


def is_exempt(key, exempt):
    name = base_name(key)
    return any(name.startswith(prefix) for prefix in exempt["prefixes"])


def is_port_cell(key, exempt):
    return origin_name(key) in exempt["ports"]


# ===========================================================================
# lock file
# ===========================================================================
def read_lock(path):
    header, bels = {}, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("# lock "):
                for item in line[len("# lock "):].split():
                    key, _, value = item.partition("=")
                    header[key] = value
                continue
            if line.startswith("#") or not line.strip():
                continue
            key, _, bel = line.rstrip("\n").rpartition(" ")
            bels[key] = bel
    if "netlist" not in header:
        raise ValueError(f"{path}: no '# lock netlist=' header")
    return header, bels


def write_lock(routed_path, floorplan_path, shell_path, out_path, note):
    _, rules = read_floorplan(floorplan_path)
    placed, roles = routed_assignment(routed_path, rules, shell_exempt(shell_path, floorplan_path))
    lines = [f"{key} {placed[key][1]}" for key in sorted(placed) if roles[key][1] == "shell"]
    free = {}
    for key, (_, role) in roles.items():
        if role in ("exempt", "boundary", "port"):
            free[role] = free.get(role, 0) + 1
    with open(out_path, "w") as out:
        out.write("# ---------------------------------------------------------------------------\n")
        out.write("# shell_lock.txt : shell placement, generated by flow/lock.sh\n")
        out.write("# ---------------------------------------------------------------------------\n")
        out.write(f"# lock netlist={fingerprint(shell_path)} {note}\n")
        out.write("# Do not edit. Rebuild with 'make lock' whenever the shell changes.\n")
        out.write("\n".join(lines) + "\n")
    print(f"{out_path}: {len(lines)} shell cells locked, {free.get('exempt', 0)} image-dependent, "
          f"{free.get('boundary', 0)} boundary and {free.get('port', 0)} other port cells left free")


# ===========================================================================
# checks
# ===========================================================================
def check(routed_path, floorplan_path, lock_path, shell_path, scope="all"):
    if scope not in ("all", "shell"):
        raise ValueError(f"unknown scope {scope}")
    areas, rules = read_floorplan(floorplan_path)
    placed, roles = routed_assignment(routed_path, rules, shell_exempt(shell_path, floorplan_path))
    problems = []
    locked = lock_path != "-"
    header, lock = read_lock(lock_path) if locked else ({}, {})
    if locked and header["netlist"] != fingerprint(shell_path):
        problems.append(f"lock made for shell netlist {header['netlist']}, "
                        f"this one is {fingerprint(shell_path)}")

    count = {}
    for key, (cell_type, bel) in sorted(placed.items()):
        area, role = roles[key]
        count[role] = count.get(role, 0) + 1
        location = bel_location(bel)
        if role in ("variant", "boundary"):
            if scope == "all" and (location is None or not contains(areas[area], *location)):
                problems.append(f"{key}: at {bel}, outside area {area}")
            continue
        if location and contains(areas["variant"], *location):
            problems.append(f"{key}: shell cell at {bel}, inside the variant area")
        if role in ("exempt", "port") or not locked:
            continue
        if key not in lock:
            problems.append(f"{key}: shell cell missing from the lock")
        elif lock[key] != bel:
            problems.append(f"{key}: at {bel}, locked at {lock[key]}")
    missing = [key for key in lock if key not in placed or roles[key][1] != "shell"]
    for key in missing[:10]:
        problems.append(f"{key}: locked cell not a shell cell of the design")
    problems += [f"... {len(missing) - 10} more locked cells missing"] if len(missing) > 10 else []
    for line in problems[:30]:
        print(line)
    if problems:
        sys.exit(f"{routed_path}: floorplan check FAILED, {len(problems)} problems")
    locked_text = f"all {len(lock)} locked cells at their bels" if locked else "no lock applied"
    if scope == "shell":
        count["variant"] = count["boundary"] = "unchecked"
    print(f"{routed_path}: floorplan check passed, {count.get('shell', 0)} shell cells outside the "
          f"variant area ({locked_text}), {count.get('exempt', 0)} image-dependent and {count.get('port', 0)} "
          f"port cells of the shell outside it, {count.get('variant', 0)} variant and "
          f"{count.get('boundary', 0)} boundary cells in their areas")


def compare(first_path, second_path, floorplan_path, shell_path):
    _, rules = read_floorplan(floorplan_path)
    exempt = shell_exempt(shell_path, floorplan_path)
    first, first_roles = routed_assignment(first_path, rules, exempt)
    second, second_roles = routed_assignment(second_path, rules, exempt)
    a = {key: value for key, value in first.items() if first_roles[key][1] == "shell"}
    b = {key: value for key, value in second.items() if second_roles[key][1] == "shell"}
    problems = [f"only in {first_path}: {key}" for key in sorted(set(a) - set(b))]
    problems += [f"only in {second_path}: {key}" for key in sorted(set(b) - set(a))]
    problems += [f"{key}: {a[key][1]} against {b[key][1]}" for key in sorted(set(a) & set(b)) if a[key] != b[key]]
    for line in problems[:30]:
        print(line)
    if problems:
        sys.exit(f"shell placements differ: {len(problems)} cells")
    print(f"shell placements identical: {len(a)} cells (image-dependent instances "
          f"{' '.join(exempt['prefixes']) or 'none'} and port cells not compared)")


def usage(routed_path, floorplan_path, shell_path):
    _, rules = read_floorplan(floorplan_path)
    placed, roles = routed_assignment(routed_path, rules, shell_exempt(shell_path, floorplan_path))
    kinds = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
    table = {}
    for key, (cell_type, _) in placed.items():
        if cell_type not in kinds:
            continue
        area, role = roles[key]
        group = f"{area} ({role})"
        table.setdefault(group, dict.fromkeys(kinds, 0))[cell_type] += 1
    print(f"{'area (role)':28s}" + "".join(f"{kind:>14s}" for kind in kinds))
    for group in sorted(table):
        print(f"{group:28s}" + "".join(f"{table[group][kind]:14d}" for kind in kinds))


def main(argv):
    commands = {
        "fingerprint": lambda shell: print(fingerprint(shell)),
        "lock": lambda routed, floorplan, shell, out, *note: write_lock(routed, floorplan, shell, out, " ".join(note)),
        "check": check,
        "compare": compare,
        "usage": usage,
    }
    if len(argv) < 2 or argv[1] not in commands:
        sys.exit("usage: placement.py fingerprint|lock|check|compare|usage ...")
    try:
        commands[argv[1]](*argv[2:])
    except (ValueError, KeyError, OSError) as error:
        sys.exit(f"placement.py {argv[1]}: {error}")


if __name__ == "__main__":
    main(sys.argv)
