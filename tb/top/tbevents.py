#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tbevents.py : traffic file to testbench event files
# ---------------------------------------------------------------------------

import argparse
import json
import os
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "sw"))

from dyer.host import image as host_image            # noqa: E402
from dyer.host import messages                       # noqa: E402
from dyer.host import registers as reg               # noqa: E402
from dyer.model import resets                        # noqa: E402

BYTE_NS = 8
PREAMBLE_BYTES = 8
FCS_BYTES = 4

# Hook index of every domain that an X line may name
DOMAINS = {
    "rx0": 0, "rx1": 1, "rx2": 2, "rx3": 3, "tx": 4, "hram": 5, "core": 6, "host": 7, "ref": 8,
    "tx0": 9, "tx1": 10, "tx2": 11, "tx3": 12, "pll_a": 13, "pll_b": 14, "osc": 15,
}

SHELL_ID = 0x0000
SHELL_ID_VALUE = 0x44595231
SHELL_WDOG_TIMEOUT = 0x0010
SHELL_RX_OVERFLOW = 0x0020
CONTROL_EVENTS = 1 << 4

# Bridge time per message byte at 60 MHz, rounded up
HOST_BYTE_NS = 17


class TrafficError(Exception):
    pass


# ===========================================================================
# Traffic file
# ===========================================================================

def read_traffic(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].strip() != "# dyer-ips traffic 1":
        raise TrafficError(f"{path}: first line is not '# dyer-ips traffic 1'")

    events = []
    frame_numbers = [0, 0, 0, 0]
    for number, text in enumerate(lines, 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        try:
            event = parse_line(fields)
        except (ValueError, IndexError) as error:
            raise TrafficError(f"{path}:{number}: cannot parse {text[:60]!r} ({error})") from None
        event["line"] = number
        if event["kind"] in "FR":
            if not 0 <= event["port"] < 4:
                raise TrafficError(f"{path}:{number}: port {event['port']}")
            event["frame"] = frame_numbers[event["port"]]
            frame_numbers[event["port"]] += 1
        if event["kind"] == "S" and not 0 <= event["port"] < 4:
            raise TrafficError(f"{path}:{number}: port {event['port']}")
        if event["kind"] == "X" and event["domain"] not in DOMAINS:
            raise TrafficError(f"{path}:{number}: unknown domain {event['domain']!r}")
        if events and event["time"] < events[-1]["time"]:
            raise TrafficError(f"{path}:{number}: time goes backwards")
        events.append(event)
    return events


def parse_line(fields):
    kind = fields[0]
    time = int(fields[1])
    if time < 0:
        raise ValueError("negative time")
    if kind == "F" and len(fields) in (4, 5):
        if len(fields) == 5 and fields[4] != "bad_fcs":
            raise ValueError(f"flag {fields[4]!r}")
        return {"kind": kind, "time": time, "port": int(fields[2]),
                "data": bytes.fromhex(fields[3]), "bad_fcs": len(fields) == 5}
    if kind == "R" and len(fields) == 4:
        return {"kind": kind, "time": time, "port": int(fields[2]),
                "data": bytes.fromhex(fields[3]), "bad_fcs": False}
    if kind == "T" and len(fields) == 3:
        return {"kind": kind, "time": time, "image": fields[2]}
    if kind == "W" and len(fields) == 4:
        return {"kind": kind, "time": time, "address": int(fields[2], 16),
                "value": int(fields[3], 16)}
    if kind == "S" and len(fields) == 4:
        return {"kind": kind, "time": time, "port": int(fields[2]), "duration": int(fields[3])}
    if kind == "X" and len(fields) == 4:
        return {"kind": kind, "time": time, "domain": fields[2], "duration": int(fields[3])}
    raise ValueError("unknown line type or field count")


def host_directives(path):
    """Host actions that a case gives on '# host' comment lines of its traffic file:
    ('busy', t_ns, duration_ns) holds TXE# high, ('read', t_ns, address) reads a register."""
    directives = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("#"):
                break
            fields = line[1:].split()
            if fields[:1] != ["host"]:
                continue
            try:
                if len(fields) != 4 or fields[1] not in ("busy", "read"):
                    raise ValueError("expected 'host busy T_NS DURATION_NS' or "
                                     "'host read T_NS ADDRESS'")
                value = int(fields[3], 16 if fields[1] == "read" else 10)
                directives.append((fields[1], int(fields[2]), value))
            except ValueError as error:
                raise TrafficError(f"{path}:{number}: cannot parse {line.strip()!r} "
                                   f"({error})") from None
    return directives


def wire_bytes(event):
    """Bytes after the preamble and SFD, FCS included for an F line."""
    data = event["data"]
    if event["kind"] == "R":
        return data
    fcs = zlib.crc32(data).to_bytes(4, "little")
    if event["bad_fcs"]:
        fcs = bytes(value ^ 0xFF for value in fcs)
    return data + fcs


def delivered(event):
    """Frame bytes as the MAC hands them on: an R line loses its last four bytes as FCS."""
    if event["kind"] == "R":
        return event["data"][:-4]
    return event["data"]


# ===========================================================================
# Host stream
# ===========================================================================

class HostStream:
    """Timed host messages and domain resets, each register read with its purpose."""

    def __init__(self):
        self.items = []

    def send(self, time_ns, data, read=None):
        if data:
            self.items.append((time_ns, len(self.items), bytes(data), read))

    def read(self, time_ns, address, purpose, expect=None, name=None):
        self.send(time_ns, messages.read_message(address),
                  {"address": address, "purpose": purpose, "expect": expect, "name": name,
                   "time_ns": time_ns})

    def writes(self, time_ns, writes):
        self.send(time_ns, messages.encode_writes(writes))

    def reset(self, time_ns, index, duration_ns):
        self.items.append((time_ns, len(self.items), (index, duration_ns), None))

    def busy(self, time_ns, duration_ns):
        self.items.append((time_ns, len(self.items), ("busy", duration_ns), None))

    def ordered(self):
        """Items in the order the bridge sees them: by time, then as written."""
        return sorted(self.items, key=lambda item: (item[0], item[1]))

    def reads(self):
        return [item[3] for item in self.ordered() if item[3] is not None]


def control_value(value):
    # Frame event records stay enabled, because the comparison depends on them.
    return value | CONTROL_EVENTS


def image_writes(case_folder, name):
    path = os.path.join(case_folder, name)
    try:
        return host_image.register_writes(host_image.Image.load(path))
    except host_image.ImageError as error:
        raise TrafficError(str(error)) from None


def skip_zero_writes(writes):
    """Writes of an image without the zero words of its table and prefilter memories.

    Every block RAM holds zero after configuration, so at boot a zero word changes nothing.
    The address registers are written again wherever a skipped word leaves a hole.
    """
    data_to_address = {reg.TBL_DATA: reg.TBL_ADDR, reg.PF_DATA: reg.PF_ADDR}
    address_to_data = {value: key for key, value in data_to_address.items()}
    wanted = {reg.TBL_DATA: 0, reg.PF_DATA: 0}
    held = {reg.TBL_DATA: None, reg.PF_DATA: None}
    kept = []
    skipped = 0
    for address, value in writes:
        if address in address_to_data:
            wanted[address_to_data[address]] = value
        elif address in data_to_address:
            if value == 0:
                skipped += 1
            else:
                if held[address] != wanted[address]:
                    kept.append((data_to_address[address], wanted[address]))
                kept.append((address, value))
                held[address] = wanted[address] + 1
            wanted[address] += 1
        else:
            if address == reg.TBL_SEL:
                held[reg.TBL_DATA] = None
            kept.append((address, value))
    return kept, skipped


def counter_reads():
    names = [(SHELL_RX_OVERFLOW + 0x10 * port, f"shell.port{port}.rx_overflow")
             for port in range(4)]
    for port in range(4):
        for name in reg.PORT_COUNTERS:
            names.append((reg.port_counter_address(port, name), f"port{port}.{name}"))
    for name in reg.GLOBAL_COUNTERS:
        names.append((reg.global_counter_address(name), f"global.{name}"))
    return names


# ===========================================================================
# Conversion
# ===========================================================================

def convert(case_folder, traffic_path, image_path, output, drain_ns, origin_margin_ns,
            full_boot=False):
    events = read_traffic(traffic_path)
    host = HostStream()
    boot = HostStream()
    manifest = {"traffic": os.path.abspath(traffic_path), "image": os.path.abspath(image_path),
                "frames": [[] for _ in range(4)], "loads": [], "resets": [], "stops": [],
                "shell_writes": []}

    # Boot: watchdog off, event records on, the initial image loaded and its swap reached.
    # The relays stay energized only while the watchdog is alive, and a kick could wait
    # behind a long table load in the bridge, so the watchdog is turned off instead.
    boot.writes(0, [(SHELL_WDOG_TIMEOUT, 0), (reg.CONTROL, control_value(reg.CONTROL_RESET))])
    writes = image_writes(case_folder, os.path.relpath(image_path, case_folder))
    skipped = 0
    if not full_boot:
        writes, skipped = skip_zero_writes(writes)
    boot.writes(0, writes)
    manifest["boot_writes"] = len(writes)
    manifest["boot_skipped"] = skipped
    boot.read(0, reg.SWAP, "boot")
    boot.read(0, SHELL_ID, "boot", expect=SHELL_ID_VALUE)

    port_events = [[] for _ in range(4)]
    control = control_value(reg.CONTROL_RESET)
    end_ns = 0
    for event in events:
        kind = event["kind"]
        time = event["time"]
        if kind in "FR":
            data = wire_bytes(event)
            port_events[event["port"]].append((1, time * 1000, data))
            manifest["frames"][event["port"]].append({
                "frame": event["frame"], "time_ns": time, "kind": kind,
                "length": len(event["data"]), "bad_fcs": event["bad_fcs"],
                "data": delivered(event).hex()})
            end_ns = max(end_ns, time + (PREAMBLE_BYTES + len(data)) * BYTE_NS)
        elif kind == "S":
            port_events[event["port"]].append((2, time * 1000, event["duration"] * 1000))
            manifest["stops"].append({"port": event["port"], "time_ns": time,
                                      "duration_ns": event["duration"]})
            end_ns = max(end_ns, time + event["duration"])
        elif kind == "T":
            writes = image_writes(case_folder, event["image"])
            host.writes(time, writes)
            host.read(time, reg.SWAP, "load", name=str(len(manifest["loads"])))
            manifest["loads"].append({"time_ns": time, "image": event["image"],
                                      "writes": len(writes),
                                      "nominal_ns": host_image.load_time_ns(writes)})
            end_ns = max(end_ns, time + host_image.load_time_ns(writes))
        elif kind == "W":
            value = event["value"]
            if event["address"] == reg.CONTROL:
                value = control_value(value)
                control = value
            if event["address"] < 0x100:
                manifest["shell_writes"].append([time, event["address"], value])
            host.writes(time, [(event["address"], value)])
        elif kind == "X":
            name = event["domain"]
            index = DOMAINS[name]
            release = time + event["duration"]
            domain = resets.DOMAINS.get(name)
            manifest["resets"].append({"domain": name, "time_ns": time,
                                       "duration_ns": event["duration"]})
            # A read waits at the bridge as the reset ends, so the host domain sees an
            # access in its first cycles after a reset of its own.
            if name in ("host", "core", "ref", "pll_b", "osc"):
                host.read(max(time, release - 1000), SHELL_ID, "reset",
                          expect=SHELL_ID_VALUE, name=name)

            # Reads of CONTROL follow each other across the end of a variant reset, so that
            # one reaches the core in its first cycles. The variant registers then return
            # to the values of the boot load, and the reload's SWAP is read as a load's is.
            if domain is not None and domain.part == "variant":
                for probe in resets.probe_times(name, release):
                    host.read(max(time, probe), reg.CONTROL, "probe", name=f"{name} {time}")
                reload = resets.reload_start_ns(name, release)
                writes = resets.reload_writes(host_image.Image.load(image_path))
                host.writes(reload, [(reg.CONTROL, control)] + writes)
                host.read(reload, reg.SWAP, "load", name=str(len(manifest["loads"])))
                manifest["loads"].append({"time_ns": reload, "image": f"reload after {name}",
                                          "writes": len(writes) + 1,
                                          "nominal_ns": host_image.load_time_ns(writes)})
                end_ns = max(end_ns, reload + host_image.load_time_ns(writes))

            # A reference reset restores the watchdog's timeout and clears its kick, so the
            # watchdog is turned off again. A host reset leaves the relays alone.
            if name == "ref":
                host.writes(release + 1000, [(SHELL_WDOG_TIMEOUT, 0)])
                manifest["shell_writes"].append([release + 1000, SHELL_WDOG_TIMEOUT, 0])
            host.reset(time, index, event["duration"])
            end_ns = max(end_ns, release + (domain.recovery_ns if domain else 0))

    # Host actions of the case: a read checked for its reply time, TXE# held high
    for kind, time, value in host_directives(traffic_path):
        if kind == "read":
            host.read(time, value, "case", expect=SHELL_ID_VALUE if value == SHELL_ID else None,
                      name=f"0x{value:04x} at {time} ns")
            end_ns = max(end_ns, time)
        else:
            host.busy(time, value)
            end_ns = max(end_ns, time + value)

    final_ns = end_ns + drain_ns
    for address, name in counter_reads():
        host.read(final_ns, address, "counter", name=name)
    for name, address in reg.CAPTURE_REGISTERS.items():
        host.read(final_ns, address, "capture", name=name)

    os.makedirs(output, exist_ok=True)
    for port in range(4):
        with open(os.path.join(output, f"port{port}.ev"), "w") as handle:
            handle.write(f"# dyer-ips port events 1, port {port}\n")
            for kind, time_ps, payload in port_events[port]:
                if kind == 1:
                    handle.write(f"1 {time_ps} {len(payload)}\n")
                    handle.write(hex_lines(payload))
                else:
                    handle.write(f"2 {time_ps} {payload}\n")

    reads = boot.reads() + host.reads()
    with open(os.path.join(output, "host.ev"), "w") as handle:
        handle.write("# dyer-ips host events 1\n")
        for time_ns, _, data, _ in boot.ordered():
            handle.write(f"1 {time_ns * 1000} {len(data)}\n")
            handle.write(hex_lines(data))
        handle.write(f"4 {len(boot.reads())} {origin_margin_ns * 1000}\n")
        for time_ns, _, data, _ in host.ordered():
            if isinstance(data, tuple) and data[0] == "busy":
                handle.write(f"5 {time_ns * 1000} {data[1] * 1000}\n")
            elif isinstance(data, tuple):
                handle.write(f"2 {time_ns * 1000} {data[0]} {data[1] * 1000}\n")
            else:
                handle.write(f"1 {time_ns * 1000} {len(data)}\n")
                handle.write(hex_lines(data))
        handle.write(f"3 {final_ns * 1000} {len(reads)}\n")

    manifest["reads"] = reads
    manifest["end_ns"] = final_ns
    with open(os.path.join(output, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)
    return manifest


def hex_lines(data, width=32):
    lines = []
    for start in range(0, len(data), width):
        lines.append(" ".join(f"{value:02x}" for value in data[start:start + width]))
    return "\n".join(lines) + ("\n" if lines else "")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Convert a traffic file for tb_top.")
    parser.add_argument("case", help="case folder holding traffic.txt")
    parser.add_argument("output", help="folder for the event files")
    parser.add_argument("--traffic", help="traffic file (default CASE/traffic.txt)")
    parser.add_argument("--image", required=True, help="initial table image")
    parser.add_argument("--drain-us", type=int, default=60,
                        help="time after the last event before the counters are read")
    parser.add_argument("--origin-margin-us", type=int, default=2,
                        help="time from the end of the boot load to traffic time zero")
    parser.add_argument("--full-boot", action="store_true",
                        help="load the zero words of the initial image too")
    args = parser.parse_args(argv)
    traffic = args.traffic or os.path.join(args.case, "traffic.txt")
    try:
        convert(args.case, traffic, args.image, args.output, args.drain_us * 1000,
                args.origin_margin_us * 1000, args.full_boot)
    except (OSError, TrafficError) as error:
        print(f"tbevents: error: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
