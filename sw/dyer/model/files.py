# ---------------------------------------------------------------------------
# files.py : traffic, hints and result files
# ---------------------------------------------------------------------------

from dataclasses import dataclass

from .tables import ModelError

BYTE_NS = 8
PREAMBLE = 8
FCS_BYTES = 4
GAP_BYTES = 12

VERDICTS = ("pass", "drop", "blocked", "uninspected", "cut")
HINT_EVENTS = {"abandoned": 1, "late": 2, "blocked": 3, "cut": 4}


@dataclass
class TrafficEvent:
    kind: str
    time: int
    line: int
    port: int = 0
    data: bytes = b""
    bad_fcs: bool = False
    path: str = ""
    address: int = 0
    value: int = 0
    domain: str = ""
    duration: int = 0
    frame: int = -1

    @property
    def wire_bytes(self):
        """Bytes on the wire from the first preamble byte to the last FCS byte."""
        if self.kind == "F":
            return PREAMBLE + len(self.data) + FCS_BYTES
        return PREAMBLE + len(self.data)

    @property
    def first_byte_ns(self):
        return self.time + PREAMBLE * BYTE_NS

    @property
    def last_byte_ns(self):
        return self.time + self.wire_bytes * BYTE_NS


def _header(lines, kind, path):
    if not lines or lines[0].strip() != f"# dyer-ips {kind} 1":
        raise ModelError(f"{path}: first line is not '# dyer-ips {kind} 1'")


def _hex(text, path, number):
    try:
        return bytes.fromhex(text)
    except ValueError as error:
        raise ModelError(f"{path}:{number}: bad hex data ({error})") from error


def _int(text, path, number, base=10):
    try:
        return int(text, base)
    except ValueError as error:
        raise ModelError(f"{path}:{number}: bad number {text!r}") from error


def read_traffic(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    _header(lines, "traffic", path)

    events = []
    frame_numbers = [0, 0, 0, 0]
    port_free = [None] * 4
    last_time = None
    for number, text in enumerate(lines, 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        kind = fields[0]
        if len(fields) < 3:
            raise ModelError(f"{path}:{number}: too few fields")
        time = _int(fields[1], path, number)
        if last_time is not None and time < last_time:
            raise ModelError(f"{path}:{number}: time {time} before the previous event")
        last_time = time

        if kind in ("F", "R"):
            port = _int(fields[2], path, number)
            if not 0 <= port < 4:
                raise ModelError(f"{path}:{number}: port {port}")
            if len(fields) < 4:
                raise ModelError(f"{path}:{number}: frame without data")
            bad = False
            if kind == "F" and len(fields) == 5 and fields[4] == "bad_fcs":
                bad = True
            elif len(fields) != 4:
                raise ModelError(f"{path}:{number}: unexpected fields {fields[4:]}")
            event = TrafficEvent(kind, time, number, port=port,
                                 data=_hex(fields[3], path, number), bad_fcs=bad,
                                 frame=frame_numbers[port])
            frame_numbers[port] += 1
            if port_free[port] is not None and time < port_free[port]:
                raise ModelError(f"{path}:{number}: frame starts less than {GAP_BYTES} bytes "
                                 f"after the previous frame of port {port}")
            port_free[port] = event.last_byte_ns + GAP_BYTES * BYTE_NS
        elif kind == "T":
            if len(fields) != 3:
                raise ModelError(f"{path}:{number}: T takes a time and an image")
            event = TrafficEvent(kind, time, number, path=fields[2])
        elif kind == "W":
            if len(fields) != 4:
                raise ModelError(f"{path}:{number}: W takes a time, an address and a value")
            event = TrafficEvent(kind, time, number, address=_int(fields[2], path, number, 16),
                                 value=_int(fields[3], path, number, 16))
        elif kind == "S":
            if len(fields) != 4:
                raise ModelError(f"{path}:{number}: S takes a time, a port and a duration")
            event = TrafficEvent(kind, time, number, port=_int(fields[2], path, number),
                                 duration=_int(fields[3], path, number))
        elif kind == "X":
            if len(fields) != 4:
                raise ModelError(f"{path}:{number}: X takes a time, a domain and a duration")
            event = TrafficEvent(kind, time, number, domain=fields[2],
                                 duration=_int(fields[3], path, number))
        else:
            raise ModelError(f"{path}:{number}: unknown line type {kind!r}")
        events.append(event)
    return events


def read_case_header(path):
    """Settings that a generated traffic file names in its comments (image, mode)."""
    settings = {}
    with open(path) as handle:
        for text in handle:
            if not text.startswith("#"):
                break
            fields = text[1:].split()
            if len(fields) == 2 and fields[0] in ("image", "mode"):
                settings[fields[0]] = fields[1]
    return settings


@dataclass
class Hints:
    """Outcomes of a hardware run that the model cannot time by itself."""
    frames: dict
    swaps: dict


def read_hints(path):
    """Frame events {(port, frame): set of names} and swap times {T line index: t_ns}."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    _header(lines, "hints", path)
    hints = Hints(frames={}, swaps={})
    names = {value: name for name, value in HINT_EVENTS.items()}
    for number, text in enumerate(lines, 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) == 3 and fields[0] == "T":
            hints.swaps[_int(fields[1], path, number)] = _int(fields[2], path, number)
            continue
        if len(fields) != 4 or fields[0] != "H":
            raise ModelError(f"{path}:{number}: expected 'H <port> <frame> <event>' "
                             "or 'T <index> <t_ns>'")
        port = _int(fields[1], path, number)
        frame = _int(fields[2], path, number)
        event = fields[3]
        if event.isdigit():
            event = names.get(int(event), event)
        if event not in HINT_EVENTS or not 0 <= port < 4:
            raise ModelError(f"{path}:{number}: bad hint {text!r}")
        hints.frames.setdefault((port, frame), set()).add(event)
    return hints


def write_result(path, alerts, verdicts, egress, counters, comments=(), captures=()):
    lines = ["# dyer-ips result 1"]
    lines += [f"# {comment}" for comment in comments]
    for port, frame, rule in sorted(alerts):
        lines.append(f"A {port} {frame} {rule}")
    for (port, frame), verdict in sorted(verdicts.items()):
        lines.append(f"V {port} {frame} {verdict}")
    for port in range(4):
        for frame, data in egress[port]:
            lines.append(f"E {port} {frame} {data.hex()}")
    for name in sorted(counters):
        lines.append(f"C {name} {counters[name]}")
    for port, frame, data in sorted(captures):
        lines.append(f"K {port} {frame} {data.hex()}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_result(path):
    """(alerts, verdicts, egress, counters) of a result file, for comparisons. Captured
    frames (K lines) are read by read_captures."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    _header(lines, "result", path)
    alerts, verdicts, egress, counters = [], {}, [[] for _ in range(4)], {}
    for number, text in enumerate(lines, 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if fields[0] == "A" and len(fields) == 4:
            alerts.append(tuple(_int(value, path, number) for value in fields[1:]))
        elif fields[0] == "V" and len(fields) == 4 and fields[3] in VERDICTS:
            verdicts[(_int(fields[1], path, number), _int(fields[2], path, number))] = fields[3]
        elif fields[0] == "E" and len(fields) == 4:
            egress[_int(fields[1], path, number)].append(
                (_int(fields[2], path, number), _hex(fields[3], path, number)))
        elif fields[0] == "C" and len(fields) == 3:
            counters[fields[1]] = _int(fields[2], path, number)
        elif fields[0] == "K" and len(fields) == 4:
            _hex(fields[3], path, number)
        else:
            raise ModelError(f"{path}:{number}: cannot parse {text!r}")
    return alerts, verdicts, egress, counters


def read_captures(path):
    """(port, frame, data) of every captured frame of a result file."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    _header(lines, "result", path)
    captures = []
    for number, text in enumerate(lines, 1):
        fields = text.split()
        if fields and fields[0] == "K":
            if len(fields) != 4:
                raise ModelError(f"{path}:{number}: cannot parse {text!r}")
            captures.append((_int(fields[1], path, number), _int(fields[2], path, number),
                             _hex(fields[3], path, number)))
    return captures
