#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pf_hits_test.py : hit records of pf_hits against the reference model
# ---------------------------------------------------------------------------

import argparse
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "sw"))

from dyer.model import lane  # noqa: E402

END_MARK = (1 << 17) | (63 << 11) | 0x7FF
FRAMES = 60


def record_word(record):
    kind, group, position = record
    if kind == "overflow":
        return (1 << 17) | (63 << 11) | position
    return (group << 11) | position


def frame_cycles(rng):
    """Cycles of one frame's hit stream: lists of 0 to 2 (group, position) hits, positions
    never decreasing and hit0 never after hit1."""
    count = rng.choice([0, 0, 1, 3, 8, 14, 15, 16, 17, rng.randint(0, 40)])
    position = rng.randint(3, 20)
    cycles = []
    while count > 0:
        if rng.random() < 0.4:
            cycles.append([])
            continue
        width = min(count, rng.choice([1, 1, 2]))
        hits = []
        for _ in range(width):
            position += rng.choice([0, 0, 1, 2, 7])
            hits.append((rng.choice([0, 1, 5, 17, 62, 63]), min(position, 2046)))
        cycles.append(hits)
        count -= width
    return cycles


def build(rng):
    """Words per cycle and port, and the expected records of every frame."""
    streams = []
    expect = {}
    for port in range(4):
        words = [0] * rng.randint(0, 30)
        for frame in range(FRAMES):
            stream = []
            for hits in frame_cycles(rng):
                word = 0
                if hits:
                    group, position = hits[0]
                    word |= 1 << 34 | group << 28 | position << 17
                    stream.append(hits[0])
                if len(hits) == 2:
                    group, position = hits[1]
                    word |= 1 << 16 | group << 10 | position << 36
                    stream.append(hits[1])
                words.append(word)
            words += [0] * rng.choice([0, 1, 3])
            words.append(1 << 35)
            words += [0] * rng.choice([0, 0, 1, 5])
            records = [record_word(r) for r in lane.hit_records(stream)]
            if len(records) < lane.HIT_RECORDS:
                records.append(END_MARK)
            expect[(port, frame)] = records
        streams.append(words)
    cycles = max(len(words) for words in streams)
    for words in streams:
        words += [0] * (cycles - len(words))
    return streams, cycles, expect


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "core"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "front", "pf_hits"))
    parser.add_argument("--seeds", default="1,2,3")
    args = parser.parse_args()
    args.rtl = os.path.abspath(args.rtl)
    args.out = os.path.abspath(args.out)

    for tool in ("iverilog", "vvp"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            print(f"FAIL: {tool} not found")
            return 1
    os.makedirs(args.out, exist_ok=True)
    binary = os.path.join(args.out, "tb_pf_hits.vvp")
    built = subprocess.run(["iverilog", "-g2005", "-o", binary,
                            os.path.join(HERE, "tb_pf_hits.v"),
                            os.path.join(args.rtl, "pf_hits.v")], capture_output=True, text=True)
    if built.returncode != 0:
        print("FAIL: tb_pf_hits build\n" + built.stderr)
        return 1

    failures = 0
    for seed in [int(s) for s in args.seeds.split(",")]:
        rng = random.Random(seed)
        folder = os.path.join(args.out, f"seed{seed}")
        os.makedirs(folder, exist_ok=True)
        streams, cycles, expect = build(rng)
        with open(os.path.join(folder, "hits.hex"), "w") as handle:
            for cycle in range(cycles):
                for port in range(4):
                    handle.write(f"{streams[port][cycle]:012x}\n")
        run = subprocess.run(["vvp", "-n", binary, f"+cycles={cycles}"], cwd=folder,
                             capture_output=True, text=True, timeout=600)
        path = os.path.join(folder, "records.txt")
        if run.returncode != 0 or "tb_pf_hits: done" not in run.stdout or not os.path.exists(path):
            print(f"FAIL seed {seed}: simulation did not finish")
            failures += 1
            continue

        got = {}
        faults = []
        with open(path) as handle:
            for line in handle:
                port, frame7, pair, even, odd = line.split()
                key = (int(port), int(frame7), int(pair))
                # Records behind a frame's end mark may never have been written
                value = tuple(None if "x" in word else int(word, 16) for word in (even, odd))
                if got.setdefault(key, value) != value:
                    faults.append(f"port {port} frame {frame7} pair {pair}: reads differ")
        checked = 0
        for (port, frame), records in sorted(expect.items()):
            for index, record in enumerate(records):
                pair = got.get((port, frame % 64, index // 2))
                if pair is None:
                    faults.append(f"port {port} frame {frame}: pair {index // 2} never read")
                    break
                if pair[index % 2] != record:
                    seen = "unknown" if pair[index % 2] is None else f"{pair[index % 2]:05x}"
                    faults.append(f"port {port} frame {frame} record {index}: "
                                  f"{seen}, expected {record:05x}")
                checked += 1
        if faults:
            failures += 1
            print(f"FAIL seed {seed}: " + "; ".join(faults[:5]))
        else:
            overflows = sum(1 for records in expect.values() if records[-1] >> 17 and
                            records[-1] & 0x7FF != 0x7FF)
            print(f"pass seed {seed}: {checked} records of {len(expect)} frames, "
                  f"{overflows} with an overflow mark")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
