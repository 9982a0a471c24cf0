#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pnr_report.py : utilization, Fmax and worst paths of a nextpnr run
# ---------------------------------------------------------------------------
import json
import re
import sys

RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "TRELLIS_IO", "DCCA")


def main(report_path, log_path):
    report = json.load(open(report_path))
    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report:
            sys.exit(f"{report_path}: no {section} section")

    print("Utilization")
    for name in RESOURCES:
        entry = report["utilization"].get(name)
        if entry is None:
            sys.exit(f"{report_path}: no utilization for {name}")
        used, available = entry["used"], entry["available"]
        print(f"  {name:13s} {used:7d} / {available:6d}  {100.0 * used / available:5.1f}%")

    print("Clocks")
    failing = 0
    for clock, entry in sorted(report["fmax"].items()):
        achieved, constraint = entry["achieved"], entry["constraint"]
        verdict = "met" if achieved >= constraint else "FAIL"
        failing += verdict == "FAIL"
        print(f"  {clock:40s} {achieved:8.2f} MHz  target {constraint:7.2f}  {verdict}")

    print("Worst paths")
    for path in report["critical_paths"]:
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        start = steps[0]["from"]["cell"] if steps else "?"
        end = steps[-1]["to"]["cell"] if steps else "?"
        print(f"  {path['from']} -> {path['to']}: {total:6.2f} ns, {start} -> {end}")

    log = open(log_path).read()
    if "Max frequency for clock" not in log:
        sys.exit(f"{log_path}: no timing summary")
    hold = re.findall(r"(\d+) Hold/min time violations", log)
    hold_count = sum(int(count) for count in hold)
    print(f"Hold violations: {hold_count}")
    print(f"Clocks failing: {failing}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
