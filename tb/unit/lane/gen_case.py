#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_case.py : random tables, traffic and expected lane results
# ---------------------------------------------------------------------------

import argparse
import json
import random
import sys

import ref

LANES = 2


# ---------------------------------------------------------------------------
# Random table image
# ---------------------------------------------------------------------------

def random_image(rng, groups=3, rules=16, actions=True, skip=False):
    writes = []
    trans = {}
    descriptors = []
    slots = rng.sample(range(64), groups)
    maps = rng.sample(range(64), 6)
    aux_next = 1

    def put(memory, address, data, lanes=0xFF):
        writes.append([memory, lanes, address, data])

    # Class maps: a small class alphabet so that stored entries get hit
    for table in maps:
        alphabet = rng.sample(range(5, 32), rng.randint(3, 8))
        for value in range(256):
            put(ref.MEM_CMAP, (table << 8) | value, rng.choice(alphabet))

    for group in range(groups):
        slot = slots[group]
        blocks = rng.sample(range(0, 64), 2) + rng.sample(range(64, 256), 2)
        states = [(rng.choice(blocks) << 5) | rng.randrange(32) for _ in range(14)]
        classes = list(range(0, 5)) + rng.sample(range(5, 32), 10)

        # Both default rows
        for row in range(2):
            for symbol in range(32):
                put(ref.MEM_ROOT, (slot << 6) | (row << 5) | symbol, rng.choice(states))

        # Stored entries, with some foreign and invalid ones in the same blocks
        for state in states:
            for symbol in rng.sample(classes, rng.randint(2, 9)):
                address = (state & 0x1FE0) | ((state ^ symbol) & 0x1F)
                entry = (1 << 18) | (symbol << 13) | rng.choice(states)
                if rng.random() < 0.08:
                    entry &= ~(1 << 18)
                if rng.random() < 0.05:
                    entry = (1 << 18) | (rng.randrange(32) << 13) | rng.randrange(8192)
                trans[address] = entry

        # Action lists, tagged with the state's high id bits
        # With skipping the idle state has no list and every byte_test reads
        # bytes at or after its action, as the compiler guarantees
        for state in states:
            if not actions or rng.random() < 0.45 or (skip and state == states[0]):
                continue
            if aux_next + 12 >= 1024:
                break
            pointer = aux_next
            address = aux_next
            count = rng.choice([1, 1, 2, 3])
            for index in range(count):
                last = 1 << 17 if index == count - 1 else 0
                kind = rng.choices(["report", "counter", "test"], [5, 3, 3])[0]
                if kind == "report":
                    put(ref.MEM_AUX, address, last | rng.randrange(rules))
                    address += 1
                elif kind == "counter":
                    value = rng.choice([0, 1, 2, 3, 5, 9, 16, 17, 24, 40, 300])
                    put(ref.MEM_AUX, address, last | 1 << 15 | rng.randrange(2) << 14 | value)
                    address += 1
                else:
                    fields = (rng.randrange(5) | rng.randrange(4) << 3 | rng.randrange(2) << 5 |
                              (rng.random() < 0.8) << 6 | rng.randrange(2) << 7)
                    offset = rng.choice([rng.randint(-18, 12), rng.randint(-40, 60)])
                    if skip:
                        fields |= 1 << 6
                        offset = rng.randint(0, 12)
                    value = rng.choice([rng.randrange(256), rng.randrange(1 << 16),
                                        rng.randrange(1 << 32)])
                    put(ref.MEM_AUX, address, last | 2 << 15 | fields)
                    put(ref.MEM_AUX, address + 1, offset & 0xFFFF)
                    put(ref.MEM_AUX, address + 2, value & 0xFFFF)
                    put(ref.MEM_AUX, address + 3, value >> 16)
                    address += 4
            aux_next = address
            put(ref.MEM_ACTION, state & 0x3FF, (state >> 10) << 10 | pointer)

        # Class map selection
        tail_map = rng.choice(maps)
        for position in range(32):
            put(ref.MEM_MAPSEL, (slot << 5) | position, rng.choice(maps))

        descriptors.append({
            "group": group, "slot": slot, "idle": states[0], "start": rng.choice(states),
            "resume": rng.choice(states), "tail_map": tail_map,
            "longest": rng.choice([1, 4, 9, 16]) if skip else 4,
            "depth": rng.choice([0, 0, 3, 20, 45]) if skip else 0,
            "noskip": 0 if skip else 1, "lanes": 0xFF, "valid": 1,
        })

    # Junk entries elsewhere in TRANS
    for _ in range(200):
        trans[rng.randrange(8192)] = rng.randrange(1 << 19)
    for address, entry in sorted(trans.items()):
        put(ref.MEM_TRANS, address, entry)

    rule_list = [{"index": index, "sid": 1000 + index, "msg": f"rule {index}",
                  "action": rng.choice(["alert", "alert", "drop"]), "group": 0}
                 for index in range(rules)]
    for rule in rule_list:
        put(ref.MEM_RULE, rule["index"], 1 if rule["action"] == "drop" else 0)

    return {"format": "dyer-ips-table/1", "rules": rule_list, "ports": [], "classes": [],
            "groups": descriptors, "writes": writes, "prefilter": [], "fill": {}}


# ---------------------------------------------------------------------------
# Traffic
# ---------------------------------------------------------------------------

def hit_records(rng, length):
    """Records of one frame as a port keeps them: up to 15 hits in position order, then an
    overflow mark at the 16th hit or an end mark."""
    count = rng.choice([0, 1, 2, 4, 18, rng.randint(0, 20)]) if length >= 4 else 0
    hits = sorted((rng.randrange(3, length), rng.choice([0, 1, 2, 5, 63])) for _ in range(count))
    records = [(group << 11) | position for position, group in hits[:15]]
    if len(hits) >= 16:
        records.append((1 << 17) | (63 << 11) | hits[15][0])
    else:
        records.append((1 << 17) | (63 << 11) | 0x7FF)
    return records


def traffic(rng, image, frames_per_port=8, long_frames=False, abandon=False, skip=False):
    groups = [g for g in image["groups"] if g]
    ports = []
    jobs = []
    flow_ids = {lane: [lane * 16 + f for f in range(4)] for lane in range(LANES)}

    for port in range(4):
        time = rng.randint(20, 200)
        word = rng.randrange(1024)
        frames = []
        for number in range(frames_per_port):
            offset = rng.randint(14, 70)
            length = rng.choice([0, 1, 3, rng.randint(1, 40), rng.randint(20, 160),
                                 rng.randint(100, 400 if long_frames else 200)])
            alphabet = bytes(rng.sample(range(256), rng.randint(3, 12)))
            payload = bytes(rng.choice(alphabet) for _ in range(length))
            header = bytes(rng.randrange(256) for _ in range(offset))
            stored = offset + length + rng.choice([0, 0, 0, 1, 6, 12])
            if rng.random() < 0.1:
                stored = rng.randint(max(1, offset - 4), offset + length)
            error = int(rng.random() < 0.1)
            data = (header + payload + bytes(64))[:stored]
            words = (stored + 7) // 8
            records = hit_records(rng, min(length, max(stored - offset, 0))) if skip else []
            frames.append({"number": number, "start_word": word, "stored": stored,
                           "error": error, "time": time, "data": data,
                           "offset": offset, "length": length, "payload": payload,
                           "records": records})
            word = (word + words) % 1024
            time += words * 4 + rng.choice([0, 2, 10, 40])
        ports.append(frames)

    # With abandonment every port keeps to one lane and releases its jobs in
    # frame order, as the release logic abandons only the oldest frame held
    for port in range(4):
        last_release = 0
        for frame in ports[port]:
            lane = port >> 1 if abandon else rng.randrange(LANES)
            flow = rng.choice(flow_ids[lane])
            direction = rng.randrange(2)
            count = rng.choice([1, 1, 2])
            duration = len(frame["data"]) // 2 + 8
            release = frame["time"] + rng.choice([0, 5, rng.randint(0, duration),
                                                  duration + rng.randint(0, 300)])
            if abandon:
                release = max(release, last_release)
                last_release = release
            for gslot in rng.sample([0, 1], count):
                group = rng.choice(groups)
                jobs.append({
                    "lane": lane, "port": port, "frame": frame["number"],
                    "start_word": frame["start_word"], "payload_off": frame["offset"],
                    "payload_len": frame["length"], "slot": group["slot"],
                    "start_state": group["start"], "resume": group["resume"],
                    "tail_map": group["tail_map"], "flow": flow, "dir": direction,
                    "gslot": gslot, "ts": rng.randrange(1 << 32), "release": release,
                    "group": group.get("group", image["groups"].index(group)),
                    "idle": group["idle"],
                    "longest": group["longest"], "depth": group["depth"],
                    "noskip": group["noskip"],
                })
    jobs.sort(key=lambda job: (job["release"], job["port"], job["frame"]))
    return ports, jobs


# ---------------------------------------------------------------------------
# Expected results, job order per lane
# ---------------------------------------------------------------------------

BEFORE, READ, WALK, ALERTS = range(4)


def choose_mode(rng, walked, alerts, error, seen):
    """Phase in which a job's frame is abandoned, or None."""
    if error or rng.random() > 0.3:
        return None
    modes = [BEFORE, READ]
    if walked >= 40:
        modes.append(WALK)
    if len(alerts) >= 3:
        modes.append(ALERTS)
    missing = [mode for mode in modes if mode not in seen]
    return rng.choice(missing or modes)


def expected(image, ports, jobs, rng=None, walk_lines=False):
    """Expected lines per job, and the abandonments (job index, mode, retired count)."""
    tables = [ref.LaneTables(lane) for lane in range(LANES)]
    for memory, lanes, address, data in image["writes"]:
        for table in tables:
            table.write(memory, lanes, address, data)
    flows = {}
    lines = []
    horizon = {}
    targets = []
    for index, job in enumerate(jobs):
        lane = job["lane"]
        frame = ports[job["port"]][job["frame"]]
        key = (job["flow"], job["dir"], job["gslot"])
        walk, alerts, unsent, drop, write = ref.job_result(
            tables[lane], job, flows.get(key), frame["payload"], frame["stored"],
            frame["error"], frame["records"])
        slot, state, c0, c1, block, abort = write
        head = f"{lane} {job['port']} {job['frame']}"
        end = f"FW {lane} {job['flow']} {job['dir']} {job['gslot']}"

        # An abandoned job clears both slots of its direction and sends no alert,
        # apart from the two that the alert case lets out
        mode = None
        if rng is not None and job["frame"] > horizon.get(job["port"], -1):
            walked = max(0, min(job["payload_len"], frame["stored"] - job["payload_off"]))
            mode = choose_mode(rng, walked, alerts, frame["error"],
                               [target[1] for target in targets])
            if mode is not None:
                targets.append((index, mode, walked // 2))
                horizon[job["port"]] = job["frame"]
        if job["frame"] <= horizon.get(job["port"], -1):
            if mode == ALERTS:
                for rule, position, rule_drop in alerts[:2]:
                    lines.append(f"ALERT {head} {rule} {position} {rule_drop} {job['ts']}")
            lines.append(f"{end} clear")
            lost = {WALK: "*", ALERTS: str(unsent)}.get(mode, "0")
            lines.append(f"RES {head} 0 0 {lost}")
            flows.pop((job["flow"], job["dir"], 0), None)
            flows.pop((job["flow"], job["dir"], 1), None)
            continue

        for rule, position, rule_drop in alerts:
            lines.append(f"ALERT {head} {rule} {position} {rule_drop} {job['ts']}")
        if abort:
            lines.append(f"{end} abort")
        else:
            flows[key] = (slot, state, (c0, c1))
            lines.append(f"{end} {slot} {state} {c0} {c1} {block}")
        if walk_lines:
            lines.append(f"WALK {head} {'*' if frame['error'] else walk.walked}")
        lines.append(f"RES {head} {int(drop)} {frame['error']} {unsent}")
    return lines, targets


def stimulus(image, ports, jobs, rng, live_writes, targets=()):
    out = []
    for memory, lanes, address, data in image["writes"]:
        out.append(f"1 {memory:x} {lanes:x} {address:x} {data:x}")
    for port, frames in enumerate(ports):
        for frame in frames:
            out.append(f"2 {port:x} {frame['number']:x} {frame['start_word']:x} "
                       f"{frame['stored']:x} {frame['error']:x} {frame['time']:x}")
            # Eight bytes a store word, bits 71:64 zero
            data = frame["data"] + bytes(8)
            for index in range((frame["stored"] + 7) // 8):
                chunk = data[8 * index:8 * index + 8]
                value = int.from_bytes(chunk, "little")
                out.append(f"3 {port:x} {(frame['start_word'] + index) % 1024:x} {value:x}")
            for index, record in enumerate(frame["records"]):
                out.append(f"7 {port:x} {frame['number'] % 64:x} {index:x} {record:x}")
    for job in jobs:
        out.append("4 " + " ".join(f"{job[k]:x}" for k in (
            "lane", "port", "frame", "start_word", "payload_off", "payload_len", "slot",
            "start_state", "resume", "tail_map", "flow", "dir", "gslot", "ts", "release",
            "group", "idle", "longest", "depth", "noskip")))

    # Rewrites of loaded words while jobs run: the data does not change, so the
    # results do not either, but every write takes its cycle from a lane.
    if live_writes:
        final = {}
        for memory, lanes, address, data in image["writes"]:
            final[(memory, lanes, address)] = data
        final = sorted(final.items())
        end = max(job["release"] for job in jobs) + 2000
        time = 100
        while time < end:
            (memory, lanes, address), data = rng.choice(final)
            out.append(f"5 {time:x} {memory:x} {lanes:x} {address:x} {data:x}")
            time += rng.choice([2, 3, 5, 90, 90, 200])
    for index, mode, count in targets:
        out.append(f"6 {index:x} {mode:x} {count:x}")
    out.append("0")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--image", help="table image to use instead of random tables")
    parser.add_argument("--frames", type=int, default=8)
    parser.add_argument("--long", action="store_true")
    parser.add_argument("--no-live-writes", action="store_true")
    parser.add_argument("--plain", action="store_true", help="no action lists")
    parser.add_argument("--abandon", action="store_true",
                        help="abandon frames before hand-off, in the flow read, walk and alerts")
    parser.add_argument("--skip", action="store_true",
                        help="groups that skip, with random hit records per frame")
    parser.add_argument("--out", required=True, help="output prefix")
    args = parser.parse_args()

    # Random tables can loop on failing byte_tests, which the compiler never
    # emits; such a draw is replaced by the next one.
    for attempt in range(20):
        rng = random.Random(args.seed * 1000 + attempt)
        if args.image:
            with open(args.image) as handle:
                image = json.load(handle)
        else:
            image = random_image(rng, actions=not args.plain, skip=args.skip)
        ports, jobs = traffic(rng, image, args.frames, args.long, args.abandon, args.skip)
        try:
            lines, targets = expected(image, ports, jobs, rng if args.abandon else None,
                                      args.skip)
            break
        except ref.WalkError:
            continue
    else:
        print(f"seed {args.seed}: no draw without a byte_test loop", file=sys.stderr)
        return 2

    with open(args.out + ".tbl.json", "w") as handle:
        json.dump(image, handle)
    with open(args.out + ".stim", "w") as handle:
        handle.write("\n".join(stimulus(image, ports, jobs, rng, not args.no_live_writes,
                                          targets)) + "\n")
    with open(args.out + ".expect", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
