#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# synth_report.py : cell counts from a yosys stat report
# ---------------------------------------------------------------------------
import re
import sys

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "EHXPLLL": 4}


def main(path, top_name="dyer_top"):
    counts = {}
    text = open(path).read()
    top = text.split(f"=== {top_name} ===")
    if len(top) < 2:
        sys.exit(f"{path}: no {top_name} section")
    for line in top[-1].splitlines():
        match = re.match(r"\s+(\d+)\s+(\S+)$", line) or re.match(r"\s+(\S+)\s+(\d+)$", line)
        if not match:
            continue
        first, second = match.groups()
        number, name = (first, second) if first.isdigit() else (second, first)
        counts[name] = int(number)
    missing = [name for name in ("LUT4", "TRELLIS_FF", "DP16KD") if name not in counts]
    if missing:
        sys.exit(f"{path}: no count for {', '.join(missing)}")
    for name, limit in DEVICE.items():
        used = counts.get(name, 0)
        print(f"{name:12s} {used:7d} / {limit:6d}  {100.0 * used / limit:5.1f}%")
    if counts["LUT4"] > DEVICE["LUT4"] or counts["DP16KD"] > DEVICE["DP16KD"]:
        sys.exit("design does not fit the device")


if __name__ == "__main__":
    main(*sys.argv[1:3])
