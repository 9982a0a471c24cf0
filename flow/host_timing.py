#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# host_timing.py : host bridge I/O budget of a routed image
# ---------------------------------------------------------------------------
"""Read the host bridge paths of a routed run (RUN-routed.json, RUN.config)
and check them against the budget of Interface, section 1.3. Exits with
status 1 on any miss or on anything it cannot read."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

PERIOD = 1000.0 / 60.0
SPEED = 8

# assumed figures (a) of the budget, ns
BRIDGE_OUTPUT_MIN = 1.00
BRIDGE_OUTPUT_MAX = 7.15
BRIDGE_SETUP = 7.50
BRIDGE_HOLD = 0.00
BOARD = 0.50
CLOCK_INSERTION = 2.50
TAP_STEP = 0.025

DATA = [f"host_d[{bit}]" for bit in range(8)]
INPUTS = DATA + ["host_rxf_n", "host_txe_n"]
OUTPUTS = DATA + ["host_rd_n", "host_wr_n", "host_oe_n", "host_siwu_n"]
CLOCK = "host_clk"

CELL_ARCS = {
    "A-F": ("A0", "F0"), "B-F": ("B0", "F0"), "C-F": ("C0", "F0"), "D-F": ("D0", "F0"),
    "A-OFX": ("A0", "OFX0"), "B-OFX": ("B0", "OFX0"), "C-OFX": ("C0", "OFX0"), "D-OFX": ("D0", "OFX0"),
    "M-OFX": ("M0", "OFX0"), "FXA-OFX": ("FXA", "OFX1"), "FXB-OFX": ("FXB", "OFX1"),
}
REGISTER_PINS = {"DI": "DI0", "M": "M0", "CE": "CE", "LSR": "LSR"}


class BudgetError(Exception):
    pass


# ===========================================================================
# Trellis timing database
# ===========================================================================
def database_root():
    candidates = [os.environ.get("TRELLIS_DB", "")]
    ecppack = shutil.which("ecppack")
    if ecppack:
        candidates.append(os.path.join(os.path.dirname(os.path.dirname(ecppack)), "share/trellis/database"))
    candidates += ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]
    for root in candidates:
        if root and os.path.exists(os.path.join(root, "ECP5", "timing", f"speed_{SPEED}", "cells.json")):
            return root
    raise BudgetError("no Trellis database found (set TRELLIS_DB)")


class CellTiming:
    """Delays of one speed grade, in ns, as (fastest, slowest) of the
    database's min, typ and max triplet."""

    def __init__(self, path):
        self.path = path
        self.cells = json.load(open(path))

    def entries(self, cell):
        if cell not in self.cells:
            raise BudgetError(f"{self.path}: no cell {cell}")
        return self.cells[cell]

    def path_delay(self, cell, source, sink):
        for entry in self.entries(cell):
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                delays = entry["rising"] + entry["falling"]
                return min(delays) / 1000.0, max(delays) / 1000.0
        raise BudgetError(f"{self.path}: no arc {source} to {sink} in {cell}")

    def check(self, cell, pin):
        for entry in self.entries(cell):
            if entry["type"] == "SetupHold" and entry["pin"] == pin:
                return max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0
        raise BudgetError(f"{self.path}: no setup and hold for {cell}.{pin}")


# ===========================================================================
# pins, standards and the configuration
# ===========================================================================
def io_types(lpf_path):
    types = {}
    for line in open(lpf_path):
        match = re.match(r'\s*IOBUF\s+PORT\s+"([^"]+)".*IO_TYPE=(\w+)', line)
        if match:
            types[match.group(1)] = match.group(2)
    return types


def config_tiles(config_path):
    tiles, current = {}, None
    for line in open(config_path):
        line = line.strip()
        if line.startswith(".tile "):
            current = tiles.setdefault(line.split()[1], [])
        elif current is not None and line:
            current.append(line)
    if not tiles:
        raise BudgetError(f"{config_path}: no tiles")
    return tiles


def configured_taps(tiles, bel):
    """Delay taps written for the I/O cell at BEL, taken from the PIC tile
    that holds its base type. Only the top side is handled."""
    match = re.match(r"X(\d+)/Y(\d+)/S?IOLOGIC([A-D])$", bel)
    if not match:
        raise BudgetError(f"delay line on {bel}, not an I/O logic site")
    column, row, letter = int(match.group(1)), int(match.group(2)), match.group(3)
    if row != 0:
        raise BudgetError(f"delay line on {bel}, only top-side pins are handled")
    base = f"enum: PIO{letter}.BASE_TYPE "
    for name, lines in sorted(tiles.items()):
        tile = re.match(r"MIB_R1C(\d+):PICT([01])$", name)
        if not tile or int(tile.group(1)) not in (column, column + 1):
            continue
        if int(tile.group(1)) == column + 1 and tile.group(2) != "1":
            continue
        if not any(line.startswith(base) for line in lines):
            continue
        for line in lines:
            word = re.match(rf"word: IOLOGIC{letter}\.DELAY\.DEL_VALUE ([01]+)$", line)
            if word:
                return int(word.group(1), 2), name
        return 0, name
    raise BudgetError(f"no PIC tile configures {bel}")


# ===========================================================================
# paths through the routed cones
# ===========================================================================
class Cones:
    def __init__(self, paths, timing):
        self.forward = {}
        self.backward = {}
        for arc in paths["arcs"]:
            if arc["kind"] == "route":
                delay = (arc["min"] / 1000.0, arc["max"] / 1000.0)
            elif arc["kind"] == "cell":
                if arc["arc"] not in CELL_ARCS:
                    raise BudgetError(f"no delay for the logic arc {arc['arc']} of {arc['to']}")
                delay = timing.path_delay("SLOGICB", *CELL_ARCS[arc["arc"]])
            else:
                raise BudgetError(f"unknown arc kind {arc['kind']}")
            self.forward.setdefault(arc["from"], []).append((arc["to"], delay))
            self.backward.setdefault(arc["to"], []).append((arc["from"], delay))
        self.endpoints = {entry["node"]: entry for entry in paths["endpoints"]}
        self.starts = {entry["node"]: entry for entry in paths["starts"]}

    def reach(self, node, graph, ends, memo, trail=()):
        """Shortest and longest delay from NODE to any of ENDS, and the ends."""
        if node in memo:
            return memo[node]
        if node in trail:
            raise BudgetError(f"combinational loop through {node}")
        found = []
        if node in ends:
            found.append((0.0, 0.0, node))
        for onward, (fastest, slowest) in graph.get(node, []):
            for low, high, end in self.reach(onward, graph, ends, memo, trail + (node,)):
                found.append((low + fastest, high + slowest, end))
        memo[node] = found
        return found


def register_check(timing, endpoint):
    if endpoint["type"] == "register" and endpoint["cell_port"] in REGISTER_PINS:
        return timing.check("SLOGICB", REGISTER_PINS[endpoint["cell_port"]])
    if endpoint["type"] == "ram write":
        pin = endpoint["cell_port"]
        return timing.check("SDPRAME", "WD0" if pin == "WD" else pin)
    raise BudgetError(f"{endpoint['node']}: a bridge path ends in {endpoint['type']}")


# ===========================================================================
# budget
# ===========================================================================
def evaluate(paths, tiles, timing, standards):
    problems, setup_problems = [], []
    result = {"inputs": {}, "outputs": {}}

    clock = paths.get("clock")
    buffer = clock.get("buffer") if clock else None
    if buffer is None:
        raise BudgetError(f"{CLOCK} reaches no clock buffer")
    network = buffer["net"]
    if buffer["general_wires"] or buffer["feed_general_wires"]:
        problems.append(f"{CLOCK} uses general routing ({buffer['general_wires']} wires after the buffer, "
                        f"{buffer['feed_general_wires']} before it, e.g. {' '.join(buffer['general_examples'])}), "
                        f"so its insertion delay is not the budget's")
    result["clock"] = buffer

    cones = Cones(paths, timing)
    forward_memo, backward_memo = {}, {}
    for port in INPUTS:
        entry = paths["inputs"].get(port)
        if entry is None or entry.get("start") is None:
            raise BudgetError(f"{port}: no input path in the routed design")
        standard = standards.get(port)
        if standard is None:
            raise BudgetError(f"{port}: no IO_TYPE in the LPF")
        pad_fast, pad_slow = timing.path_delay(f"PIO:IOTYPE={standard}", "PAD", "PADDI")
        line = entry["delay_line"]
        if line is None:
            taps, tile = 0, None
            problems.append(f"{port}: no delay line, hold rests on routing")
        else:
            taps, tile = configured_taps(tiles, line["bel"])
            if taps != line["value"]:
                problems.append(f"{port}: {taps} taps in {tile}, {line['value']} in the netlist")
            if taps == 0:
                problems.append(f"{port}: delay line set to zero taps")
        found = cones.reach(entry["start"], cones.forward, cones.endpoints, forward_memo)
        if not found:
            raise BudgetError(f"{port}: reaches no register")
        line_delay = taps * TAP_STEP
        holds, setups = [], []
        for low, high, end in found:
            endpoint = cones.endpoints[end]
            if endpoint["clock"] != network:
                problems.append(f"{port}: reaches {end} clocked by {endpoint['clock']}, not {network}")
            setup, hold = register_check(timing, endpoint)
            required = BOARD + CLOCK_INSERTION + hold - BRIDGE_OUTPUT_MIN - BOARD
            built = pad_fast + line_delay + low
            holds.append((built - required, built, required, pad_fast + line_delay - required, low, end))
            arrival = pad_slow + line_delay + high + setup
            setups.append((PERIOD - BRIDGE_OUTPUT_MAX - BOARD - arrival, arrival, high + setup, end))
        hold_margin, built, required, _, route_min, hold_end = min(holds)
        guaranteed = min(item[3] for item in holds)
        setup_margin, arrival, route_max, setup_end = min(setups)
        result["inputs"][port] = {
            "taps": taps, "tile": tile, "pad": (pad_fast, pad_slow), "line": line_delay,
            "route_min": route_min, "route_max": route_max, "min_end": hold_end, "max_end": setup_end,
            "required": required, "built": built, "hold_margin": hold_margin,
            "guaranteed_margin": guaranteed, "ball_to_register": arrival, "setup_margin": setup_margin,
        }
        if hold_margin < 0:
            problems.append(f"{port}: hold missed, {built:.2f} ns from ball to {hold_end} against {required:.2f}")
        elif guaranteed < 0:
            problems.append(f"{port}: hold met only through routing, the pad and delay line leave "
                            f"{guaranteed:.2f} ns")
        if setup_margin < 0:
            setup_problems.append(f"{port}: setup missed by {-setup_margin:.2f} ns at {setup_end}")

    clock_fast, clock_slow = timing.path_delay("SLOGICB", "CLK", "Q0")
    for port in OUTPUTS:
        entry = paths["outputs"].get(port)
        if entry is None or not entry.get("pins"):
            raise BudgetError(f"{port}: no output path in the routed design")
        standard = standards.get(port)
        if standard is None:
            raise BudgetError(f"{port}: no IO_TYPE in the LPF")
        timed = {}
        for pin, pin_node in sorted(entry["pins"].items()):
            pad_fast, pad_slow = timing.path_delay(f"PIO:IOTYPE={standard}", "PADDO" if pin == "I" else "PADDT",
                                                   "PAD")
            found = cones.reach(pin_node, cones.backward, cones.starts, backward_memo)
            if not found:
                raise BudgetError(f"{port}.{pin}: no driver found")
            registered = []
            for low, high, start in found:
                origin = cones.starts[start]
                if origin["type"] == "constant":
                    continue
                if origin["type"] != "register":
                    raise BudgetError(f"{port}.{pin}: driven from {origin['type']} at {start}")
                if origin["clock"] != network:
                    problems.append(f"{port}.{pin}: driven from {start} clocked by {origin['clock']}")
                registered.append((clock_fast + low + pad_fast, clock_slow + high + pad_slow,
                                   {"pin": pin, "start": start, "route_max": high, "buffer": pad_slow}))
            if registered:
                timed[pin] = (min(item[0] for item in registered), max(item[1] for item in registered),
                              max(registered, key=lambda item: item[1])[2])
        if not timed:
            result["outputs"][port] = None
            continue
        # The enable of D[7:0] is switched on a cycle before WR# falls (host_pins state
        # DRIVE, asserted by the top-level testbench), so it has two periods.
        fastest = min(item[0] for item in timed.values())
        margin, slowest, worst = min(
            ((2 if pin == "T" else 1) * PERIOD - BOARD - CLOCK_INSERTION - item[1] - BOARD - BRIDGE_SETUP,
             item[1], item[2]) for pin, item in timed.items())
        result["outputs"][port] = dict(worst, register_to_ball=slowest, fastest=fastest, margin=margin,
                                       clock_to_output=clock_slow, hold=BOARD + fastest + BOARD - BRIDGE_HOLD)
        if margin < 0:
            setup_problems.append(f"{port}: bridge setup missed by {-margin:.2f} ns")
    result["problems"] = problems
    result["setup_problems"] = setup_problems
    return result


def print_result(result, label):
    buffer = result["clock"]
    print(f"Host bridge I/O timing, {label}")
    print(f"  {CLOCK} buffer {buffer['cell']} at {buffer['bel']}, {buffer['sinks']} clock pins, "
          f"{buffer['general_wires']} general routing wires")
    print("  Inputs (ns)         taps  line  pad min  route min  built  need   hold   pad max  route max"
          "  setup")
    for port, row in result["inputs"].items():
        print(f"  {port:18s} {row['taps']:5d} {row['line']:5.2f} {row['pad'][0]:8.2f} {row['route_min']:10.2f}"
              f" {row['built']:6.2f} {row['required']:5.2f} {row['hold_margin']:6.2f} {row['pad'][1]:9.2f}"
              f" {row['route_max']:10.2f} {row['setup_margin']:6.2f}")
    print("  Outputs (ns)        register to ball  bridge setup margin  bridge hold margin")
    for port, row in result["outputs"].items():
        if row is None:
            print(f"  {port:18s} constant")
            continue
        print(f"  {port:18s} {row['register_to_ball']:17.2f} {row['margin']:20.2f} {row['hold']:19.2f}")
    worst_hold = min(result["inputs"].items(), key=lambda item: item[1]["hold_margin"])
    worst_setup = min(result["inputs"].items(), key=lambda item: item[1]["setup_margin"])
    outputs = [(port, row) for port, row in result["outputs"].items() if row]
    worst_output = min(outputs, key=lambda item: item[1]["margin"])
    earliest = min(outputs, key=lambda item: item[1]["hold"])
    port, row = worst_hold
    print(f"Input hold: {port}, buffer {row['pad'][0]:.2f} + line {row['line']:.2f} + routing "
          f"{row['route_min']:.2f} to {row['min_end']} = {row['built']:.2f} ns against {row['required']:.2f}, "
          f"margin {row['hold_margin']:.2f} ({row['guaranteed_margin']:.2f} without routing)")
    port, row = worst_setup
    print(f"Input setup: {port}, buffer {row['pad'][1]:.2f} + line {row['line']:.2f} + routing, logic and "
          f"setup {row['route_max']:.2f} to {row['max_end']} = {row['ball_to_register']:.2f} ns, "
          f"margin {row['setup_margin']:.2f} before the clock delays")
    port, row = worst_output
    print(f"Output setup: {port}.{row['pin']}, clock to output {row['clock_to_output']:.2f} + routing and logic "
          f"{row['route_max']:.2f} from {row['start']} + buffer {row['buffer']:.2f} = "
          f"{row['register_to_ball']:.2f} ns, margin {row['margin']:.2f}")
    print(f"Output hold: {earliest[0]} changes at the bridge {earliest[1]['hold']:.2f} ns after the edge "
          f"at the earliest, with no insertion delay")
    print(f"Clock model: {buffer['feed_max'] / 1000.0:.2f} ns ball buffer to global buffer, "
          f"{buffer['sink_max'] / 1000.0:.2f} ns global buffer to the farthest clock pin")
    for problem in result["problems"] + result["setup_problems"]:
        print(f"  MISS {problem}")


def verdict(result, hold_only):
    if result["problems"] or (result["setup_problems"] and not hold_only):
        return False, "Host bridge timing: FAIL"
    if hold_only:
        return True, (f"Host bridge timing: PASS (hold and structure; {len(result['setup_problems'])} setup "
                      f"misses reported, not enforced)")
    return True, "Host bridge timing: PASS"


# ===========================================================================
# routed design
# ===========================================================================
def collect(run, paths_file):
    routed = f"{run}-routed.json"
    if not os.path.exists(routed):
        raise BudgetError(f"{routed} missing")
    environment = dict(os.environ)
    environment["DYER_HOST_PINS"] = json.dumps({"inputs": INPUTS, "outputs": OUTPUTS, "clock": CLOCK})
    environment["DYER_HOST_PATHS"] = paths_file
    if os.path.exists(paths_file):
        os.remove(paths_file)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "host_paths.py")
    with open(f"{run}-host-paths.log", "w") as log:
        status = subprocess.call(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", str(SPEED),
                                  "--json", routed, "--run", script],
                                 stdout=log, stderr=subprocess.STDOUT, env=environment)
    if status != 0 or not os.path.exists(paths_file):
        raise BudgetError(f"nextpnr could not read the paths of {routed} (see {run}-host-paths.log)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="run prefix, e.g. build/ci/images/sensor-s1")
    parser.add_argument("--paths", help="paths already read from the routed design")
    parser.add_argument("--lpf", default="constraints/dyer.lpf")
    parser.add_argument("--hold-only", action="store_true",
                        help="fail on hold and structure only, and report the setup margins")
    args = parser.parse_args()
    try:
        paths_file = args.paths or f"{args.run}-host-paths.json"
        if not args.paths:
            collect(args.run, paths_file)
        paths = json.load(open(paths_file))
        config = f"{args.run}.config"
        if not os.path.exists(config):
            raise BudgetError(f"{config} missing")
        timing = CellTiming(os.path.join(database_root(), "ECP5", "timing", f"speed_{SPEED}", "cells.json"))
        result = evaluate(paths, config_tiles(config), timing, io_types(args.lpf))
    except (BudgetError, OSError, KeyError, ValueError) as error:
        print(f"Host bridge timing: FAIL ({error})")
        sys.exit(1)
    print_result(result, os.path.basename(args.run))
    passed, line = verdict(result, args.hold_only)
    print(line)
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
