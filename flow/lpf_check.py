#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lpf_check.py : pin, bank and I/O standard check of the LPF
# ---------------------------------------------------------------------------
"""Check constraints/dyer.lpf against the top-level ports, the Trellis
package database and the pin table of doc/if/pins.rst. Exits with status 1
on any finding."""

import argparse
import json
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

BANK_STANDARD = {0: "LVCMOS18", 1: "LVCMOS33", 2: "LVCMOS25", 3: "LVCMOS25",
                 6: "LVCMOS25", 7: "LVCMOS25"}
PHY_BANK = {0: 7, 1: 6, 2: 2, 3: 3}
CLOCK_PORTS = ["clk_25m", "host_clk"] + [f"phy{p}_rxc" for p in range(4)]


def expected_bank(port):
    name = port.split("[")[0]
    match = re.match(r"phy(\d)_", name)
    if match:
        return PHY_BANK[int(match.group(1))]
    if name.startswith("hram_"):
        return 0
    return 1


def expected_function(port):
    match = re.match(r"phy(\d)_rxc$", port)
    if match:
        return f"PCLKT{PHY_BANK[int(match.group(1))]}_0"
    if port == "host_clk":
        return "PCLKT1_0"
    if port == "clk_25m":
        return "URC_GPLL1T_IN"
    return None


def top_ports(path):
    ports = []
    text = open(path).read()
    header = text[text.index("module dyer_top"):text.index(");")]
    pattern = r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\w+)"
    for match in re.finditer(pattern, header, re.M):
        name = match.group(5)
        if match.group(2):
            low, high = sorted((int(match.group(3)), int(match.group(4))))
            ports += [f"{name}[{i}]" for i in range(low, high + 1)]
        else:
            ports.append(name)
    return ports


def package_pins(path, package):
    database = json.load(open(path))
    meta = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for ball, where in database["packages"][package].items():
        info = meta.get((where["col"], where["row"], where["pio"]), {})
        pins[ball] = (info.get("bank"), info.get("function", ""))
    return pins


def parse_lpf(path, errors):
    locate, iobuf, frequency = {}, {}, {}
    statements = re.compile(
        r'^(?:'
        r'LOCATE\s+COMP\s+"(?P<loc_port>[^"]+)"\s+SITE\s+"(?P<site>[^"]+)"'
        r'|IOBUF\s+PORT\s+"(?P<buf_port>[^"]+)"(?P<attrs>(?:\s+\w+=\w+)*)'
        r'|FREQUENCY\s+(?P<kind>PORT|NET)\s+"(?P<clock>[^"]+)"\s+(?P<mhz>[\d.]+)\s*MHz'
        r'|BLOCK\s+(?:RESETPATHS|ASYNCPATHS)'
        r')\s*;$')
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        match = statements.match(line)
        if not match:
            errors.append(f"line {number}: not understood: {line}")
            continue
        if match.group("loc_port"):
            port = match.group("loc_port")
            if port in locate:
                errors.append(f"line {number}: {port} located twice")
            locate[port] = (match.group("site"), number)
        elif match.group("buf_port"):
            port = match.group("buf_port")
            attrs = dict(a.split("=") for a in match.group("attrs").split())
            if port in iobuf:
                errors.append(f"line {number}: {port} has two IOBUF lines")
            iobuf[port] = (attrs, number)
        elif match.group("clock"):
            frequency[(match.group("kind"), match.group("clock"))] = float(match.group("mhz"))
    return locate, iobuf, frequency


def check_document(path, ports, locate, iobuf, pins, errors):
    rows = {}
    row = re.compile(r"^\s+(\w+(?:\[\d+\])?)\s+([A-Z]\d+)\s+(\d)\s+(LVCMOS\d\d)\s+(in|out|inout)\s")
    for number, line in enumerate(open(path), 1):
        match = row.match(line)
        if not match:
            continue
        port, ball, bank, standard = match.group(1, 2, 3, 4)
        if port in rows:
            errors.append(f"{path}:{number}: {port} listed twice")
        rows[port] = (ball, int(bank), standard, number)
    for port in ports:
        if port not in rows:
            errors.append(f"{path}: {port} missing from the pin table")
            continue
        ball, bank, standard, number = rows[port]
        if port in locate and locate[port][0] != ball:
            errors.append(f"{path}:{number}: {port} on {ball}, the LPF has {locate[port][0]}")
        if ball in pins and pins[ball][0] != bank:
            errors.append(f"{path}:{number}: {port} bank {bank}, {ball} is in bank {pins[ball][0]}")
        if port in iobuf and iobuf[port][0].get("IO_TYPE") != standard:
            errors.append(f"{path}:{number}: {port} is {standard} in the table")
    for port in rows:
        if port not in ports:
            errors.append(f"{path}: {port} is not a port of dyer_top")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default="constraints/dyer.lpf")
    parser.add_argument("--top", default="rtl/top/dyer_top.v")
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--package", default=PACKAGE)
    parser.add_argument("--doc", default="doc/if/pins.rst")
    args = parser.parse_args()

    errors = []
    ports = top_ports(args.top)
    pins = package_pins(args.iodb, args.package)
    locate, iobuf, frequency = parse_lpf(args.lpf, errors)

    # every port placed once, in its bank, with the bank's standard
    sites = {}
    for port in ports:
        bank = expected_bank(port)
        if port not in locate:
            errors.append(f"{port}: no LOCATE")
        else:
            site, number = locate[port]
            if site not in pins:
                errors.append(f"line {number}: {port} on {site}, not a {args.package} I/O ball")
            else:
                actual_bank, function = pins[site]
                if actual_bank != bank:
                    errors.append(f"line {number}: {port} on {site} in bank {actual_bank}, expected bank {bank}")
                wanted = expected_function(port)
                if wanted and function != wanted:
                    errors.append(f"line {number}: {port} on {site} ({function or 'no function'}), expected {wanted}")
            if site in sites:
                errors.append(f"line {number}: {port} shares {site} with {sites[site]}")
            sites[site] = port
        if port not in iobuf:
            errors.append(f"{port}: no IOBUF")
        else:
            attrs, number = iobuf[port]
            standard = attrs.get("IO_TYPE")
            if standard is None:
                errors.append(f"line {number}: {port} has no IO_TYPE")
            elif standard != BANK_STANDARD[bank]:
                errors.append(f"line {number}: {port} is {standard}, bank {bank} needs {BANK_STANDARD[bank]}")

    for port in set(locate) | set(iobuf):
        if port not in ports:
            errors.append(f"{port}: constrained but not a port of dyer_top")

    check_document(args.doc, ports, locate, iobuf, pins, errors)

    for clock in CLOCK_PORTS:
        if ("PORT", clock) not in frequency:
            errors.append(f"{clock}: no FREQUENCY constraint")

    for error in errors:
        print(f"lpf_check: {error}")
    print(f"lpf_check: {len(ports)} ports, {len(locate)} located, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
