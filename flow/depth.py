#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# depth.py : logic depth between registers of a synthesized netlist
# ---------------------------------------------------------------------------
"""Longest register-to-register paths of a synth_ecp5 netlist, in logic levels.

A LUT4, a distributed RAM read or the first cell of a carry chain counts one level, each further
carry cell 0.15, and a block RAM read counts four levels from the clock. The levels are a guide
to where placement will find long paths, not a timing figure.
"""
import argparse
import collections
import json
import re
import sys

SEQUENTIAL_OUT = {"TRELLIS_FF": {"Q"}}
BRAM_LEVELS = 4.0
CARRY_HOP = 0.15

# combinational arcs: cell type -> (inputs, outputs)
COMBINATIONAL = {
    "LUT4": ({"A", "B", "C", "D"}, {"Z"}),
    "CCU2C": ({"A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"}, {"S0", "S1", "COUT"}),
    "PFUMX": ({"ALUT", "BLUT", "C0"}, {"Z"}),
    "L6MUX21": ({"D0", "D1", "SD"}, {"Z"}),
}


def load(path):
    netlist = json.load(open(path))
    modules = netlist["modules"]
    tops = [name for name, module in modules.items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"{path}: expected one top module, found {tops}")
    return modules[tops[0]]


def net_names(module):
    names = {}
    for name, entry in module["netnames"].items():
        hidden = entry.get("hide_name", 0)
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(entry["bits"]) == 1 else f"{name}[{index}]"
            best = names.get(bit)
            if best is None or (best[0], len(best[1])) > (hidden, len(label)):
                names[bit] = (hidden, label)
    return {bit: label for bit, (_, label) in names.items()}


def analyse(module):
    drivers = {}
    cells = module["cells"]
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if not isinstance(bit, str):
                        drivers[bit] = (name, port)

    arrival = {}
    source = {}
    sys.setrecursionlimit(1000000)

    def level(bit):
        if isinstance(bit, str) or bit not in drivers:
            return 0.0, None
        if bit in arrival:
            return arrival[bit], source[bit]
        name, port = drivers[bit]
        cell = cells[name]
        kind = cell["type"]
        best, origin = 0.0, bit
        if kind == "DP16KD":
            best = BRAM_LEVELS
        elif kind == "TRELLIS_DPR16X4" and port.startswith("DO"):
            for pin in ("RAD0", "RAD1", "RAD2", "RAD3"):
                for driver_bit in cell["connections"].get(pin, []):
                    value, start = level(driver_bit)
                    if value + 1.0 > best:
                        best, origin = value + 1.0, start or origin
            best = max(best, 1.0)
        elif kind in COMBINATIONAL:
            inputs, _ = COMBINATIONAL[kind]
            for pin in inputs:
                for driver_bit in cell["connections"].get(pin, []):
                    value, start = level(driver_bit)
                    step = CARRY_HOP if pin == "CIN" else 1.0
                    if value + step > best:
                        best, origin = value + step, start or origin
        arrival[bit] = best
        source[bit] = origin
        return best, origin

    endpoints = []
    for name, cell in cells.items():
        label = name
        if cell["type"] == "TRELLIS_FF":
            label = cell["connections"]["Q"][0]
        kind = cell["type"]
        if kind in COMBINATIONAL:
            continue
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "input" or port == "CLK" or port.startswith("CLK"):
                continue
            if kind == "TRELLIS_DPR16X4" and port.startswith("RAD"):
                continue
            for bit in bits:
                value, start = level(bit)
                if start is not None:
                    endpoints.append((value, label, port, start))
    return endpoints


def short(name, depth):
    """Hierarchy prefix of a net name, without the cell suffixes that synthesis appends."""
    name = re.split(r"_(?:LUT4|TRELLIS|CCU2C|DP16KD|PFUMX)", name)[0]
    name = re.sub(r"\[\d+\]$", "", name)
    return ".".join(name.split(".")[:depth]) if depth else name


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--min", type=float, default=10.0, help="levels to report")
    parser.add_argument("--top", type=int, default=40, help="paths to list")
    parser.add_argument("--group", type=int, default=3, help="hierarchy depth of the summary")
    options = parser.parse_args(argv)

    module = load(options.netlist)
    names = net_names(module)
    endpoints = [(value, names.get(cell, cell) if isinstance(cell, int) else cell, port,
                  names.get(start, str(start)))
                 for value, cell, port, start in analyse(module)]
    if not endpoints:
        sys.exit(f"{options.netlist}: no register endpoints found")

    # one line per destination cell, its deepest input
    deepest = {}
    for value, cell, port, start in endpoints:
        if cell not in deepest or value > deepest[cell][0]:
            deepest[cell] = (value, port, start)
    ranked = sorted(deepest.items(), key=lambda item: -item[1][0])

    summary = collections.Counter()
    worst = {}
    for cell, (value, port, start) in ranked:
        if value >= options.min:
            key = (short(start, options.group), short(cell, options.group))
            summary[key] += 1
            worst[key] = max(worst.get(key, 0.0), value)

    print(f"Endpoints at {options.min} levels or more: {sum(summary.values())} of {len(ranked)}")
    print("By source and destination group (count, worst)")
    for key, count in sorted(summary.items(), key=lambda item: -worst[item[0]]):
        print(f"  {count:6d} {worst[key]:6.2f}  {key[0]} -> {key[1]}")
    print("Deepest endpoints")
    for cell, (value, port, start) in ranked[:options.top]:
        print(f"  {value:6.2f}  {start} -> {cell}.{port}")


if __name__ == "__main__":
    main()
