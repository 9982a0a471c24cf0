# ---------------------------------------------------------------------------
# host_paths.py : nextpnr script, routed host bridge paths
# ---------------------------------------------------------------------------
# Runs inside nextpnr-ecp5 with --run on a routed design, started by
# flow/host_timing.py with DYER_HOST_PINS (the ports, as JSON) and
# DYER_HOST_PATHS (the file to write) set.
import json
import os
import re

pins = json.loads(os.environ["DYER_HOST_PINS"])
GENERAL_WIRE = re.compile(r"^[HV]0[0-6]")
REGISTER_INPUTS = {"DI", "M", "CE", "LSR"}
RAM_WRITE_INPUTS = {"WD", "WD0", "WD1", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"}
LUT_INPUTS = ("A", "B", "C", "D")


# The binding's map and vector iterators cannot be unpacked in a
# comprehension, so every walk goes through these two.
def pairs(mapping):
    iterator = iter(mapping)
    while True:
        try:
            item = next(iterator)
        except StopIteration:
            return
        yield item.first, item.second


def listed(sequence):
    iterator = iter(sequence)
    found = []
    while True:
        try:
            found.append(next(iterator))
        except StopIteration:
            return found


cells = dict(pairs(ctx.cells))
nets = dict(pairs(ctx.nets))


def port_net(cell, port):
    ports = cell.ports
    if port not in ports:
        return None
    return ports[port].net


def node(cell, port):
    return f"{cell.name}:{port}"


# ===========================================================================
# route delay of one arc, summed over its pips
# ===========================================================================
# getNetinfoRouteDelay gives the slow corner only; the pip sum gives both.
def route_delay(net, user):
    wires = {str(wire): pip_map.pip for wire, pip_map in pairs(net.wires)}
    wire = ctx.getBelPinWire(user.cell.bel, user.port)
    fastest = slowest = 0
    general = 0
    for _ in range(10000):
        if GENERAL_WIRE.match(str(wire).split("/")[-1]):
            general += 1
        if str(wire) not in wires:
            raise SystemExit(f"host_paths: {net.name} does not reach {node(user.cell, user.port)}")
        pip = wires[str(wire)]
        if pip is None or str(pip) in ("", "None"):
            return fastest, slowest, general
        delay = ctx.getPipDelay(pip)
        fastest += delay.minDelay()
        slowest += delay.maxDelay()
        wire = ctx.getPipSrcWire(pip)
    raise SystemExit(f"host_paths: route of {net.name} does not end")


arcs = []
endpoints = []
starts = []
seen_forward = set()
seen_backward = set()


def add_route(net, user):
    fastest, slowest, general = route_delay(net, user)
    arcs.append({"from": node(net.driver.cell, net.driver.port), "to": node(user.cell, user.port),
                 "kind": "route", "net": net.name, "min": fastest, "max": slowest})
    return general


# ===========================================================================
# forward cone of an input, up to the registers
# ===========================================================================
def forward(net):
    if net.name in seen_forward:
        return
    seen_forward.add(net.name)
    for user in listed(net.users):
        add_route(net, user)
        cell, port = user.cell, str(user.port)
        kind = str(cell.type)
        here = node(cell, port)
        if kind == "TRELLIS_FF" and port in REGISTER_INPUTS:
            clock = port_net(cell, "CLK")
            endpoints.append({"node": here, "type": "register", "cell_port": port,
                              "clock": clock.name if clock else None})
        elif kind == "TRELLIS_COMB" and port in RAM_WRITE_INPUTS:
            clock = port_net(cell, "WCK")
            endpoints.append({"node": here, "type": "ram write", "cell_port": port,
                              "clock": clock.name if clock else None})
        elif kind == "TRELLIS_COMB" and port in LUT_INPUTS + ("M", "FXA", "FXB"):
            outputs = ["OFX"] if port in ("M", "FXA", "FXB") else ["F", "OFX"]
            for output in outputs:
                onward = port_net(cell, output)
                if onward is None:
                    continue
                arcs.append({"from": here, "to": node(cell, output), "kind": "cell",
                             "arc": f"{port}-{output}"})
                forward(onward)
        else:
            endpoints.append({"node": here, "type": f"unsupported {kind}.{port}", "cell_port": port,
                              "clock": None})


# ===========================================================================
# backward cone of an output, back to the registers
# ===========================================================================
def backward(net):
    if net.name in seen_backward:
        return
    seen_backward.add(net.name)
    driver = net.driver
    cell = driver.cell
    if cell is None or str(cell.type) in ("VCC", "GND"):
        starts.append({"node": f"{net.name}:constant", "type": "constant", "clock": None})
        return
    port = str(driver.port)
    kind = str(cell.type)
    here = node(cell, port)
    if kind == "TRELLIS_FF" and port == "Q":
        clock = port_net(cell, "CLK")
        starts.append({"node": here, "type": "register", "clock": clock.name if clock else None})
        return
    if kind == "TRELLIS_COMB" and port in ("F", "OFX"):
        inputs = LUT_INPUTS if port == "F" else LUT_INPUTS + ("M", "FXA", "FXB")
        constant = True
        for pin in inputs:
            source = port_net(cell, pin)
            if source is None:
                continue
            constant = False
            arcs.append({"from": node(cell, pin), "to": here, "kind": "cell", "arc": f"{pin}-{port}"})
            for user in listed(source.users):
                if user.cell.name == cell.name and str(user.port) == pin:
                    add_route(source, user)
            backward(source)
        if constant:
            starts.append({"node": here, "type": "constant", "clock": None})
        return
    starts.append({"node": here, "type": f"unsupported {kind}.{port}", "clock": None})


def io_cell(port_name):
    for cell in cells.values():
        if str(cell.type) != "TRELLIS_IO":
            continue
        pad = port_net(cell, "B")
        if pad is not None and pad.name == port_name:
            return cell
    return None


# ===========================================================================
# inputs: delay line, then the fabric cone
# ===========================================================================
report = {"inputs": {}, "outputs": {}, "clock": None, "arcs": arcs, "endpoints": endpoints,
          "starts": starts}

for name in pins["inputs"]:
    pad = io_cell(name)
    if pad is None:
        report["inputs"][name] = None
        continue
    entry = {"io": pad.name, "bel": str(pad.bel), "delay_line": None, "start": None}
    received = port_net(pad, "O")
    if received is None:
        report["inputs"][name] = entry
        continue
    users = listed(received.users)
    logic = users[0].cell if len(users) == 1 else None
    if logic is not None and str(logic.type) in ("SIOLOGIC", "IOLOGIC") and str(users[0].port) == "PADDI":
        value = logic.params["DELAY.DEL_VALUE"] if "DELAY.DEL_VALUE" in logic.params else None
        entry["delay_line"] = {"cell": logic.name, "bel": str(logic.bel),
                               "value": int(value, 2) if value is not None else None}
        delayed = port_net(logic, "INDD")
        entry["start"] = node(logic, "INDD")
        if delayed is not None:
            forward(delayed)
    else:
        entry["start"] = node(pad, "O")
        forward(received)
    report["inputs"][name] = entry

# ===========================================================================
# outputs: data and enable of each pad
# ===========================================================================
for name in pins["outputs"]:
    pad = io_cell(name)
    if pad is None:
        report["outputs"][name] = None
        continue
    entry = {"io": pad.name, "bel": str(pad.bel), "pins": {}}
    for pin in ("I", "T"):
        source = port_net(pad, pin)
        if source is None:
            continue
        entry["pins"][pin] = node(pad, pin)
        for user in listed(source.users):
            if user.cell.name == pad.name and str(user.port) == pin:
                add_route(source, user)
        backward(source)
    report["outputs"][name] = entry

# ===========================================================================
# clock: ball to buffer, then the global network
# ===========================================================================
pad = io_cell(pins["clock"])
if pad is not None and port_net(pad, "O") is not None:
    received = port_net(pad, "O")
    clock = {"io": pad.name, "bel": str(pad.bel), "buffer": None}
    for user in listed(received.users):
        if str(user.cell.type) == "DCCA" and str(user.port) == "CLKI":
            feed_min, feed_max, feed_general = route_delay(received, user)
            network = port_net(user.cell, "CLKO")
            sinks = listed(network.users) if network is not None else []
            general_wires = sorted({str(wire) for wire, _ in pairs(network.wires)
                                    if GENERAL_WIRE.match(str(wire).split("/")[-1])}) if network else []
            delays = [route_delay(network, sink) for sink in sinks]
            clock["buffer"] = {
                "cell": user.cell.name, "bel": str(user.cell.bel), "net": network.name if network else None,
                "feed_min": feed_min, "feed_max": feed_max, "feed_general_wires": feed_general,
                "sinks": len(sinks), "general_wires": len(general_wires),
                "general_examples": general_wires[:5],
                "sink_min": min((d[0] for d in delays), default=None),
                "sink_max": max((d[1] for d in delays), default=None),
            }
    report["clock"] = clock

with open(os.environ["DYER_HOST_PATHS"], "w") as out:
    json.dump(report, out, indent=1)
print(f"host_paths: {len(arcs)} arcs, {len(endpoints)} endpoints, {len(starts)} starts")
