#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# release_report.py : per-seed clock table and the release verdict
# ---------------------------------------------------------------------------
import os
import re
import sys

IMAGES = ("inline", "sensor")
CLOCK = re.compile(r"^\s+(\S+)\s+([\d.]+) MHz\s+target\s+([\d.]+)\s+(met|FAIL)$")


def read_summary(path):
    if not os.path.exists(path):
        return None
    clocks, text = {}, open(path).read()
    for line in text.splitlines():
        match = CLOCK.match(line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
    failing = re.search(r"^Clocks failing: (\d+)$", text, re.M)
    hold = re.search(r"^Hold violations: (\d+)$", text, re.M)
    general = re.search(r"^Clocks on general routing: (\d+) of", text, re.M)
    floorplan = "floorplan check passed" in text
    if failing is None or hold is None or general is None or not clocks:
        return None
    return {"clocks": clocks, "failing": int(failing.group(1)), "hold": int(hold.group(1)),
            "general": int(general.group(1)),
            "floorplan": floorplan, "text": text}


def main(folder, committed, *seeds):
    verdict = True
    for image in IMAGES:
        results = {seed: read_summary(os.path.join(folder, f"{image}-s{seed}-summary.txt")) for seed in seeds}
        clocks = sorted({clock for result in results.values() if result for clock in result["clocks"]})
        print(f"=== {image}: Fmax per clock and seed, MHz")
        print(f"{'clock':44s}" + "".join(f"{'seed ' + seed:>11s}" for seed in seeds) + "     target")
        for clock in clocks:
            row = f"{clock:44s}"
            target = 0.0
            for seed in seeds:
                entry = results[seed]["clocks"].get(clock) if results[seed] else None
                row += f"{'-':>11s}" if entry is None else f"{entry[0]:10.2f}{'*' if entry[2] == 'FAIL' else ' '}"
                target = entry[1] if entry else target
            print(row + f"{target:11.2f}")
        met = {}
        for seed in seeds:
            result = results[seed]
            if result is None:
                print(f"seed {seed}: no complete report (see {image}-s{seed}-pnr.log)")
                met[seed] = False
                continue
            met[seed] = (result["failing"] == 0 and result["hold"] == 0 and result["general"] == 0
                         and result["floorplan"])
            print(f"seed {seed}: {result['failing']} clocks failing, {result['hold']} hold violations, "
                  f"{result['general']} clocks on general routing, "
                  f"floorplan check {'passed' if result['floorplan'] else 'FAILED'}")
        others = [seed for seed in seeds if seed != committed]
        image_ok = met[committed] and any(met[seed] for seed in others)
        print(f"{image}: committed seed {'met' if met[committed] else 'MISSED'}, "
              f"{sum(met[seed] for seed in others)} of {len(others)} other seeds met: "
              f"{'PASS' if image_ok else 'FAIL'}")
        verdict &= image_ok
        if results[committed]:
            print("\n".join(line for line in results[committed]["text"].splitlines()
                            if not CLOCK.match(line)))
        print()
    print(f"release: {'PASS' if verdict else 'FAIL'} (* marks a clock below its target)")
    if not verdict:
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: release_report.py FOLDER COMMITTED_SEED SEED...")
    main(*sys.argv[1:])
