# ---------------------------------------------------------------------------
# test_spec_support.py : image walker, frames and runners for spec tests
# ---------------------------------------------------------------------------

import json
import os
import struct
import subprocess
import sys
import zlib

import pytest

ROOT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SW_DIR = os.path.join(ROOT_DIR, "sw")
SPEC_CASES = os.path.join(ROOT_DIR, "tests", "cases", "spec")

SEG, EXP0, EXP1, BT_TRUE, BT_FALSE = 0, 1, 2, 3, 4

MEMORY_WORDS = {0: 8192, 1: 4096, 2: 16384, 3: 2048, 4: 1024, 5: 1024}
MEMORY_BITS = {0: 20, 1: 13, 2: 5, 3: 6, 4: 13, 5: 18}
TRANS, ROOT, CMAP, MAPSEL, ACTION, AUX = range(6)
STATES = MEMORY_WORDS[TRANS]
AUX_WORDS = MEMORY_WORDS[AUX]

PORT_COUNTERS = ("rx_frames", "rx_errors", "uninspected", "alerts", "drops", "blocked", "late",
                 "abandoned", "cut", "tx_frames")


# ---------------------------------------------------------------------------
# Command lines
# ---------------------------------------------------------------------------

def environment():
    env = dict(os.environ)
    env["PYTHONPATH"] = SW_DIR
    return env


def run_tool(arguments, cwd=None, timeout=120):
    try:
        return subprocess.run([sys.executable, "-m"] + list(arguments), cwd=cwd,
                              env=environment(), capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise AssertionError(f"{arguments[0]} did not finish within {timeout} s") from None


class CompileResult:
    def __init__(self, process, output):
        self.returncode = process.returncode
        self.stdout = process.stdout
        self.stderr = process.stderr
        self.output = output
        self.image = None
        if process.returncode == 0 and os.path.exists(output):
            with open(output) as handle:
                self.image = json.load(handle)


def compile_rules(folder, rules, name="rules", base=None, extra=(), timeout=120):
    """Compile rule text, or the rule file at an absolute path, by the command line."""
    if os.path.isabs(rules) and os.path.exists(rules):
        rules_path = rules
    else:
        rules_path = os.path.join(folder, name + ".rules")
        with open(rules_path, "w") as handle:
            handle.write(rules)
    output = os.path.join(folder, name + ".tbl.json")
    arguments = ["dyer.compiler", rules_path, "-o", output]
    if base is not None:
        arguments += ["--base", base]
    arguments += list(extra)
    return CompileResult(run_tool(arguments, timeout=timeout), output)


def compile_ok(folder, rules, name="rules", base=None, timeout=120):
    result = compile_rules(folder, rules, name, base, timeout=timeout)
    assert result.returncode == 0, result.stderr
    assert result.image is not None
    return result


# ---------------------------------------------------------------------------
# Table memories and the job steps of the symbol stream
# ---------------------------------------------------------------------------

class Memories:
    """Lane and pair memories after applying the write lists of one or more images."""

    def __init__(self, *images):
        self.trans = [dict() for _ in range(8)]
        self.pair = [[dict() for _ in range(6)] for _ in range(4)]
        for image in images:
            self.apply(image["writes"])

    def apply(self, writes):
        for memory, lane_mask, address, data in writes:
            if memory == TRANS:
                for lane in range(8):
                    if lane_mask >> lane & 1:
                        self.trans[lane][address] = data
            elif memory in MEMORY_WORDS:
                for pair in range(4):
                    if lane_mask >> (2 * pair) & 1:
                        self.pair[pair][memory][address] = data

    def word(self, lane, memory, address):
        if memory == TRANS:
            return self.trans[lane].get(address, 0)
        return self.pair[lane // 2][memory].get(address, 0)


def lowest_lane(lanes):
    for lane in range(8):
        if lanes >> lane & 1:
            return lane
    raise AssertionError(f"descriptor lanes {lanes:#x} name no lane")


def descriptor(image, group):
    for entry in image["groups"]:
        if entry["group"] == group and entry.get("valid", 1):
            return entry
    raise KeyError(group)


def root_address(slot, state, cls):
    """ROOT word {slot, s[0], x}: the default row that bit 0 of the state id selects."""
    return slot << 6 | (state & 1) << 5 | cls


def action_word(state, address):
    """ACTION word {tag, list} that gives `state` the list at AUX `address`."""
    return (state >> 10) << 10 | address


class GroupTables:
    """One group's view of the memories of one lane (Interface 5.2 to 5.4)."""

    def __init__(self, memories, desc, lane=None):
        self.memories = memories
        self.desc = desc
        self.lane = lowest_lane(desc["lanes"]) if lane is None else lane
        self.slot = desc["slot"]

    def entry(self, state, cls):
        address = (state & ~31) | ((state & 31) ^ cls)
        return address, self.memories.word(self.lane, TRANS, address)

    def default(self, state, cls):
        return self.memories.word(self.lane, ROOT, root_address(self.slot, state, cls))

    def delta(self, state, cls):
        _, entry = self.entry(state, cls)
        if entry >> 18 & 1 and (entry >> 13) & 31 == cls:
            return entry & 0x1FFF
        return self.default(state, cls)

    def byte_class(self, position, value):
        if position < 32:
            cmap = self.memories.word(self.lane, MAPSEL, (self.slot << 5) | position)
        else:
            cmap = self.desc["tail_map"]
        return self.memories.word(self.lane, CMAP, (cmap << 8) | value)

    def action_list(self, state):
        """AUX address of the state's first action word, 0 when it has none (Interface 5.4)."""
        word = self.memories.word(self.lane, ACTION, state & 0x3FF)
        if word >> 10 != state >> 10:
            return 0
        return word & 0x3FF

    def action_words(self, state):
        """(AUX address, words) of every action of the state's list, in list order.

        The walk ends at the last mark or fails at the end of AUX, so a list without its mark
        is reported instead of followed."""
        start = address = self.action_list(state)
        result = []
        while address:
            word = self.memories.word(self.lane, AUX, address)
            size = 4 if word >> 15 & 3 == 2 else 1
            if address + size > AUX_WORDS:
                raise AssertionError(f"lane {self.lane} state {state}: action list at AUX {start} "
                                     f"runs past AUX word {AUX_WORDS - 1}")
            result.append((address, [self.memories.word(self.lane, AUX, address + k)
                                     for k in range(size)]))
            if word >> 17 & 1:
                break
            address += size
        return result

    def actions(self, state):
        """Decoded action list of a state: ('report', rule), ('counter', k, n), ('bt', ...)."""
        result = []
        for address, words in self.action_words(state):
            kind = words[0] >> 15 & 3
            if kind == 0:
                result.append(("report", words[0] & 0x1FF))
            elif kind == 1:
                result.append(("counter", words[0] >> 14 & 1, words[0] & 0x3FFF))
            elif kind == 2:
                first, offset, low, high = words[0], words[1] & 0xFFFF, words[2], words[3]
                if offset & 0x8000:
                    offset -= 0x10000
                size = {0: 1, 1: 2, 3: 4}.get(first >> 3 & 3)
                if size is None:
                    raise AssertionError(f"reserved byte_test operand size at AUX {address}")
                result.append(("bt", first & 7, size, first >> 5 & 1, first >> 6 & 1,
                               first >> 7 & 1, offset, (low & 0xFFFF) | (high & 0xFFFF) << 16))
            else:
                raise AssertionError(f"reserved action type at AUX {address}")
        return result


def byte_test_holds(operator, size, little, negate, value, operand):
    number = int.from_bytes(operand, "little" if little else "big")
    result = {0: number < value, 1: number > value, 2: number == value,
              3: (number & value) != 0, 4: (number ^ value) != 0}[operator]
    return result != bool(negate)


class SavedSlot:
    def __init__(self, slot, state, counters):
        self.slot = slot
        self.state = state
        self.counters = list(counters)


class Job:
    """The job steps of Specification 4.1 with the actions of 4.2."""

    def __init__(self, tables, payload, saved):
        self.tables = tables
        self.payload = payload
        desc = tables.desc
        if saved is None:
            self.state, self.counters = desc["start"], [0, 0]
        elif saved.slot != desc["slot"]:
            self.state, self.counters = desc["resume"], [0, 0]
        else:
            self.state, self.counters = saved.state, list(saved.counters)
        self.reports = []
        self.pending = None
        self.loaded = set()
        self.trace = []

    def step(self, symbol, position):
        self.state = self.tables.delta(self.state, symbol)
        self.trace.append((position, symbol, self.state))

    def present(self, symbol, position):
        self.step(symbol, position)
        self.apply(position)

    def apply(self, position):
        # a byte_test that fails at once presents BT_FALSE, whose state may issue another one
        for _ in range(STATES):
            if not self.apply_list(position):
                return
            self.step(BT_FALSE, position)
        raise AssertionError(f"byte_tests failing at once loop through state {self.state} at "
                             f"position {position}")

    def apply_list(self, position):
        fail_now = False
        for action in self.tables.actions(self.state):
            if action[0] == "report":
                self.reports.append((action[1], max(position, 0)))
            elif action[0] == "counter":
                self.counters[action[1]] = action[2]
                self.loaded.add(action[1])
            else:
                _, operator, size, little, relative, negate, offset, value = action
                start = position + 1 + offset if relative else offset
                self.pending = None
                fail_now = start < 0 or start < position + 1 - 15
                if not fail_now:
                    self.pending = (start, operator, size, little, negate, value)
        return fail_now

    def run(self):
        self.present(SEG, -1)
        for position, value in enumerate(self.payload):
            cls = self.tables.byte_class(position, value)
            assert cls >= 5, f"class map gives event class {cls} for byte {value:#x}"
            self.step(cls, position)
            expired = []
            for k in (0, 1):
                if self.counters[k]:
                    self.counters[k] -= 1
                    if self.counters[k] == 0:
                        expired.append(k)
            self.loaded = set()
            self.apply(position)
            for k in expired:
                if k not in self.loaded:
                    self.present(EXP0 + k, position)
            if self.pending is not None:
                start, operator, size, little, negate, value = self.pending
                if start + size - 1 <= position:
                    self.pending = None
                    operand = self.payload[start:start + size]
                    holds = byte_test_holds(operator, size, little, negate, value, operand)
                    self.present(BT_TRUE if holds else BT_FALSE, position)
        if self.pending is not None:
            self.pending = None
            self.present(BT_FALSE, len(self.payload) - 1)
        return self

    def saved(self):
        return SavedSlot(self.tables.desc["slot"], self.state, self.counters)


_MEMORIES = {}


def memories_of(image):
    """Memories of one image object, built once."""
    key = id(image)
    if key not in _MEMORIES or _MEMORIES[key][0] is not image:
        _MEMORIES[key] = (image, Memories(image))
    return _MEMORIES[key][1]


class StreamWalker:
    """Walks the groups of one connection class and direction over successive segments."""

    def __init__(self, image, memories=None):
        self.image = image
        self.memories = memories or memories_of(image)
        self.saved = {}

    def groups_for(self, cls, direction):
        for entry in self.image["classes"]:
            if entry["class"] == cls and entry["direction"] == direction:
                return list(entry["groups"])
        return []

    def segment(self, payload, cls, direction, key=0):
        """Reports (rule index, position) of one segment over every group of the selection."""
        reports = []
        for group in self.groups_for(cls, direction):
            desc = descriptor(self.image, group)
            tables = GroupTables(self.memories, desc)
            job = Job(tables, bytes(payload), self.saved.get((key, group))).run()
            self.saved[(key, group)] = job.saved()
            reports += job.reports
        return reports


def sid_of(image, index):
    for rule in image["rules"]:
        if rule["index"] == index:
            return rule["sid"]
    raise KeyError(index)


def class_of(image, proto, port):
    for entry in image["ports"]:
        if entry["proto"] == proto and entry["port"] == port:
            return entry["class"]
    return 0


def stream_sids(image, segments, proto=6, port=80, direction=0):
    """Per segment, the set of sids reported when segments flow toward (or from) the port."""
    walker = StreamWalker(image)
    cls = class_of(image, proto, port)
    result = []
    for payload in segments:
        reports = walker.segment(payload, cls, direction)
        result.append({sid_of(image, rule) for rule, _ in reports})
    return result


# ---------------------------------------------------------------------------
# Structure of an image (Interface 5)
# ---------------------------------------------------------------------------

LAYOUT_MASKS = {0xFF, 0x0F, 0xF0, 0x30, 0xC0, 0x03, 0x0C}


def reachable(tables):
    """States of a group reachable from idle, start and resume on any of the 32 symbols."""
    desc = tables.desc
    todo = [desc["idle"], desc["start"], desc["resume"]]
    seen = set(todo)
    while todo:
        state = todo.pop()
        for cls in range(32):
            target = tables.delta(state, cls)
            if target not in seen:
                seen.add(target)
                todo.append(target)
    return seen


def transition_table(tables, states):
    return {(state, cls): tables.delta(state, cls) for state in states for cls in range(32)}


def member_problems(image):
    problems = []
    expected = {"format", "rules", "ports", "classes", "groups", "writes", "prefilter", "fill"}
    if set(image) != expected:
        problems.append(f"members {sorted(image)} differ from {sorted(expected)}")
    if image.get("format") != "dyer-ips-table/1":
        problems.append(f"format {image.get('format')!r}")
    image = {name: image.get(name, []) for name in expected}

    valid_groups = {g["group"] for g in image["groups"] if g["valid"]}
    indices, sids = set(), set()
    for rule in image["rules"]:
        if set(rule) < {"index", "sid", "msg", "action", "group"}:
            problems.append(f"rule {rule} lacks a member")
            continue
        if not 0 <= rule["index"] < 512 or rule["index"] in indices:
            problems.append(f"rule index {rule['index']}")
        if rule["sid"] < 1 or rule["sid"] in sids:
            problems.append(f"sid {rule['sid']}")
        if rule["action"] not in ("alert", "drop") or not isinstance(rule["msg"], str):
            problems.append(f"rule {rule['sid']} action or msg")
        groups = rule["group"] if isinstance(rule["group"], list) else [rule["group"]]
        if not groups or not set(groups) <= valid_groups:
            problems.append(f"rule {rule['sid']} in group {rule['group']} without descriptor")
        indices.add(rule["index"])
        sids.add(rule["sid"])

    pairs = set()
    for entry in image["ports"]:
        if entry["proto"] not in (6, 17) or not 0 <= entry["port"] <= 65535 \
                or not 1 <= entry["class"] <= 15:
            problems.append(f"port entry {entry}")
        if (entry["proto"], entry["port"]) in pairs:
            problems.append(f"port entry {entry} repeated")
        pairs.add((entry["proto"], entry["port"]))
    if len(image["ports"]) > 32:
        problems.append(f"{len(image['ports'])} port entries")

    selections = set()
    for entry in image["classes"]:
        key = (entry["class"], entry["direction"])
        if not 0 <= entry["class"] <= 15 or entry["direction"] not in (0, 1) or key in selections:
            problems.append(f"class selection {entry}")
        if not 1 <= len(entry["groups"]) <= 2 or not set(entry["groups"]) <= valid_groups:
            problems.append(f"class selection {entry} groups")
        selections.add(key)

    slots = set()
    limits = {"slot": 63, "idle": 8191, "start": 8191, "resume": 8191, "tail_map": 63,
              "longest": 63, "depth": 2047, "noskip": 1, "lanes": 255, "valid": 1, "group": 63}
    for desc in image["groups"]:
        for field, top in limits.items():
            if not 0 <= desc[field] <= top:
                problems.append(f"group {desc['group']} {field} {desc[field]}")
        if not desc["valid"]:
            continue
        if desc["longest"] < 1:
            problems.append(f"group {desc['group']} longest {desc['longest']}")
        if desc["lanes"] not in LAYOUT_MASKS:
            problems.append(f"group {desc['group']} lanes {desc['lanes']:#x}")
        if desc["slot"] in slots:
            problems.append(f"slot {desc['slot']} used twice")
        slots.add(desc["slot"])

    for memory, lane_mask, address, data in image["writes"]:
        if memory == 6:
            if not (0 <= address < 512 and data in (0, 1)):
                problems.append(f"rule action write {address} {data}")
            continue
        if memory not in MEMORY_WORDS or not 1 <= lane_mask <= 255 \
                or not 0 <= address < MEMORY_WORDS[memory] \
                or not 0 <= data < 1 << MEMORY_BITS[memory]:
            problems.append(f"write {[memory, lane_mask, address, data]}")
        elif memory == TRANS and data >> 19:
            problems.append(f"TRANS {address} bit 19 set")
        elif memory == CMAP and data < 5:
            problems.append(f"CMAP word {address:#x} gives event class {data}")

    for address, data in image["prefilter"]:
        if not 0 <= address < 4096 or not 0 <= data < 1 << 14:
            problems.append(f"prefilter write {address} {data:#x}")
        for shift in (0, 7):
            if data >> (shift + 6) & 1 and (data >> shift & 63) not in valid_groups | {63}:
                problems.append(f"prefilter {address} names group {data >> shift & 63}")
    return problems


def table_problems(image, memories=None):
    """Sparse entry ownership, actions and maps of every valid group on each of its lanes."""
    memories = memories or Memories(image)
    problems = []
    rule_groups = {rule["index"]: rule["group"] if isinstance(rule["group"], list)
                   else [rule["group"]] for rule in image["rules"]}
    owners = [dict() for _ in range(8)]
    used_lanes = 0
    for desc in image["groups"]:
        if not desc["valid"]:
            continue
        used_lanes |= desc["lanes"]
        if desc["idle"] & 1:
            problems.append(f"group {desc['group']} idle state {desc['idle']} reads ROOT row 1")
        reference = None
        for lane in range(8):
            if not desc["lanes"] >> lane & 1:
                continue
            tables = GroupTables(memories, desc, lane)
            states = reachable(tables)
            table = transition_table(tables, states)
            if reference is None:
                reference = table
            elif table != reference:
                problems.append(f"group {desc['group']} differs on lane {lane}")
            for state in states:
                for cls in range(32):
                    address, entry = tables.entry(state, cls)
                    if not (entry >> 18 & 1 and (entry >> 13) & 31 == cls):
                        continue
                    owner = owners[lane].setdefault(state, desc["group"])
                    if owner != desc["group"]:
                        problems.append(f"lane {lane} state {state} has entries and belongs "
                                        f"to groups {owner} and {desc['group']}")
                    if entry & 0x1FFF == tables.default(state, cls):
                        problems.append(f"group {desc['group']} state {state} class {cls}: "
                                        f"entry repeats the ROOT row {state & 1}")
                try:
                    actions = tables.actions(state)
                except AssertionError as error:
                    problems.append(f"group {desc['group']}: {error}")
                    continue
                for action in actions:
                    if action[0] == "report" and \
                            desc["group"] not in rule_groups.get(action[1], []):
                        problems.append(f"group {desc['group']} state {state} reports rule "
                                        f"{action[1]} of another group")
                    if action[0] == "counter" and 0 < action[2] < 16:
                        problems.append(f"state {state} loads counter with {action[2]}")
            for position in range(32):
                cmap = memories.word(lane, MAPSEL, desc["slot"] << 5 | position)
                for value in range(256):
                    if memories.word(lane, CMAP, cmap << 8 | value) < 5:
                        problems.append(f"group {desc['group']} map {cmap} byte {value:#x} "
                                        f"has an event class")
                        break
            for value in range(256):
                if memories.word(lane, CMAP, desc["tail_map"] << 8 | value) < 5:
                    problems.append(f"group {desc['group']} tail map byte {value:#x}")
                    break

    # every valid entry belongs to a state that some group of the lane reaches
    for lane in range(8):
        if not used_lanes >> lane & 1:
            continue
        for address, entry in memories.trans[lane].items():
            if entry >> 18 & 1:
                owner = (address & ~31) | ((address & 31) ^ (entry >> 13 & 31))
                if owner not in owners[lane]:
                    problems.append(f"lane {lane} TRANS {address}: entry of state {owner}, "
                                    f"which no group uses")
    return problems


def written_addresses(image, memory, lane):
    addresses = set()
    for write_memory, lane_mask, address, _ in image["writes"]:
        if write_memory == memory and lane_mask >> lane & 1:
            addresses.add(address)
    return addresses


# ---------------------------------------------------------------------------
# Frames (Ethernet II, IPv4, IPv6, TCP, UDP)
# ---------------------------------------------------------------------------

TCP_FIN, TCP_SYN, TCP_RST, TCP_PSH, TCP_ACK = 0x01, 0x02, 0x04, 0x08, 0x10


def checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f"!{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ip_bytes(text):
    if ":" in text:
        import ipaddress
        return ipaddress.IPv6Address(text).packed
    return bytes(int(part) for part in text.split("."))


def ethernet(payload, ethertype, vlans=()):
    header = bytes.fromhex("020000000002") + bytes.fromhex("020000000001")
    for tpid, vid in vlans:
        header += struct.pack("!HH", tpid, vid)
    return header + struct.pack("!H", ethertype) + payload


def ipv4(src, dst, proto, payload, flags_fragment=0x4000, options=b"", total=None):
    ihl = 5 + len(options) // 4
    length = 20 + len(options) + len(payload) if total is None else total
    header = struct.pack("!BBHHHBBH4s4s", 0x40 | ihl, 0, length, 0, flags_fragment, 64, proto, 0,
                         ip_bytes(src), ip_bytes(dst)) + options
    header = header[:10] + struct.pack("!H", checksum(header)) + header[12:]
    return header + payload


def ipv6(src, dst, next_header, payload):
    return struct.pack("!IHBB16s16s", 0x60000000, len(payload), next_header, 64, ip_bytes(src),
                       ip_bytes(dst)) + payload


def tcp_segment(src, dst, sport, dport, payload, seq=1000, ack=5000, flags=TCP_ACK | TCP_PSH,
                offset_words=5):
    header = struct.pack("!HHIIBBHHH", sport, dport, seq & 0xFFFFFFFF, ack, offset_words << 4,
                         flags, 8192, 0, 0) + b"\0" * (4 * max(offset_words - 5, 0))
    pseudo = ip_bytes(src) + ip_bytes(dst) + struct.pack("!BBH", 0, 6, len(header) + len(payload))
    value = checksum(pseudo + header + payload)
    return header[:16] + struct.pack("!H", value) + header[18:] + payload


def udp_datagram(src, dst, sport, dport, payload):
    header = struct.pack("!HHHH", sport, dport, 8 + len(payload), 0)
    pseudo = ip_bytes(src) + ip_bytes(dst) + struct.pack("!BBH", 0, 17, 8 + len(payload))
    return header[:6] + struct.pack("!H", checksum(pseudo + header + payload) or 0xFFFF) + payload


def tcp4(src, dst, sport, dport, payload=b"", vlans=(), **options):
    return ethernet(ipv4(src, dst, 6, tcp_segment(src, dst, sport, dport, payload, **options)),
                    0x0800, vlans)


def udp4(src, dst, sport, dport, payload=b"", vlans=()):
    return ethernet(ipv4(src, dst, 17, udp_datagram(src, dst, sport, dport, payload)), 0x0800,
                    vlans)


def pad(frame):
    """Ethernet minimum of 60 bytes before the FCS."""
    return frame + b"\0" * max(0, 60 - len(frame))


class Connection:
    """A TCP connection; direction 0 goes client to server."""

    def __init__(self, client="10.0.0.1", server="10.0.0.2", client_port=40000, server_port=80):
        self.ends = [(client, client_port), (server, server_port)]
        self.seq = [1000, 900000]

    def frame(self, direction, payload=b"", flags=TCP_ACK | TCP_PSH, advance=True, seq=None):
        (src, sport), (dst, dport) = self.ends[direction], self.ends[1 - direction]
        number = self.seq[direction] if seq is None else seq
        data = tcp4(src, dst, sport, dport, payload, seq=number, ack=self.seq[1 - direction],
                    flags=flags)
        if advance and seq is None:
            self.seq[direction] += len(payload)
        return pad(data)


# ---------------------------------------------------------------------------
# Connection hash of the repository layout
# ---------------------------------------------------------------------------

def endpoint(address, port):
    packed = ip_bytes(address)
    if len(packed) == 4:
        packed = b"\0" * 10 + b"\xff\xff" + packed
    return packed + struct.pack("!H", port)


def hash16(src, sport, dst, dport, proto=6):
    crc_source = zlib.crc32(endpoint(src, sport))
    crc_destination = zlib.crc32(endpoint(dst, dport))
    h32 = crc_source ^ crc_destination ^ proto
    return (h32 & 0xFFFF) ^ (h32 >> 16)


def flow_set(src, sport, dst, dport, proto=6):
    return hash16(src, sport, dst, dport, proto) & 0xFF


def bucket(src, sport, dst, dport, proto=6):
    return hash16(src, sport, dst, dport, proto) >> 8


# ---------------------------------------------------------------------------
# Traffic files and model runs
# ---------------------------------------------------------------------------

def wire_ns(length):
    return 8 * (8 + length + 4)


class TrafficFile:
    """Events in time order. Frames are spaced by at least `gap` ns after the previous one."""

    def __init__(self, gap=40000):
        self.gap = gap
        self.lines = []
        self.time = 0
        self.counts = [0, 0, 0, 0]

    def frame(self, port, data, bad_fcs=False, at=None):
        start = self.time if at is None else at
        line = f"F {start} {port} {data.hex()}" + (" bad_fcs" if bad_fcs else "")
        self.lines.append((start, line))
        self.time = max(self.time, start + wire_ns(len(data)) + self.gap)
        number = self.counts[port]
        self.counts[port] += 1
        return number

    def raw(self, port, data, at=None):
        start = self.time if at is None else at
        self.lines.append((start, f"R {start} {port} {data.hex()}"))
        self.time = max(self.time, start + 8 * (8 + len(data)) + self.gap)
        number = self.counts[port]
        self.counts[port] += 1
        return number

    def swap(self, image, at=None):
        start = self.time if at is None else at
        self.lines.append((start, f"T {start} {image}"))
        return start

    def write(self, address, value, at=None):
        start = self.time if at is None else at
        self.lines.append((start, f"W {start} {address:x} {value:x}"))

    def text(self, image=None, mode="inline"):
        header = ["# dyer-ips traffic 1"]
        if image:
            header.append(f"# image {image}")
        header.append(f"# mode {mode}")
        ordered = [line for _, line in sorted(self.lines, key=lambda item: item[0])]
        return "\n".join(header + ordered) + "\n"


class Result:
    def __init__(self, text):
        self.text = text
        self.lines = text.splitlines()
        self.alerts = []
        self.verdicts = {}
        self.egress = []
        self.counters = {}
        self.captures = []
        for line in self.lines:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] == "A":
                self.alerts.append((int(fields[1]), int(fields[2]), int(fields[3])))
            elif fields[0] == "V":
                self.verdicts[(int(fields[1]), int(fields[2]))] = fields[3]
            elif fields[0] == "E":
                self.egress.append((int(fields[1]), int(fields[2]), fields[3]))
            elif fields[0] == "C":
                self.counters[fields[1]] = int(fields[2])
            elif fields[0] == "K":
                self.captures.append((int(fields[1]), int(fields[2]), fields[3]))
            else:
                raise AssertionError(f"unparsed result line: {line}")

    def alerted(self, port, frame):
        return {rule for p, f, rule in self.alerts if (p, f) == (port, frame)}

    def verdict(self, port, frame):
        return self.verdicts[(port, frame)]

    def counter(self, name):
        return self.counters[name]


def run_model(folder, image, traffic, mode=None, hints=None, name="traffic"):
    traffic_path = os.path.join(folder, name + ".txt")
    with open(traffic_path, "w") as handle:
        handle.write(traffic.text(os.path.relpath(image, folder)))
    output = os.path.join(folder, name + ".result.txt")
    arguments = ["dyer.model", "--image", image, "--traffic", traffic_path, "-o", output]
    if mode:
        arguments += ["--image-mode", mode]
    if hints is not None:
        hints_path = os.path.join(folder, name + ".hints.txt")
        with open(hints_path, "w") as handle:
            handle.write("# dyer-ips hints 1\n" + "".join(line + "\n" for line in hints))
        arguments += ["--hints", hints_path]
    process = run_tool(arguments)
    assert process.returncode == 0, process.stderr
    with open(output) as handle:
        return Result(handle.read())


# ---------------------------------------------------------------------------
# Hand-built images (Interface 5), so the model is tested without the compiler
# ---------------------------------------------------------------------------

class HandImage:
    """One or more groups with explicit states. Every non-idle state gets a block of its own."""

    def __init__(self):
        self.rules = []
        self.ports = []
        self.classes = []
        self.groups = []
        self.writes = []
        self.aux_next = 1
        self.action_states = {}

    def rule(self, sid, action="alert", group=0):
        index = len(self.rules)
        self.rules.append({"index": index, "sid": sid, "msg": f"rule {sid}", "action": action,
                           "group": group})
        return index

    def port(self, proto, port, cls):
        self.ports.append({"entry": len(self.ports), "proto": proto, "port": port, "class": cls})

    def select(self, cls, direction, groups):
        self.classes.append({"class": cls, "direction": direction, "groups": list(groups)})

    def action_list(self, actions):
        """Actions are ('report', rule), ('counter', k, n) or bt() tuples, in list order."""
        words = []
        for action in actions:
            if action[0] == "report":
                words.append([action[1]])
            elif action[0] == "counter":
                words.append([1 << 15 | action[1] << 14 | action[2]])
            else:
                _, operator, size, little, relative, negate, offset, value = action
                code = {1: 0, 2: 1, 4: 3}[size]
                words.append([2 << 15 | negate << 7 | relative << 6 | little << 5 | code << 3 |
                              operator, offset & 0xFFFF, value & 0xFFFF, value >> 16 & 0xFFFF])
        words[-1][0] |= 1 << 17
        address = self.aux_next
        flat = [word for action in words for word in action]
        assert address + len(flat) <= AUX_WORDS, "hand-built action lists fill AUX"
        for number, word in enumerate(flat):
            self.writes.append([AUX, 0x55, address + number, word])
        self.aux_next += len(flat)
        return address

    def group(self, group, slot, states, byte_classes, root, idle=8000, start=None, resume=None,
              depth=0, lanes=0xFF, maps=None, mapsel=None, tail_map=None, root1=None):
        """states: {id: (transitions {class: next}, actions)}; root: {class: next}, others idle.

        root is ROOT row 0 and root1 row 1, a copy of row 0 unless given. byte_classes:
        {byte: class} of map `slot`, every other byte class 5."""
        cmap = slot if tail_map is None else tail_map
        for map_number, table in (maps or {cmap: byte_classes}).items():
            for value in range(256):
                self.writes.append([CMAP, 0x55, map_number << 8 | value, table.get(value, 5)])
        for position in range(32):
            chosen = cmap if mapsel is None else mapsel.get(position, cmap)
            self.writes.append([MAPSEL, 0x55, slot << 5 | position, chosen])
        for row, defaults in ((0, root), (1, root if root1 is None else root1)):
            for cls in range(32):
                self.writes.append([ROOT, 0x55, root_address(slot, row, cls),
                                    defaults.get(cls, idle)])
        for state, (transitions, actions) in states.items():
            assert 0 <= state < STATES
            for cls, target in transitions.items():
                address = (state & ~31) | ((state & 31) ^ cls)
                self.writes.append([TRANS, lanes, address, 1 << 18 | cls << 13 | target])
            if actions:
                other = self.action_states.setdefault(state & 0x3FF, state)
                assert other == state, f"states {other} and {state} share ACTION word"
                self.writes.append([ACTION, 0x55, state & 0x3FF,
                                    action_word(state, self.action_list(actions))])
        self.groups.append({"group": group, "slot": slot, "idle": idle,
                            "start": idle if start is None else start,
                            "resume": idle if resume is None else resume, "tail_map": cmap,
                            "longest": 1, "depth": depth, "noskip": 1, "lanes": lanes,
                            "valid": 1})

    def image(self):
        return {"format": "dyer-ips-table/1", "rules": self.rules, "ports": self.ports,
                "classes": self.classes, "groups": self.groups, "writes": self.writes,
                "prefilter": [], "fill": {"generator": "test_spec_support"}}

    def save(self, path):
        with open(path, "w") as handle:
            json.dump(self.image(), handle)
        return path


def add_literal_group(hand, group, slot, literal, rules, first_block, lanes=0xFF):
    """Unanchored literal over its own byte classes, kept across segments, reporting `rules`.

    Prefix k (1 to n) is state 32 (first_block + k - 1). The idle state is 7000 + 2 slot."""
    classes = {}
    for value in literal:
        classes.setdefault(value, 6 + len(classes))
    idle = 7000 + 2 * slot

    def advance(length, value):
        text = literal[:length] + bytes([value])
        for size in range(min(len(text), len(literal)), 0, -1):
            if text.endswith(literal[:size]):
                return size
        return 0

    def state_id(length):
        return idle if length == 0 else 32 * (first_block + length - 1)

    root = {cls: state_id(advance(0, value)) for value, cls in classes.items()}
    states = {}
    for length in range(1, len(literal) + 1):
        transitions = {}
        for value, cls in classes.items():
            target = state_id(advance(length, value))
            if target != root.get(cls, idle):
                transitions[cls] = target
        if length < len(literal):
            transitions[SEG] = state_id(length)
        actions = [("report", rule) for rule in rules] if length == len(literal) else []
        states[state_id(length)] = (transitions, actions)
    hand.group(group, slot, states, classes, root, idle=idle, lanes=lanes)


# ---------------------------------------------------------------------------
# Self-tests of the walker, frames and checks
# ---------------------------------------------------------------------------

def test_hash_is_symmetric_and_matches_definition():
    forward = hash16("10.0.0.1", 40000, "10.0.0.2", 502)
    assert forward == hash16("10.0.0.2", 502, "10.0.0.1", 40000)
    source = zlib.crc32(bytes(10) + b"\xff\xff\x0a\x00\x00\x01\x9c\x40")
    destination = zlib.crc32(bytes(10) + b"\xff\xff\x0a\x00\x00\x02\x01\xf6")
    h32 = source ^ destination ^ 6
    assert forward == (h32 & 0xFFFF) ^ (h32 >> 16)


def test_frame_builder_fields():
    frame = tcp4("10.0.0.1", "10.0.0.2", 40000, 502, b"HELLO", seq=7)
    assert frame[12:14] == b"\x08\x00"
    assert frame[14] == 0x45 and frame[23] == 6
    assert checksum(frame[14:34]) == 0
    assert struct.unpack("!HH", frame[34:38]) == (40000, 502)
    assert frame[-5:] == b"HELLO"
    assert len(pad(frame)) == 60


def test_walker_on_hand_image():
    # literal "AB" over classes 6 and 7, reported by state 32, kept across SEG
    hand = HandImage()
    rule = hand.rule(1)
    hand.group(0, 0, {40: ({SEG: 40, 7: 32}, []), 32: ({}, [("report", rule)])},
               {0x41: 6, 0x42: 7}, root={6: 40})
    image = hand.image()
    tables = GroupTables(Memories(image), image["groups"][0])
    assert Job(tables, b"xxABx", None).run().reports == [(rule, 3)]
    assert Job(tables, b"xxAxB", None).run().reports == []
    first = Job(tables, b"xxA", None).run()
    assert Job(tables, b"B", first.saved()).run().reports == [(rule, 0)]


def test_walker_takes_the_default_row_of_bit_0():
    # "A" leads from idle to odd state 41, whose row 1 sends "A" on to the reporting state
    hand = HandImage()
    rule = hand.rule(1)
    hand.group(0, 0, {41: ({}, []), 64: ({}, [("report", rule)])}, {0x41: 6},
               root={6: 41}, root1={6: 64})
    image = hand.image()
    tables = GroupTables(Memories(image), image["groups"][0])
    assert [tables.delta(state, 6) for state in (8000, 41, 64)] == [41, 64, 41]
    assert tables.delta(41, 5) == tables.delta(40, 5) == 8000
    assert Job(tables, b"xAAx", None).run().reports == [(rule, 2)]
    assert Job(tables, b"xAxA", None).run().reports == []


def test_walker_reads_actions_by_tag():
    # states 2080 and 32 share ACTION word 32; only the state with the stored tag has actions
    hand = HandImage()
    high, low = hand.rule(1), hand.rule(2)
    hand.group(0, 0, {2080: ({}, [("report", high)]), 32: ({}, [])}, {0x41: 6, 0x42: 7},
               root={6: 2080, 7: 32})
    image = hand.image()
    tables = GroupTables(Memories(image), image["groups"][0])
    assert tables.actions(2080) == [("report", high)] and tables.actions(32) == []
    assert tables.actions(1056) == [] and tables.actions(8000) == []
    assert Job(tables, b"BAB", None).run().reports == [(high, 1)]
    with pytest.raises(AssertionError, match="share ACTION word"):
        hand.group(1, 1, {1056: ({}, [("report", low)])}, {}, root={}, idle=8002)


def test_walker_stops_a_list_at_the_end_of_aux():
    hand = HandImage()
    rule = hand.rule(1)
    hand.group(0, 0, {32: ({}, [("report", rule)])}, {0x41: 6}, root={6: 32})
    image = hand.image()
    image["writes"].append([ACTION, 0x55, 32, 1020])
    tables = GroupTables(Memories(image), image["groups"][0])
    with pytest.raises(AssertionError, match="runs past AUX word 1023"):
        tables.actions(32)
    image["writes"].append([AUX, 0x55, 1023, 1 << 17 | rule])
    tables = GroupTables(Memories(image), image["groups"][0])
    assert tables.actions(32) == [("report", 0)] * 3 + [("report", rule)]
    image["writes"].append([AUX, 0x55, 1023, 2 << 15 | 1 << 17])
    tables = GroupTables(Memories(image), image["groups"][0])
    with pytest.raises(AssertionError, match="runs past AUX word 1023"):
        tables.actions(32)


def test_walker_stops_a_loop_of_failing_byte_tests():
    hand = HandImage()
    hand.group(0, 0, {32: ({}, [("bt", 2, 1, 0, 1, 0, -20, 0)])}, {0x41: 6},
               root={6: 32, BT_FALSE: 32})
    image = hand.image()
    tables = GroupTables(Memories(image), image["groups"][0])
    with pytest.raises(AssertionError, match="loop through state 32"):
        Job(tables, b"A", None).run()


def test_literal_group_walks_like_a_search():
    hand = HandImage()
    rule = hand.rule(5)
    add_literal_group(hand, 0, 0, b"ATTACK", [rule], 1)
    image = hand.image()
    tables = GroupTables(Memories(image), image["groups"][0])
    assert Job(tables, b"xxATTATTACKx", None).run().reports == [(rule, 10)]
    first = Job(tables, b"..ATT", None).run()
    assert Job(tables, b"ACK", first.saved()).run().reports == [(rule, 2)]
    assert Job(tables, b"ATTAC", None).run().reports == []


def checked_image():
    # NOTICE sits in blocks 40 to 45, so its reporting state carries tag 1
    hand = HandImage()
    add_literal_group(hand, 0, 0, b"ATTACK", [hand.rule(1, group=0)], 1)
    add_literal_group(hand, 1, 1, b"NOTICE", [hand.rule(2, group=1)], 40)
    hand.port(6, 80, 1)
    hand.select(1, 0, [0, 1])
    return hand.image()


def test_structure_checks_pass_a_good_image():
    image = checked_image()
    assert member_problems(image) == []
    assert table_problems(image) == []
    memories = Memories(image)
    tables = GroupTables(memories, image["groups"][1])
    assert Job(tables, b".NOTICE", None).run().reports == [(1, 6)]


@pytest.mark.parametrize("corrupt, expected", [
    (lambda image: image["writes"].append([CMAP, 0x55, 0x41, 3]), "event class"),
    (lambda image: image["writes"].append([TRANS, 0xFF, 5, 1 << 19]), "bit 19"),
    (lambda image: image["writes"].append([ROOT, 0x55, 4096, 0]), "write"),
    (lambda image: image["writes"].append([ACTION, 0x55, 1024, 0]), "write"),
    (lambda image: image["writes"].append([ACTION, 0x55, 0, 1 << 13]), "write"),
    (lambda image: image["groups"][0].update(slot=64), "slot"),
    (lambda image: image["groups"][1].update(slot=0), "slot 0 used twice"),
    (lambda image: image.pop("prefilter"), "members"),
    (lambda image: image["ports"].append({"proto": 1, "port": 80, "class": 2}), "port entry"),
    (lambda image: image["rules"][0].update(sid=2), "sid 2"),
    (lambda image: image["classes"].append({"class": 1, "direction": 0, "groups": [0]}),
     "class selection"),
])
def test_member_check_finds_corruption(corrupt, expected):
    image = checked_image()
    corrupt(image)
    assert any(expected in problem for problem in member_problems(image))


@pytest.mark.parametrize("corrupt, expected", [
    # a valid entry of state 4000, which no group reaches
    (lambda image: image["writes"].append([TRANS, 0xFF, 4000 ^ 9, 1 << 18 | 9 << 13 | 32]),
     "which no group uses"),
    # state 32 of group 0 also given to group 1 through row 0 of its slot
    (lambda image: image["writes"].append([ROOT, 0x55, 1 << 6 | 30, 32]), "belongs to groups"),
    # the same through row 1, which only odd states read
    (lambda image: image["writes"].extend([[ROOT, 0x55, 1 << 6 | 1 << 5 | 30, 32],
                                           [ROOT, 0x55, 1 << 6 | 29, 7003]]),
     "belongs to groups"),
    # an entry that repeats the default row of its state
    (lambda image: image["writes"].append([TRANS, 0xFF, 32 ^ 5, 1 << 18 | 5 << 13 | 7000]),
     "repeats the ROOT row 0"),
    (lambda image: image["writes"].append([AUX, 0x55, 1, 1 << 17 | 1 << 15 | 5]),
     "loads counter"),
    # the reporting state of ATTACK given the list of NOTICE
    (lambda image: image["writes"].append([ACTION, 0x55, 192, 2]), "of another group"),
    (lambda image: image["writes"].append([ACTION, 0x55, 192, 1000]), "runs past AUX"),
    (lambda image: image["writes"].append([CMAP, 0x55, 1 << 8 | 0x41, 2]), "event class"),
    (lambda image: image["groups"][1].update(idle=7003, start=7003, resume=7003),
     "reads ROOT row 1"),
])
def test_table_check_finds_corruption(corrupt, expected):
    image = checked_image()
    corrupt(image)
    assert any(expected in problem for problem in table_problems(image))
