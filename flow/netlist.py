#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# netlist.py : query yosys netlists and compare the shell of two images
# ---------------------------------------------------------------------------
import json
import sys

def load(path):
    with open(path) as handle:
        return json.load(handle)


def module(design, name, path):
    if name not in design["modules"]:
        sys.exit(f"{path}: no module {name}")
    return design["modules"][name]


def parameter_value(text):
    if isinstance(text, int):
        return text
    if set(text) <= {"0", "1"}:
        return int(text, 2)
    sys.exit(f"parameter value {text!r} is not a plain number")


# ===========================================================================
# queries used by synth.sh
# ===========================================================================
def instance(path, parent, cell_type):
    cells = module(load(path), parent, path)["cells"]
    names = [name for name, cell in cells.items() if cell["type"] == cell_type]
    if len(names) != 1:
        sys.exit(f"{path}: {len(names)} instances of {cell_type} in {parent}, expected one")
    print(names[0])


def parameters(path, parent, name, overrides):
    cells = module(load(path), parent, path)["cells"]
    if name not in cells:
        sys.exit(f"{path}: no cell {name} in {parent}")
    values = {key: parameter_value(value) for key, value in cells[name]["parameters"].items()}
    for override in overrides:
        key, value = override.split("=")
        if key not in values:
            sys.exit(f"{path}: cell {name} has no parameter {key}")
        values[key] = int(value)
    print(" ".join(f"-set {key} {value}" for key, value in sorted(values.items())))


def parameter_names(path, parent, name):
    cells = module(load(path), parent, path)["cells"]
    if name not in cells:
        sys.exit(f"{path}: no cell {name} in {parent}")
    print(" ".join(sorted(cells[name]["parameters"])))


# ===========================================================================
# shell of a joined image against the one shell netlist
# ===========================================================================
def shell_identity(shell_path, *image_paths):
    shell = module(load(shell_path), "dyer_shell", shell_path)
    exempt = sorted(name for name, cell in shell["cells"].items() if cell["type"][:1].islower())
    boundary = set()
    for port in shell["ports"].values():
        if port["direction"] != "output":
            boundary.update(bit for bit in port["bits"] if not isinstance(bit, str))
    for name in exempt:
        for bits in shell["cells"][name]["connections"].values():
            boundary.update(bit for bit in bits if not isinstance(bit, str))
    reference = {name: cell for name, cell in shell["cells"].items()
                 if name not in exempt and cell["type"] != "$scopeinfo"}

    failed = False
    for image_path in image_paths:
        cells = module(load(image_path), "dyer_top", image_path)["cells"]
        problems = []
        forward, backward = {}, {}
        for name, cell in sorted(reference.items()):
            joined = cells.get(f"shell.{name}")
            if joined is None:
                problems.append(f"shell.{name}: missing")
                continue
            if joined["type"] != cell["type"] or joined.get("parameters") != cell.get("parameters"):
                problems.append(f"shell.{name}: type or parameters differ")
                continue
            if sorted(joined["connections"]) != sorted(cell["connections"]):
                problems.append(f"shell.{name}: ports differ")
                continue
            for port, bits in sorted(cell["connections"].items()):
                for bit, joined_bit in zip(bits, joined["connections"][port]):
                    if isinstance(bit, str) and bit != joined_bit:
                        problems.append(f"shell.{name}.{port}: constant {bit} became {joined_bit}")
                    elif isinstance(bit, str):
                        continue
                    elif forward.setdefault(bit, joined_bit) != joined_bit:
                        problems.append(f"shell.{name}.{port}: net split")
                    elif bit not in boundary and (isinstance(joined_bit, str)
                                                  or backward.setdefault(joined_bit, bit) != bit):
                        problems.append(f"shell.{name}.{port}: internal net merged or tied")
        extra = [name for name in cells if name.startswith("shell.") and name[6:] not in reference
                 and not any(name.startswith(f"shell.{prefix}.") for prefix in exempt)
                 and cells[name]["type"] != "$scopeinfo"]
        problems += [f"{name}: not in the shell netlist" for name in extra[:10]]
        for line in problems[:20]:
            print(line)
        if problems:
            print(f"{image_path}: shell differs from {shell_path} in {len(problems)} places")
            failed = True
        else:
            print(f"{image_path}: shell identical to {shell_path}, {len(reference)} cells "
                  f"({len(boundary)} boundary bits tied by the image; not compared: "
                  f"{', '.join('shell.' + name for name in exempt) or 'none'})")
    if failed:
        sys.exit(1)


# ===========================================================================
# host bridge inputs through their I/O cell delay lines
# ===========================================================================
HOST_INPUTS = [("host_d", bit) for bit in range(8)] + [("host_rxf_n", 0), ("host_txe_n", 0)]
HOST_TAPS = 59


def host_delays(*image_paths):
    failed = False
    for image_path in image_paths:
        top = module(load(image_path), "dyer_top", image_path)
        cells = top["cells"]
        drivers, sinks = {}, {}
        for name, cell in cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(port) == "output":
                        drivers.setdefault(bit, []).append((name, port))
                    else:
                        sinks.setdefault(bit, []).append((name, port))
        problems = []
        for port_name, index in HOST_INPUTS:
            label = f"{port_name}[{index}]" if port_name == "host_d" else port_name
            if port_name not in top["ports"]:
                problems.append(f"{label}: no such top-level port")
                continue
            ball = top["ports"][port_name]["bits"][index]
            users = sinks.get(ball, [])
            lines = [name for name, pin in users if cells[name]["type"] == "DELAYG" and pin == "A"]
            bypass = [name for name, pin in users if name not in lines]
            if len(lines) != 1 or bypass:
                problems.append(f"{label}: {len(lines)} delay lines on the ball and "
                                f"{len(bypass)} other users, expected one delay line alone")
                continue
            line = cells[lines[0]]
            taps = parameter_value(line["parameters"].get("DEL_VALUE", "0"))
            mode = line["parameters"].get("DEL_MODE", "")
            if taps != HOST_TAPS or mode != "USER_DEFINED":
                problems.append(f"{label}: delay line {mode} {taps} taps, expected USER_DEFINED {HOST_TAPS}")
        for line in problems:
            print(line)
        if problems:
            print(f"{image_path}: host bridge inputs: FAIL in {len(problems)} places")
            failed = True
        else:
            print(f"{image_path}: host bridge inputs: all {len(HOST_INPUTS)} reach the fabric only "
                  f"through a {HOST_TAPS}-tap delay line")
    if failed:
        sys.exit(1)


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: netlist.py instance|parameters|parameter-names|shell-identity|host-delays ...")
    command, arguments = argv[1], argv[2:]
    if command == "instance":
        instance(*arguments)
    elif command == "parameters":
        parameters(arguments[0], arguments[1], arguments[2], arguments[3:])
    elif command == "parameter-names":
        parameter_names(*arguments)
    elif command == "shell-identity":
        shell_identity(*arguments)
    elif command == "host-delays":
        host_delays(*arguments)
    else:
        sys.exit(f"unknown command {command}")


if __name__ == "__main__":
    main(sys.argv)
