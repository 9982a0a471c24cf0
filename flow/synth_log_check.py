#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# synth_log_check.py : refuse a synthesis log with unsafe warnings
# ---------------------------------------------------------------------------
import re
import sys

UNSAFE = [
    r"multiple conflicting drivers",
    r"Latch inferred",
    r"is used but has no driver",
    r"Found logic loop",
    r"found .* combinational loop",
    r"Resizing cell port .* from \d+ bits to \d+ bits",
]


def main(path):
    text = open(path).read()
    if "End of script" not in text:
        sys.exit(f"{path}: synthesis log is incomplete")
    found = 0
    for pattern in UNSAFE:
        lines = [line for line in text.splitlines() if re.search(pattern, line)]
        if lines:
            found += len(lines)
            print(f"{len(lines)} x {pattern}: {lines[0].strip()}")
    if found:
        sys.exit(f"{path}: {found} unsafe synthesis warnings")
    print(f"{path}: no unsafe synthesis warnings")


if __name__ == "__main__":
    main(sys.argv[1])
