#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pnr_report.py : utilization, Fmax and worst paths of a nextpnr run
# ---------------------------------------------------------------------------
import json
import os
import re
import sys

RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "TRELLIS_IO", "DCCA")
FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")


def clocks_from_log(log):
    # the last block of Fmax lines is the post-route one
    blocks, current = [], {}
    for line in log.splitlines():
        match = FMAX.match(line)
        if match:
            current[match.group(1)] = {"achieved": float(match.group(2)), "constraint": float(match.group(4))}
        elif current:
            blocks.append(current)
            current = {}
    if current:
        blocks.append(current)
    return blocks[-1] if blocks else None


def main(report_path, log_path):
    log = open(log_path).read()
    if os.path.exists(report_path):
        report = json.load(open(report_path))
        for section in ("fmax", "utilization", "critical_paths"):
            if section not in report:
                sys.exit(f"{report_path}: no {section} section")
        fmax = report["fmax"]
    else:
        # nextpnr stops without writing its report when a clock fails
        report = None
        fmax = clocks_from_log(log)
        if fmax is None:
            sys.exit(f"{log_path}: no report and no timing summary")
        print(f"No report written (nextpnr stopped); clocks taken from {os.path.basename(log_path)}")

    if report:
        print("Utilization")
        for name in RESOURCES:
            entry = report["utilization"].get(name)
            if entry is None:
                sys.exit(f"{report_path}: no utilization for {name}")
            used, available = entry["used"], entry["available"]
            print(f"  {name:13s} {used:7d} / {available:6d}  {100.0 * used / available:5.1f}%")

    print("Clocks")
    failing = 0
    for clock, entry in sorted(fmax.items()):
        achieved, constraint = entry["achieved"], entry["constraint"]
        verdict = "met" if achieved >= constraint else "FAIL"
        failing += verdict == "FAIL"
        print(f"  {clock:40s} {achieved:8.2f} MHz  target {constraint:7.2f}  {verdict}")

    if report:
        print("Worst paths")
        for path in report["critical_paths"]:
            steps = path["path"]
            total = sum(step["delay"] for step in steps)
            start = steps[0]["from"]["cell"] if steps else "?"
            end = steps[-1]["to"]["cell"] if steps else "?"
            print(f"  {path['from']} -> {path['to']}: {total:6.2f} ns, {start} -> {end}")

    if "Max frequency for clock" not in log:
        sys.exit(f"{log_path}: no timing summary")
    # nextpnr leaves a promoted clock on general routing without an error
    promoted = re.findall(r"^Info:\s+promoting clock net (\S+) to global network", log, re.M)
    routed_globals = re.findall(r"^Info:\s+routing clock net \$glbnet\$(\S+) using global (\d+)", log, re.M)
    left = sorted(set(promoted) - {name for name, _ in routed_globals})
    if not routed_globals:
        sys.exit(f"{log_path}: global routing not reached, clock networks not counted")
    print(f"Clocks on general routing: {len(left)} of {len(promoted)}{' (' + ' '.join(left) + ')' if left else ''}")
    print("Global networks: " + " ".join(f"{name} {index}" for name, index in
                                         sorted(routed_globals, key=lambda item: int(item[1]))))

    # nextpnr prints the hold count only when it is above zero, see flow/hold_probe.sh
    if not re.search(r"^Info: Router\d time", log, re.M):
        sys.exit(f"{log_path}: routing did not finish, hold not counted")
    routed = log[log.rindex("Info: Router"):]
    hold = re.findall(r"^Info: (\d+) Hold/min time violations", routed, re.M)
    print(f"Hold violations: {sum(int(count) for count in hold)}")
    print(f"Clocks failing: {failing}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
