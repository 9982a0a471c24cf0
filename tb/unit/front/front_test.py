#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# front_test.py : port_front stimulus, reference and result check
# ---------------------------------------------------------------------------
import argparse
import os
import random
import shutil
import subprocess
import sys
import zlib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "sw"))
from dyer.model import frames as model_frames  # noqa: E402

STORE_LIMIT = 1536
FRAME_MIN = 60
FRAME_MAX = 1518
PAYLOAD_MAX = 2047
PORT_POOL = [80, 443, 502, 53, 161, 20000, 44818, 1000, 1001, 2404, 102, 4840]
RTL_FILES = ["port_front.v", "parse_header.v", "parse_class.v", "crc32_step16.v",
             "pf_scan.v", "pf_table.v"]


# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------

class Short(Exception):
    pass


def be16(data, offset):
    if offset + 2 > len(data):
        raise Short()
    return (data[offset] << 8) | data[offset + 1]


def byte_at(data, offset):
    if offset >= len(data):
        raise Short()
    return data[offset]


def window_index(b0, b1, b2, b3):
    rot = ((b3 << 4) | (b3 >> 4)) & 0xFF
    return ((b0 << 4) ^ (b1 << 2) ^ b2 ^ (rot << 3)) & 0xFFF


def table_groups(word):
    entries = []
    if (word >> 6) & 1:
        entries.append(word & 0x3F)
    if (word >> 13) & 1:
        entries.append((word >> 7) & 0x3F)
    if len(entries) == 2:
        if entries[0] == entries[1]:
            return [entries[0]]
        if 63 in entries:
            return [63]
    return entries


def class_lookup(classes, udp, port):
    for valid, entry_udp, conn_class, entry_port in classes:
        if valid and entry_udp == udp and entry_port == port:
            return conn_class
    return None


def parse(data, classes):
    """Descriptor fields of one received frame, per the connection hash rules."""
    uninspected = {"inspect": 0, "off": 0, "len": 0, "sig": 0, "hash": 0,
                   "class": 0, "dir": 0, "finrst": 0}
    try:
        offset = 12
        ethertype = be16(data, offset)
        tags = 0
        while ethertype in (0x8100, 0x88A8):
            tags += 1
            if tags > 2:
                return uninspected
            offset += 4
            ethertype = be16(data, offset)
        l3 = offset + 2
        if ethertype == 0x0800:
            first = byte_at(data, l3)
            ihl = first & 15
            if first >> 4 != 4 or ihl < 5:
                return uninspected
            total = be16(data, l3 + 2)
            flags = be16(data, l3 + 6)
            if flags & 0x3FFF:
                return uninspected
            proto = byte_at(data, l3 + 9)
            if proto not in (6, 17):
                return uninspected
            src = bytes(10) + b"\xff\xff" + bytes(data[l3 + 12:l3 + 16])
            dst = bytes(10) + b"\xff\xff" + bytes(data[l3 + 16:l3 + 20])
            be16(data, l3 + 18)
            l4 = l3 + ihl * 4
            l4_total = total - ihl * 4
            if l4_total < 0:
                return uninspected
        elif ethertype == 0x86DD:
            if byte_at(data, l3) >> 4 != 6:
                return uninspected
            l4_total = be16(data, l3 + 4)
            proto = byte_at(data, l3 + 6)
            if proto not in (6, 17):
                return uninspected
            be16(data, l3 + 38)
            src = bytes(data[l3 + 8:l3 + 24])
            dst = bytes(data[l3 + 24:l3 + 40])
            l4 = l3 + 40
        else:
            return uninspected
        sport = be16(data, l4)
        dport = be16(data, l4 + 2)
        finrst = 0
        if proto == 6:
            doff = byte_at(data, l4 + 12) >> 4
            if doff < 5:
                return uninspected
            finrst = int(byte_at(data, l4 + 13) & 0x05 != 0)
            header = doff * 4
        else:
            header = 8
        if l4 + header > len(data):
            return uninspected
        payload = l4_total - header
        if payload < 0:
            return uninspected
    except Short:
        return uninspected

    crc_src = zlib.crc32(src + sport.to_bytes(2, "big"))
    crc_dst = zlib.crc32(dst + dport.to_bytes(2, "big"))
    h32 = crc_src ^ crc_dst ^ proto
    sig = (h32 << 32) | ((crc_src + crc_dst) & 0xFFFFFFFF)
    hash16 = (h32 & 0xFFFF) ^ (h32 >> 16)
    udp = int(proto == 17)
    conn_class = class_lookup(classes, udp, dport)
    if conn_class is not None:
        direction = 0 if conn_class != 0 else None
    else:
        conn_class = class_lookup(classes, udp, sport)
        if conn_class is not None:
            direction = 1 if conn_class != 0 else None
        else:
            conn_class = 0
            direction = None
    if direction is None:
        direction = 0 if sport > dport or (sport == dport and src > dst) else 1
    return {"inspect": 1, "off": l4 + header, "len": min(payload, PAYLOAD_MAX), "sig": sig,
            "hash": hash16, "class": conn_class, "dir": direction, "finrst": finrst}


def model_agrees(data, fd, classes):
    """The reference model's parser, hash and class give the same descriptor."""
    headers = model_frames.parse(data)
    if headers is None:
        return not fd["inspect"]
    if not fd["inspect"]:
        return False
    flow = model_frames.flow_hash(headers)
    entries = [((17 if udp else 6), port, conn_class) if valid else None
               for valid, udp, conn_class, port in classes]
    conn_class, direction = model_frames.classify(headers, entries)
    return (headers.payload_offset == fd["off"] and flow.sig64 == fd["sig"] and
            flow.hash16 == fd["hash"] and conn_class == fd["class"] and
            direction == fd["dir"] and int(headers.fin_or_rst) == fd["finrst"] and
            headers.payload_length == min(fd["len"], len(data) - fd["off"]))


def hits(data, fd, table):
    """Hit stream of one frame: windows paired by word, folded to two slots."""
    if not fd["inspect"]:
        return [], []
    payload = data[fd["off"]:]
    end = min(fd["len"], len(payload))
    stream = []
    windows = []
    for word in range((end + 1) // 2):
        lists = []
        for pos in (2 * word, 2 * word + 1):
            groups = []
            if 3 <= pos < end:
                raw = table[window_index(*payload[pos - 3:pos + 1])]
                groups = table_groups(raw)
                windows.append((pos, raw))
            lists.append(groups)
        first, second = lists
        if len(first) + len(second) > 2:
            first = [63] if len(first) == 2 else first
            second = [63] if len(second) == 2 else second
        stream += [(g, 2 * word) for g in first] + [(g, 2 * word + 1) for g in second]
    return stream, windows


# ---------------------------------------------------------------------------
# Frame builder
# ---------------------------------------------------------------------------

def pick_port(rng):
    if rng.random() < 0.6:
        return rng.choice(PORT_POOL)
    return rng.randrange(65536)


def pick_addresses(rng, size):
    src = bytes(rng.randrange(256) for _ in range(size))
    roll = rng.random()
    if roll < 0.1:
        dst = src
    elif roll < 0.3:
        cut = rng.randrange(size)
        dst = src[:cut] + bytes(rng.randrange(256) for _ in range(size - cut))
    else:
        dst = bytes(rng.randrange(256) for _ in range(size))
    return src, dst


def pick_payload_len(rng, room):
    roll = rng.random()
    if roll < 0.1:
        size = 0
    elif roll < 0.35:
        size = rng.randint(1, 20)
    elif roll < 0.7:
        size = rng.randint(21, 200)
    else:
        size = rng.randint(201, 1460)
    return max(0, min(size, room))


def ethernet(rng, tags, ethertype):
    head = bytes(rng.randrange(256) for _ in range(12))
    for _ in range(tags):
        head += rng.choice([0x8100, 0x88A8]).to_bytes(2, "big")
        head += rng.randrange(65536).to_bytes(2, "big")
    return head + ethertype.to_bytes(2, "big")


def l4_header(rng, proto, sport, dport, doff, payload_len):
    if proto == 17:
        return (sport.to_bytes(2, "big") + dport.to_bytes(2, "big") +
                (payload_len + 8).to_bytes(2, "big") + bytes(rng.randrange(256) for _ in range(2)))
    flags = rng.randrange(256)
    if rng.random() < 0.6:
        flags &= ~0x05
    header = bytearray(rng.randrange(256) for _ in range(max(doff, 5) * 4))
    header[0:2] = sport.to_bytes(2, "big")
    header[2:4] = dport.to_bytes(2, "big")
    header[12] = (doff << 4) | (header[12] & 0x0F)
    header[13] = flags
    return bytes(header)


def build_frame(rng, kind):
    """Frame bytes as sent by the shell (FCS stripped), error flag and cut point."""
    tags = rng.choice([0, 0, 0, 1, 2])
    version = 6 if rng.random() < 0.4 else 4
    proto = rng.choice([6, 17])
    if kind == "minimum":
        tags, version, proto = 0, 4, 17
    doff = rng.choice([5, 5, 5, 6, 8, 10, 15])
    ihl = rng.choice([5, 5, 5, 6, 7, 15])
    sport = pick_port(rng)
    dport = sport if rng.random() < 0.1 else pick_port(rng)
    if kind == "tcp_bad_offset":
        proto, doff = 6, rng.randrange(5)
    if kind == "other_proto":
        proto = rng.choice([1, 2, 47, 50, 0 if version == 6 else 89, 43, 44])
    if kind == "vlan3":
        tags = 3

    l4_len = 8 if proto == 17 else max(doff, 5) * 4
    l3_len = 40 if version == 6 else ihl * 4
    head_len = 14 + 4 * tags + l3_len + l4_len
    room = (1600 if kind == "oversize" else FRAME_MAX) - head_len
    payload_len = pick_payload_len(rng, room)
    if kind == "minimum":
        payload_len = rng.randint(0, 18)
    if kind == "oversize":
        payload_len = rng.randint(FRAME_MAX + 1, 1600) - head_len
    payload = bytes(rng.randrange(256) for _ in range(payload_len))
    if payload_len > 8 and rng.random() < 0.3:
        repeat = payload[:4]
        payload = bytes(b if i % 7 else repeat[i % 4] for i, b in enumerate(payload))

    l4 = l4_header(rng, proto, sport, dport, doff, payload_len) if proto in (6, 17) else \
        bytes(rng.randrange(256) for _ in range(l4_len))
    ip_payload = len(l4) + payload_len
    if kind == "ip_long":
        ip_payload += rng.randint(1, 600)
    if kind == "ip_short":
        ip_payload = rng.randint(-l3_len if version == 4 else 0, len(l4) - 1)
    if kind == "ip_trailer" and payload_len > 0:
        ip_payload -= rng.randint(1, payload_len)

    if version == 4:
        src, dst = pick_addresses(rng, 4)
        ip = bytearray(rng.randrange(256) for _ in range(ihl * 4))
        ip[0] = 0x40 | ihl
        if kind == "bad_version":
            ip[0] = rng.choice([0x65, 0x40 | rng.randrange(5)])
        ip[2:4] = ((ip_payload + ihl * 4) & 0xFFFF).to_bytes(2, "big")
        frag = 0x4000 if rng.random() < 0.5 else 0
        if kind == "fragment":
            frag |= rng.choice([0x2000, rng.randint(1, 0x1FFF), 0x2000 | 0x0100, 0x0001])
        ip[6:8] = frag.to_bytes(2, "big")
        ip[9] = proto
        ip[12:16] = src
        ip[16:20] = dst
        ethertype = 0x0800
    else:
        src, dst = pick_addresses(rng, 16)
        ip = bytearray(40)
        ip[0] = 0x60 | rng.randrange(16)
        if kind == "bad_version":
            ip[0] = 0x40
        ip[1:4] = bytes(rng.randrange(256) for _ in range(3))
        ip[4:6] = (ip_payload & 0xFFFF).to_bytes(2, "big")
        ip[6] = proto
        ip[7] = rng.randrange(256)
        ip[8:24] = src
        ip[24:40] = dst
        ethertype = 0x86DD
    if kind == "not_ip":
        ethertype = rng.choice([0x0806, 0x88CC, 0x8847, 0x0801, 0x86DE, 0x9000])

    frame = ethernet(rng, tags, ethertype) + bytes(ip) + l4 + payload
    if kind == "truncated":
        frame = frame[:rng.randint(1, min(len(frame), head_len + 2))]
    elif kind != "runt" and len(frame) < FRAME_MIN:
        frame += bytes(FRAME_MIN - len(frame))
    err = kind == "rx_err"
    cut = None
    if kind == "cut":
        words = (len(frame) + 1) // 2
        if words >= 2:
            cut = rng.randint(1, words - 1)
    return frame, err, cut


KINDS = [("normal", 48), ("ip_long", 5), ("ip_short", 3), ("ip_trailer", 4), ("truncated", 5),
         ("runt", 4), ("oversize", 3), ("rx_err", 4), ("cut", 6), ("not_ip", 4), ("vlan3", 2),
         ("fragment", 3), ("other_proto", 3), ("bad_version", 2), ("tcp_bad_offset", 2)]


def random_table(rng):
    table = []
    for _ in range(4096):
        roll = rng.random()
        group0, group1 = rng.randrange(63), rng.randrange(63)
        if roll < 0.80:
            word = 0
        elif roll < 0.86:
            word = 0x40 | group0
        elif roll < 0.91:
            word = (0x40 | group1) << 7
        elif roll < 0.97:
            while group1 == group0:
                group1 = rng.randrange(63)
            word = (0x40 | group0) | ((0x40 | group1) << 7)
        elif roll < 0.98:
            word = (0x40 | group0) | ((0x40 | group0) << 7)
        elif roll < 0.99:
            word = (0x40 | 63) | ((0x40 | group1) << 7)
        else:
            word = 0x40 | 63
        table.append(word)
    return table


def random_classes(rng):
    classes = []
    for _ in range(32):
        valid = int(rng.random() < 0.75)
        classes.append((valid, rng.randrange(2), rng.randint(1, 15), rng.choice(PORT_POOL)))
    return classes


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

class Run:
    def __init__(self, seed, frames, folder, minimum=False, reset=False, queue=0):
        self.rng = random.Random(seed)
        self.reset_frame = None
        self.queue = queue
        self.seed = seed
        self.folder = folder
        self.minimum = minimum
        self.table = random_table(self.rng)
        self.classes = random_classes(self.rng)
        self.frames = []
        self.words = []
        names = [k for k, _ in KINDS]
        weights = [w for _, w in KINDS]
        for _ in range(frames):
            kind = "minimum" if minimum else self.rng.choices(names, weights)[0]
            data, err, cut = build_frame(self.rng, kind)
            self.add_frame(kind, data, err, cut)
        if reset:
            middle = [n for n in range(frames // 3, frames - 1)
                      if not self.frames[n]["cut"] and len(self.frames[n]["data"]) >= 40]
            self.reset_frame = self.rng.choice(middle)
            frame = self.frames[self.reset_frame]
            self.reset_word = self.rng.randint(frame["first"], frame["last"] - 1)
            self.resume_word = self.frames[self.reset_frame + 1]["first"]

    def gap(self, first):
        if self.minimum:
            return 0
        roll = self.rng.random()
        if first and roll < 0.2:
            return self.rng.randint(20, 255)
        if roll < 0.7:
            return 0
        if roll < 0.9:
            return self.rng.randint(1, 3)
        return self.rng.randint(4, 30)

    def add_frame(self, kind, data, err, cut):
        if not self.minimum and self.rng.random() < 0.03:
            self.words.append((self.gap(True) << 24) | self.rng.randrange(65536))
        count = (len(data) + 1) // 2
        sent = count if cut is None else cut
        first = len(self.words)
        for index in range(sent):
            low = data[2 * index]
            high = data[2 * index + 1] if 2 * index + 1 < len(data) else 0
            word = low | (high << 8) | (self.gap(index == 0) << 24)
            if index == 0:
                word |= 1 << 16
            if cut is None and index == count - 1:
                word |= 1 << 17
                if len(data) % 2:
                    word |= 1 << 18
                if err:
                    word |= 1 << 19
            if cut is not None and index == cut - 1:
                word |= 1 << 20
            self.words.append(word)
        received = data if cut is None else data[:2 * cut]
        self.frames.append({"kind": kind, "data": received, "err": err or cut is not None,
                            "cut": cut is not None, "first": first,
                            "last": first + sent - 1})

    def write(self):
        os.makedirs(self.folder, exist_ok=True)
        with open(os.path.join(self.folder, "rx.hex"), "w") as f:
            f.write("".join("%08x\n" % w for w in self.words + [0]))
        with open(os.path.join(self.folder, "pf.hex"), "w") as f:
            f.write("".join("%05x\n" % w for w in self.table))
        with open(os.path.join(self.folder, "pc.hex"), "w") as f:
            for valid, udp, conn_class, port in self.classes:
                f.write("%06x\n" % ((valid << 21) | (udp << 20) | (conn_class << 16) | port))


def simulate(run, binary, ready, free, pw_gap):
    ended = len(run.frames) - int(run.reset_frame is not None)
    arguments = ["vvp", "-n", binary, "+words=%d" % len(run.words),
                 "+frames=%d" % ended, "+seed=%d" % run.seed, "+ready=%d" % ready,
                 "+free=%d" % free, "+pwgap=%d" % pw_gap, "+queue=%d" % run.queue]
    if run.reset_frame is not None:
        arguments += ["+reset_word=%d" % run.reset_word, "+resume_word=%d" % run.resume_word]
    result = subprocess.run(arguments, cwd=run.folder, capture_output=True, text=True,
                            timeout=1200)
    if result.returncode != 0:
        raise RuntimeError("vvp failed: %s" % result.stderr[-2000:])


def check(run):
    """Compare the logged events of one run with the reference. Returns a list of faults."""
    path = os.path.join(run.folder, "events.txt")
    if not os.path.exists(path):
        return ["no events file"]
    faults = []
    stats = {}
    accept = {}
    phases = [[]]
    done = False
    with open(path) as f:
        for line in f:
            field = line.split()
            if not field:
                continue
            tag = field[0]
            if tag == "X":
                faults.append("testbench: " + line.strip())
            elif tag == "F":
                done = True
            elif tag == "S":
                stats[field[1]] = int(field[2])
            elif tag == "A":
                accept[int(field[2])] = int(field[1])
            elif tag == "R":
                phases.append([])
            else:
                phases[-1].append(field)
    if not done:
        faults.append("simulation did not finish")
    if stats.get("errors", 1) != 0:
        faults.append("testbench reported %s errors" % stats.get("errors"))

    # a core reset cuts frame run.reset_frame, the next frame is number 0 again
    coverage = Counter()
    if run.reset_frame is None:
        groups = [(run.frames, False)]
    else:
        groups = [(run.frames[:run.reset_frame], True), (run.frames[run.reset_frame + 1:], False)]
    if len(phases) != len(groups):
        faults.append("%d reset events, %d expected" % (len(phases) - 1, len(groups) - 1))
    else:
        for (frames, cut_by_reset), events in zip(groups, phases):
            faults += check_phase(run, frames, events, accept, cut_by_reset, coverage)

    if run.minimum:
        # 64-byte frames at wire rate: 84 byte times of 8 ns each, 60.48 core cycles
        starts = [accept.get(frame["first"]) for frame in run.frames]
        if None in starts:
            faults.append("frame starts missing")
        else:
            run.per_frame = (starts[-1] - starts[0]) / (len(starts) - 1)
            if run.per_frame >= 60.0:
                faults.append("%.1f cycles per minimum frame, 60 allowed" % run.per_frame)
        needed_stats = ("pw_busy",)
    else:
        needed_stats = ("room_stall", "pw_busy", "fd_stall")
        for needed in ("hits_63", "hit_pairs", "class", "inspected"):
            if coverage[needed] == 0:
                faults.append("stimulus never exercised %s" % needed)
    if run.queue:
        needed_stats += ("queue_full",)
    for needed in needed_stats:
        if stats.get(needed, 0) == 0:
            faults.append("stimulus never exercised %s" % needed)
    run.coverage = coverage
    run.stats = stats
    return faults


def check_phase(run, frames, events, accept, cut_by_reset, coverage):
    faults = []
    raised = {}
    descriptors = {}
    ends = {}
    hit_events = defaultdict(list)
    counts = defaultdict(list)
    writes = defaultdict(list)
    memory = {}
    for field in events:
        tag = field[0]
        if tag == "V":
            raised.setdefault(int(field[2]), int(field[1]))
        elif tag == "W":
            cycle, address, value = int(field[1]), int(field[2]), int(field[3], 16)
            memory[address] = value
            writes[len(ends)].append((cycle, address))
        elif tag == "C":
            counts[int(field[2])].append((int(field[1]), int(field[3])))
        elif tag == "D":
            number = int(field[2])
            if number in descriptors:
                faults.append("frame %d: second descriptor" % number)
            descriptors[number] = {
                "cycle": int(field[1]), "start": int(field[3]), "inspect": int(field[4]),
                "off": int(field[5]), "len": int(field[6]), "sig": int(field[7], 16),
                "hash": int(field[8], 16), "class": int(field[9]), "dir": int(field[10]),
                "finrst": int(field[11]), "ts": int(field[12])}
        elif tag == "E":
            number = int(field[2])
            if number in ends:
                faults.append("frame %d: second frame end" % number)
            ends[number] = {"cycle": int(field[1]), "len": int(field[3]),
                            "err": int(field[4]), "ts": int(field[5])}
            # frame bytes as stored, checked before the store model frees them
            fd = descriptors.get(number)
            if fd is not None and number < len(frames):
                data = frames[number]["data"][:STORE_LIMIT]
                for word in range((len(data) + 7) // 8):
                    chunk = data[8 * word:8 * word + 8]
                    expect = int.from_bytes(chunk + bytes(8 - len(chunk)), "little")
                    got = memory.get((fd["start"] + word) % 1024)
                    if got != expect:
                        faults.append("frame %d: store word %d is %s, expected %018x"
                                      % (number, word, "unwritten" if got is None
                                         else "%018x" % got, expect))
                        break
        elif tag == "H":
            hit_events[int(field[2])].append((int(field[1]), int(field[3]), int(field[4]),
                                              int(field[5])))

    pointer = 0
    for number, frame in enumerate(frames):
        data = frame["data"]
        expect = parse(data, run.classes)
        if not model_agrees(data, expect, run.classes):
            faults.append("frame %d (%s): reference and model disagree" % (number, frame["kind"]))
        fd = descriptors.get(number)
        fe = ends.get(number)
        if fd is None or fe is None:
            faults.append("frame %d (%s): missing %s" % (number, frame["kind"],
                                                        "descriptor" if fd is None else "end"))
            continue
        coverage[frame["kind"]] += 1
        coverage["inspected"] += expect["inspect"]
        coverage["class"] += int(expect["class"] != 0)
        for key in ("inspect", "off", "len", "sig", "hash", "class", "dir", "finrst"):
            if fd[key] != expect[key]:
                faults.append("frame %d (%s): fd %s is %x, expected %x"
                              % (number, frame["kind"], key, fd[key], expect[key]))

        # descriptor three cycles after the word that decides it
        if expect["inspect"]:
            decided = accept.get(frame["first"] + expect["off"] // 2 - 1, -10)
            if raised.get(number) != decided + 3:
                faults.append("frame %d: fd raised at %s, header ended at %d"
                              % (number, raised.get(number), decided))
        elif raised.get(number, 1 << 40) > accept.get(frame["last"], 0) + 3 + frame["cut"]:
            faults.append("frame %d: uninspected fd raised at %s, after the frame end"
                          % (number, raised.get(number)))
        if fd["start"] != pointer:
            faults.append("frame %d: fd start %d, expected %d" % (number, fd["start"], pointer))
        stored = min(len(data), STORE_LIMIT)
        pointer = (pointer + (stored + 7) // 8) % 1024
        if fd["ts"] != accept.get(frame["first"]):
            faults.append("frame %d: fd ts %d, first word accepted at %s"
                          % (number, fd["ts"], accept.get(frame["first"])))
        last = accept.get(frame["last"])
        last = None if last is None else last + int(frame["cut"])
        if fe["ts"] != last:
            faults.append("frame %d: fe ts %d, expected %s" % (number, fe["ts"], last))
        error = int(frame["err"] or len(data) < FRAME_MIN or len(data) > FRAME_MAX)
        if fe["len"] != stored or fe["err"] != error:
            faults.append("frame %d (%s): fe len %d err %d, expected %d %d"
                          % (number, frame["kind"], fe["len"], fe["err"], stored, error))
        if fe["cycle"] <= fd["cycle"]:
            faults.append("frame %d: fe at %d not after fd at %d"
                          % (number, fe["cycle"], fd["cycle"]))

        # hits: exact stream, then the never-miss property on its own
        stream, windows = hits(data, expect, run.table)
        got = hit_events.get(number, [])
        if [(g, p) for _, _, g, p in got] != stream:
            faults.append("frame %d (%s): hits %s, expected %s"
                          % (number, frame["kind"], [(g, p) for _, _, g, p in got][:12],
                             stream[:12]))
        reported = defaultdict(set)
        for cycle, slot, group, pos in got:
            reported[pos].add(group)
            if cycle >= fe["cycle"]:
                faults.append("frame %d: hit at %d after fe" % (number, cycle))
                break
        for pos, raw in windows:
            for group in table_groups(raw):
                if group not in reported[pos] and 63 not in reported[pos]:
                    faults.append("frame %d: group %d at %d missed" % (number, group, pos))
        coverage["hits"] += len(stream)
        coverage["hits_63"] += sum(1 for g, _ in stream if g == 63)
        cycles = Counter(cycle for cycle, _, _, _ in got)
        coverage["hit_pairs"] += sum(1 for c in cycles.values() if c == 2)

        # byte count never runs ahead of the writes
        written = {}
        for cycle, address in writes.get(number, []):
            written.setdefault(address, cycle)
        previous = -1
        for cycle, count in counts.get(number & 0xFFFF, []):
            if count < previous:
                faults.append("frame %d: byte count went back" % number)
            previous = count
            if count:
                address = (fd["start"] + (count - 1) // 8) % 1024
                if written.get(address, cycle) >= cycle:
                    faults.append("frame %d: byte count %d at %d before its write"
                                  % (number, count, cycle))
                    break
        if previous != stored and stored:
            faults.append("frame %d: final byte count %d, expected %d"
                          % (number, previous, stored))

    # the frame cut by a reset may have sent its descriptor, never its end
    extra_descriptors = len(descriptors) - len(frames)
    if len(ends) != len(frames) or not 0 <= extra_descriptors <= int(cut_by_reset):
        faults.append("%d descriptors and %d ends for %d frames"
                      % (len(descriptors), len(ends), len(frames)))
    return faults


def main():
    parser = argparse.ArgumentParser(description="port_front unit test")
    parser.add_argument("--rtl", default="rtl/core")
    parser.add_argument("--out", default="build/front/unit")
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--frames", type=int, default=400)
    parser.add_argument("--rate", type=int, default=1, help="add the minimum frame run")
    parser.add_argument("--reset", type=int, default=1, help="add the mid-frame reset run")
    parser.add_argument("--queue", type=int, default=1,
                        help="add the run against a release queue of three frames")
    arguments = parser.parse_args()

    missing = [tool for tool in ("iverilog", "vvp") if shutil.which(tool) is None]
    if missing:
        print("FAIL: %s not found" % ", ".join(missing))
        return 1
    here = os.path.dirname(os.path.abspath(__file__))
    os.makedirs(arguments.out, exist_ok=True)
    binary = os.path.abspath(os.path.join(arguments.out, "tb_port_front.vvp"))
    sources = [os.path.join(arguments.rtl, name) for name in RTL_FILES]
    compile_result = subprocess.run(
        ["iverilog", "-g2005", "-Wall", "-Wno-timescale", "-o", binary, os.path.join(here, "tb_port_front.v")]
        + sources, capture_output=True, text=True)
    if compile_result.returncode != 0:
        print(compile_result.stdout + compile_result.stderr)
        print("FAIL: compile")
        return 1

    # (ready percent, store free delay, table write spacing) per seed: busy
    # dispatcher, fast and slow store; then minimum frames at full rate
    profiles = [(75, 20000, 0), (30, 30000, 0), (95, 40000, 0)]
    runs = []
    for index, seed in enumerate(int(s) for s in arguments.seeds.split(",")):
        folder = os.path.join(arguments.out, "seed%d" % seed)
        runs.append((Run(seed, arguments.frames, folder), profiles[index % len(profiles)]))
    if arguments.rate:
        folder = os.path.join(arguments.out, "minimum")
        runs.append((Run(100, 300, folder, minimum=True), (100, 0, 90)))
    if arguments.reset:
        folder = os.path.join(arguments.out, "reset")
        runs.append((Run(200, 200, folder, reset=True), (80, 20000, 0)))
    if arguments.queue:
        folder = os.path.join(arguments.out, "queue")
        runs.append((Run(300, 300, folder, queue=3), (40, 20000, 0)))

    failed = 0
    for run, (ready, free, pw_gap) in runs:
        run.write()
        try:
            simulate(run, binary, ready, free, pw_gap)
            faults = check(run)
        except (RuntimeError, subprocess.TimeoutExpired) as problem:
            faults = [str(problem)]
        cover = getattr(run, "coverage", Counter())
        stats = getattr(run, "stats", {})
        name = "minimum frames" if run.minimum else "seed %d" % run.seed
        if run.reset_frame is not None:
            name = "reset in frame %d" % run.reset_frame
        if run.queue:
            name = "release queue of %d frames" % run.queue
        print("%s: %d frames, %d inspected, %d with a class, %d hits (%d of group 63), "
              "%d cycles, room stalls %d, table writes in frames %d"
              % (name, len(run.frames), cover["inspected"], cover["class"], cover["hits"],
                 cover["hits_63"], stats.get("cycles", 0), stats.get("room_stall", 0),
                 stats.get("pw_busy", 0)))
        if run.minimum and hasattr(run, "per_frame"):
            print("%s: %.1f cycles per frame" % (name, run.per_frame))
        for fault in faults[:20]:
            print("  " + fault)
        if faults:
            print("%s: FAIL (%d faults)" % (name, len(faults)))
            failed += 1
        else:
            print("%s: pass" % name)
    print("port_front unit test: %s" % ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
