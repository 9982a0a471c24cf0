#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check.py : checks a flow testbench log against a reference table
# ---------------------------------------------------------------------------

import argparse
import json
import sys


class Failure(Exception):
    pass


def set_of(sig):
    return ((sig >> 32) & 0xff) ^ ((sig >> 48) & 0xff)


def hash8_of(sig):
    # hash16[15:8] of the signature
    return ((sig >> 40) & 0xff) ^ ((sig >> 56) & 0xff)


# aligned lane ranges (first lane, lanes) of the lane masks; any other mask
# is handled as 0xff
RANGES = {0x0f: (0, 4), 0xf0: (4, 4), 0x03: (0, 2), 0x0c: (2, 2), 0x30: (4, 2), 0xc0: (6, 2)}


def lane_range(mask):
    low, count = RANGES.get(mask, (0, 8))
    return ((1 << count) - 1) << low


def effective_bucket(mask, sig):
    low, count = RANGES.get(mask, (0, 8))
    hash8 = hash8_of(sig)
    return (hash8 & 0xf8) | low | (hash8 & (count - 1))


def read_stimulus(path):
    frames = {}
    writes = []
    counts = [0, 0, 0, 0]
    with open(path) as src:
        for number, line in enumerate(src, 1):
            fields = line.split()
            if len(fields) != 10:
                raise Failure("stimulus line %d not parsed" % number)
            kind, time = int(fields[0]), int(fields[1])
            values = [int(v, 16) for v in fields[2:]]
            if kind == 3:
                port, sig, word, length, delay, err, walk, block = values
                frames[(port, counts[port])] = {
                    "time": time, "delay": delay, "sig": sig, "class": (word >> 4) & 15, "dir": (word >> 3) & 1,
                    "fin": (word >> 2) & 1, "inspect": (word >> 1) & 1, "err": err,
                    "block": block, "clear": word & 1 & (1 - err),
                    "index": port * 2048 + counts[port]}
                counts[port] += 1
            elif kind in (0, 1, 2):
                writes.append((time, kind, values))
    return frames, writes


def read_log(path):
    # events, and the lines whose numbers are unknown (x or z) in the simulation
    events = []
    unknown = []
    with open(path) as src:
        for number, line in enumerate(src, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in ("SWAPREQ", "FD", "FE", "DJ", "JOB", "FR", "FW", "EPOCH", "MIGRATE",
                                 "STALL", "EVICT", "EV", "LK", "MARK", "ERROR", "END", "TIMEOUT"):
                raise Failure("log line %d not parsed: %s" % (number, line.strip()))
            numbers = fields[1:2] if fields[0] in ("MARK", "ERROR") else fields[1:]
            if not all(field.isdigit() for field in numbers):
                unknown.append("log line %d has an unknown value: %s" % (number, line.strip()))
                continue
            events.append(fields)
    return events, unknown


def decode_desc(values):
    desc0, desc1, desc2 = values[1], values[2], values[3]
    return {"idle": desc0 & 0x1fff, "slot": (desc0 >> 13) & 63, "tail": (desc0 >> 19) & 63,
            "longest": (desc0 >> 25) & 63, "start": desc1 & 0x1fff,
            "resume": (desc1 >> 13) & 0x1fff, "depth": desc2 & 0x7ff,
            "noskip": (desc2 >> 11) & 1, "lanes": (desc2 >> 12) & 0xff,
            "valid": (desc2 >> 31) & 1}


class Banks:
    """Descriptor and group-selection banks as the register writes and swaps leave them."""

    def __init__(self, writes, epochs):
        self.timeline = []
        for time, kind, values in writes:
            if kind in (0, 1):
                self.timeline.append((time, 0, kind, values))
        for time in epochs:
            self.timeline.append((time, 1, None, None))
        self.timeline.sort(key=lambda e: (e[0], e[1]))

    def at(self, time):
        desc = [dict(), dict()]
        gsel = [dict(), dict()]
        active = 0
        for when, is_swap, kind, values in self.timeline:
            if when >= time:
                break
            if is_swap:
                active ^= 1
            elif kind == 0:
                desc[active ^ 1][values[0]] = decode_desc(values)
            else:
                word = values[0]
                key = ((word >> 15) & 15, (word >> 14) & 1)
                gsel[active ^ 1][key] = (word & 63, (word >> 6) & 1, (word >> 7) & 63,
                                         (word >> 13) & 1)
        return desc[active], gsel[active]


class Reference:
    """The flow table as the order of good frames alone leaves it."""

    def __init__(self):
        self.sets = {}
        self.spill = {}

    def spill_write(self, flow_set, time, key, marks):
        """A spill word write at a time: a key with its marks, or key None to clear."""
        events = self.spill.setdefault(flow_set, [])
        events.append((time, len(events), key, marks))

    def spill_at(self, flow_set, time):
        """(key, marks) that the set's spill word holds just before a time, or None."""
        word = None
        for when, _, key, marks in sorted(self.spill.get(flow_set, [])):
            if when >= time:
                break
            word = None if key is None else (key, marks)
        return word

    def ways(self, flow_set):
        if flow_set not in self.sets:
            self.sets[flow_set] = [{"valid": False, "sig": None, "rank": k,
                                    "slots": [None] * 4, "blocked": [None] * 4}
                                   for k in range(4)]
        return self.sets[flow_set]

    @staticmethod
    def touch(ways, way):
        mine = ways[way]["rank"]
        for entry in ways:
            if entry["rank"] > mine:
                entry["rank"] -= 1
        ways[way]["rank"] = 3

    def lookup(self, sig, looked):
        """Hit, else the first invalid way, else the least recently used way without a
        blocked flag at the lookup, else the least recently used way."""
        ways = self.ways(set_of(sig))
        for k, entry in enumerate(ways):
            if entry["valid"] and entry["sig"] == sig:
                return ways, k, True
        for k, entry in enumerate(ways):
            if not entry["valid"]:
                return ways, k, False
        if sorted(entry["rank"] for entry in ways) != [0, 1, 2, 3]:
            raise Failure("LRU ranks broken")
        open_ways = [k for k, entry in enumerate(ways)
                     if not any(flag is not None and flag < looked for flag in entry["blocked"])]
        return ways, min(open_ways or range(4), key=lambda k: ways[k]["rank"]), False

    @staticmethod
    def spill_key(sig):
        return (sig & 0xffffffff) | (((sig >> 40) & 3) << 32)

    @staticmethod
    def marks(entry):
        """Time from which each direction is blocked, or None."""
        return [min([f for f in entry["blocked"][2 * d:2 * d + 2] if f is not None], default=None)
                for d in (0, 1)]


def check(stim_path, log_path, expect_path):
    frames, writes = read_stimulus(stim_path)
    events, unknown = read_log(log_path)
    meta = json.load(open(expect_path)) if expect_path else {}
    expect = meta.get("expect", [])
    problems = []

    def problem(text):
        problems.append(text)
        if len(problems) > 40:
            raise Failure("too many differences, the first: " + " / ".join(problems[:3]))

    for ev in events:
        if ev[0] in ("ERROR", "TIMEOUT"):
            problem("testbench: " + " ".join(ev))
    for text in unknown:
        problem(text)
    ends = [ev for ev in events if ev[0] == "END"]
    if not ends:
        problem("no END line: the run did not finish")
    elif ends[0][2] != "0" or ends[0][3] != "0":
        problem("at the end old_epoch_jobs=%s swap_busy=%s" % (ends[0][2], ends[0][3]))

    epochs = [int(ev[1]) for ev in events if ev[0] == "EPOCH"]
    banks = Banks(writes, epochs)

    # jobs of each lane: JOB, then FR, then FW
    jobs = []
    current = {}
    for ev in events:
        if ev[0] == "JOB":
            t, lane, port, frame, flow, direction, gslot, group, slot, idle, start, resume, \
                tail, longest, depth, noskip, last, length = map(int, ev[1:])
            if lane in current:
                problem("lane %d took a job before ending the last one" % lane)
            job = {"t": t, "lane": lane, "port": port, "frame": frame, "flow": flow,
                   "dir": direction, "gslot": gslot, "group": group, "slot": slot,
                   "idle": idle, "start": start, "resume": resume, "tail": tail,
                   "longest": longest, "depth": depth, "noskip": noskip, "last": last,
                   "fr": None, "end": None}
            current[lane] = job
            jobs.append(job)
        elif ev[0] == "FR":
            lane = int(ev[2])
            if lane not in current:
                problem("read by idle lane %d" % lane)
                continue
            current[lane]["fr"] = tuple(map(int, ev[3:8]))
        elif ev[0] == "FW":
            lane = int(ev[2])
            if lane not in current:
                problem("write-back by idle lane %d" % lane)
                continue
            current[lane]["end"] = int(ev[1])
            current[lane]["abort"] = int(ev[3])
            current[lane]["clear"] = int(ev[4])
            del current[lane]
    for lane, job in current.items():
        problem("job of port %d frame %d never ended on lane %d" % (job["port"], job["frame"], lane))

    lookups = {(int(ev[2]), int(ev[3])): int(ev[1]) for ev in events if ev[0] == "LK"}

    by_frame = {}
    for job in jobs:
        by_frame.setdefault((job["port"], job["frame"]), []).append(job)

    # dispatch records in dispatch order against the reference; the effective
    # bucket that the hardware stores with each entry is followed through
    # every lookup, good frame or not
    reference = Reference()
    dispatched = set()
    order = {}
    blocked_seen = False
    stored_bucket = {}
    marks_found = set()
    for ev in events:
        if ev[0] == "EV":
            t, flow_set, valid, sig_high, sig_low, bucket = map(int, ev[1:])
            if valid:
                sig = (sig_high << 40) | ((flow_set ^ ((sig_high >> 8) & 0xff)) << 32) | sig_low
                if sig not in stored_bucket:
                    problem("eviction at cycle %d of unknown connection %016x" % (t, sig))
                elif bucket != stored_bucket[sig]:
                    problem("eviction at cycle %d: marker of bucket %d, entry's bucket %d" %
                            (t, bucket, stored_bucket[sig]))
            continue
        if ev[0] == "MIGRATE":
            t, bucket, source, target = map(int, ev[1:])
            desc, _ = banks.at(t)
            ranges = {lane_range(d["lanes"]) for d in desc.values() if d["valid"]}
            home = [r for r in ranges if r >> (bucket & 7) & 1] or [0xff]
            if len(home) > 1:
                problem("migration at cycle %d: bucket %d in several lane ranges" % (t, bucket))
            if target == source or not (home[0] >> source & 1) or not (home[0] >> target & 1):
                problem("migration at cycle %d: bucket %d from lane %d to %d, range %02x" %
                        (t, bucket, source, target, home[0]))
            marks_found.add("migrate_%02x" % home[0])
            continue
        if ev[0] != "DJ":
            continue
        t, port, number, njobs, blocked, uninspected = map(int, ev[1:])
        key = (port, number)
        if key in dispatched:
            problem("frame %s dispatched twice" % (key,))
        dispatched.add(key)
        order[key] = len(order)
        frame = frames.get(key)
        if frame is None:
            problem("dispatch of unknown frame %s" % (key,))
            continue
        frame_jobs = by_frame.get(key, [])
        if len(frame_jobs) != njobs:
            problem("frame %s: %d jobs for njobs %d" % (key, len(frame_jobs), njobs))
        if uninspected != (1 - frame["inspect"]):
            problem("frame %s: uninspected flag %d" % (key, uninspected))
        if not frame["inspect"]:
            if njobs:
                problem("uninspected frame %s got jobs" % (key,))
            continue

        good = not frame["err"]
        direction = frame["dir"]
        # A drop verdict counts once its write-back is in the table. The set
        # lock keeps lane writes out of a lookup, so a write before lk_done
        # was seen by it.
        looked = lookups.get(key)
        if looked is None:
            problem("frame %s: no lookup logged" % (key,))
            looked = t
        ways, way, hit = reference.lookup(frame["sig"], looked)
        entry = ways[way]
        # an insert takes the marks of its key from the set's spill word
        flow_set = set_of(frame["sig"])
        spilled = reference.spill_at(flow_set, looked)
        taken = None
        if not hit and spilled is not None and spilled[0] == Reference.spill_key(frame["sig"]):
            taken = spilled[1]
        if hit:
            expect_blocked = int(any(flag is not None and flag < looked
                                     for flag in entry["blocked"][2 * direction:2 * direction + 2]))
        else:
            expect_blocked = int(taken is not None and taken[direction] is not None and
                                 taken[direction] < looked)
        if blocked != expect_blocked:
            problem("frame %s: blocked %d, reference %d" % (key, blocked, expect_blocked))
        blocked_seen |= bool(blocked)

        desc, gsel = banks.at(t)
        g0, g0v, g1, g1v = gsel.get((frame["class"], direction), (0, 0, 0, 0))
        planned = []
        if g0v and desc.get(g0, {}).get("valid"):
            planned.append((g0, 0))
        if g1v and desc.get(g1, {}).get("valid"):
            planned.append((g1, 1))
        mask = desc[planned[0][0]]["lanes"] if planned else 0xff
        bucket = effective_bucket(mask, frame["sig"])
        if not hit or planned:
            stored_bucket[frame["sig"]] = bucket
        for job in frame_jobs:
            if not lane_range(mask) >> job["lane"] & 1:
                problem("frame %s: job on lane %d outside lane mask %02x" % (key, job["lane"], mask))
        if blocked:
            planned = []
        if njobs != len(planned):
            problem("frame %s: njobs %d, expected %d" % (key, njobs, len(planned)))

        if not hit and good:
            # An evicted connection's marks go to the spill word at the insert when they
            # were written before it, and each later one when its drop verdict reaches
            # the victim. An insert that takes the word's marks clears it first.
            evicted = Reference.marks(entry) if entry["valid"] else [None, None]
            if taken is not None:
                if taken != [None, None]:
                    marks_found.add("spill_taken")
                    reference.spill_write(flow_set, looked, None, None)
                else:
                    taken = None
            evicted_key = Reference.spill_key(entry["sig"]) if entry["valid"] else None
            present = [m if m is not None and m < looked else None for m in evicted]
            if present != [None, None]:
                reference.spill_write(flow_set, looked, evicted_key, present)
                marks_found.add("spill_pushed")
            for later in sorted({m for m in evicted if m is not None and m >= looked}):
                reference.spill_write(flow_set, later, evicted_key,
                                      [m if m is not None and m <= later else None for m in evicted])
                marks_found.add("spill_pushed")
            fresh_marks = taken or [None, None]
            entry.update({"valid": True, "sig": frame["sig"], "slots": [None] * 4,
                          "blocked": [fresh_marks[0], None, fresh_marks[1], None]})
        for n, job in enumerate(frame_jobs):
            if n < len(planned):
                group, gslot = planned[n]
                d = desc[group]
                wanted = {"group": group, "gslot": gslot, "slot": d["slot"], "idle": d["idle"],
                          "start": d["start"], "resume": d["resume"], "tail": d["tail"],
                          "longest": d["longest"], "depth": d["depth"], "noskip": d["noskip"],
                          "last": int(n == len(frame_jobs) - 1), "dir": direction}
                for name, value in wanted.items():
                    if job[name] != value:
                        problem("frame %s job %d: %s %d, expected %d" % (key, n, name, job[name], value))
            if job.get("abort") != frame["err"]:
                problem("frame %s job %d: abort %s with err %d" % (key, n, job.get("abort"), frame["err"]))
            if job.get("clear") != frame["clear"]:
                problem("frame %s job %d: clear %s, expected %d" % (key, n, job.get("clear"), frame["clear"]))
            if job["flow"] < 0x400 and good and job["flow"] != (set_of(frame["sig"]) << 2 | way):
                problem("frame %s job %d: entry %d, reference %d" %
                        (key, n, job["flow"], set_of(frame["sig"]) << 2 | way))
            if not good:
                continue
            k = 2 * direction + job["gslot"]
            saved = entry["slots"][k]
            read = job["fr"]
            if read is None:
                problem("frame %s job %d: no read" % (key, n))
            elif saved is None:
                if read[0] != 0:
                    problem("frame %s job %d: read a state %s from a fresh slot" % (key, n, read))
            elif read != (1,) + saved:
                problem("frame %s job %d: read %s, reference %s" % (key, n, read, (1,) + saved))
            if frame["clear"]:
                # both slots of the direction, the direction's blocked mark kept
                marks_found.add("clear")
                flags = [f for f in entry["blocked"][2 * direction:2 * direction + 2] if f is not None]
                mark = min(flags) if flags else None
                for slot in (2 * direction, 2 * direction + 1):
                    entry["slots"][slot] = None
                    entry["blocked"][slot] = mark
                continue
            index = frame["index"]
            entry["slots"][k] = (job["slot"], (index * 2 + job["gslot"]) & 0x1fff, index & 0x3fff,
                                 (job["gslot"] << 13) | (direction << 12) | (index >> 12))
            if frame["block"] and entry["blocked"][k] is None:
                entry["blocked"][k] = job["end"]
        if good:
            Reference.touch(ways, way)
            if frame["fin"]:
                entry["valid"] = False

    for key in frames:
        if key not in dispatched:
            problem("frame %s never dispatched" % (key,))

    # Frames of one set are looked up in the order in which their descriptors
    # were taken, the lowest port first in one cycle, and each after the frame
    # end of the one before
    taken = {(int(ev[2]), int(ev[3])): (int(ev[1]), int(ev[2])) for ev in events if ev[0] == "FD"}
    ended = {(int(ev[2]), int(ev[3])): int(ev[1]) for ev in events if ev[0] == "FE"}
    by_set = {}
    for key, frame in frames.items():
        if frame["inspect"] and key in taken:
            by_set.setdefault(set_of(frame["sig"]), []).append(key)
    for flow_set, keys in sorted(by_set.items()):
        keys.sort(key=lambda k: taken[k])
        for before, after in zip(keys, keys[1:]):
            if before not in lookups or after not in lookups:
                continue
            if lookups[after] < lookups[before]:
                problem("set %d: frame %s looked up at cycle %d before frame %s (cycle %d), "
                        "taken earlier" % (flow_set, after, lookups[after], before, lookups[before]))
            elif before in ended and lookups[after] <= ended[before]:
                problem("set %d: frame %s looked up at cycle %d, before the end of frame %s "
                        "(cycle %d)" % (flow_set, after, lookups[after], before, ended[before]))

    # Frames of one set are looked up in the order of the wire: the cycle in
    # which a port that never waits for a take would offer each descriptor,
    # the lower port first. Frames closer than the margin may go either way.
    margin = meta.get("wire_margin")
    if margin is not None:
        offered = {}
        for port in range(4):
            number, ready = 0, None
            while (port, number) in frames:
                frame = frames[(port, number)]
                offered[(port, number)] = frame["time"] if ready is None else max(frame["time"], ready)
                ready = offered[(port, number)] + frame["delay"] + 4
                number += 1
        for flow_set, keys in sorted(by_set.items()):
            keys = sorted((k for k in keys if k in lookups), key=lambda k: (offered[k], k[0]))
            latest, first = None, 0
            for key in keys:
                while offered[keys[first]] < offered[key] - margin:
                    if latest is None or lookups[keys[first]] > lookups[latest]:
                        latest = keys[first]
                    first += 1
                if latest is not None and lookups[latest] > lookups[key]:
                    problem("set %d: frame %s offered at cycle %d looked up at cycle %d, before "
                            "frame %s offered at cycle %d" % (flow_set, key, offered[key], lookups[key],
                                                               latest, offered[latest]))

    # a front end waits at most take_max cycles for its descriptor to be taken
    take_ports = meta.get("take_ports") or [0, 1, 2, 3]
    waits = [int(ev[4]) for ev in events if ev[0] == "FD" and int(ev[2]) in take_ports]
    if meta.get("take_max") is not None and waits and max(waits) > meta["take_max"]:
        problem("a descriptor waited %d cycles to be taken, limit %d" % (max(waits), meta["take_max"]))

    # dispatch records and lookups of a port in frame order
    for kind in ("DJ", "LK"):
        last = {}
        for ev in events:
            if ev[0] != kind:
                continue
            port, number = int(ev[2]), int(ev[3])
            if number <= last.get(port, -1):
                problem("%s of port %d frame %d at cycle %s after frame %d" %
                        (kind, port, number, ev[1], last[port]))
            last[port] = number

    # ownership and order per connection
    by_conn = {}
    for job in jobs:
        frame = frames.get((job["port"], job["frame"]))
        if frame is not None:
            by_conn.setdefault(frame["sig"], []).append(job)
    for sig, conn_jobs in by_conn.items():
        conn_jobs.sort(key=lambda j: j["t"])
        for before, after in zip(conn_jobs, conn_jobs[1:]):
            if after["lane"] != before["lane"] and before["end"] is not None and after["t"] <= before["end"]:
                problem("connection %016x held by lanes %d and %d at cycle %d" %
                        (sig, before["lane"], after["lane"], after["t"]))
            rank_before = (order.get((before["port"], before["frame"]), -1), before["gslot"])
            rank_after = (order.get((after["port"], after["frame"]), -1), after["gslot"])
            if rank_after < rank_before:
                problem("connection %016x: jobs out of dispatch order at cycle %d" % (sig, after["t"]))

    # moves: how many, and no lane the target of two buckets that still cool down
    moves = [tuple(map(int, ev[1:5])) for ev in events if ev[0] == "MIGRATE"]
    if meta.get("moves_min") is not None and len(moves) < meta["moves_min"]:
        problem("%d moves, at least %d expected" % (len(moves), meta["moves_min"]))
    if meta.get("move_cool") is not None:
        for n, (t, bucket, source, target) in enumerate(moves):
            for earlier_t, earlier_bucket, _, earlier_target in moves[:n]:
                if earlier_target == target and t - earlier_t < meta["move_cool"]:
                    problem("bucket %d moved from lane %d to lane %d at cycle %d, where bucket %d "
                            "moved at cycle %d and still cools down" %
                            (bucket, source, target, t, earlier_bucket, earlier_t))
    if moves:
        marks_found.add("moves=%d" % len(moves))

    marks = {ev[2] for ev in events if ev[0] == "MARK"} | marks_found
    words = {" ".join(ev[:1]) for ev in events} | {"%s %s" % (ev[0], ev[2]) for ev in events
                                                   if ev[0] == "EPOCH"}
    epoch_count = len([ev for ev in events if ev[0] == "EPOCH"])
    for name in expect:
        negate = name.startswith("!")
        name = name.lstrip("!")
        present = name in marks or name in words or (name == "blocked" and blocked_seen) or \
            (name.startswith("epochs=") and epoch_count == int(name[7:]))
        if present == negate:
            problem("scenario %s%s" % ("unexpected " if negate else "missing ", name))

    # intake rate: cycles per frame while every port has a descriptor waiting
    rate = None
    if meta.get("rate_from") is not None:
        times = sorted(int(ev[1]) for ev in events if ev[0] == "DJ" and int(ev[1]) > meta["rate_from"])
        if len(times) < 40:
            problem("rate: only %d frames dispatched" % len(times))
        else:
            rate = (times[-5] - times[4]) / (len(times) - 10)
            if rate > meta.get("rate_max", rate):
                problem("rate: %.2f cycles per frame, limit %.2f" % (rate, meta["rate_max"]))
    return problems, len(jobs), len(dispatched), sorted(marks), rate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus")
    parser.add_argument("log")
    parser.add_argument("--expect")
    args = parser.parse_args()
    try:
        problems, njobs, nframes, marks, rate = check(args.stimulus, args.log, args.expect)
    except (Failure, OSError, ValueError) as error:
        print("FAIL", error)
        return 1
    for text in problems:
        print("FAIL", text)
    print("%d frames, %d jobs, scenarios: %s%s" % (nframes, njobs, " ".join(marks) or "none",
                                                ", %.2f cycles per frame" % rate if rate else ""))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
