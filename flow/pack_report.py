#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pack_report.py : device use of a packed image
# ---------------------------------------------------------------------------
"""Read the device utilisation that nextpnr-ecp5 prints after packing and
fail unless every resource fits the device. Exits with status 1 on an
overfull resource or on a log it cannot read."""

import re
import sys

REQUIRED = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "DCCA", "EHXPLLL")
LINE = re.compile(r"^Info:\s+([A-Z0-9_]+):\s+(\d+)/\s*(\d+)\s+(\d+)%$")


def read(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if "Info: Program finished normally." not in lines:
        raise ValueError("nextpnr did not finish normally")
    try:
        first = lines.index("Info: Device utilisation:")
    except ValueError:
        raise ValueError("no device utilisation table") from None
    table = {}
    for line in lines[first + 1:]:
        match = LINE.match(line.replace("\t", " "))
        if match:
            table[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif line.strip() in ("", "Info:"):
            continue
        elif not line.startswith("Info: "):
            break
    missing = [name for name in REQUIRED if name not in table]
    if missing:
        raise ValueError(f"no utilisation line for {', '.join(missing)}")
    return table


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pack_report.py PACK_LOG IMAGE")
    path, image = sys.argv[1:]
    try:
        table = read(path)
    except (OSError, ValueError) as error:
        print(f"pack {image}: FAIL: {path}: {error}")
        return 1
    over = [name for name, (used, total) in table.items() if used > total]
    for name in REQUIRED:
        used, total = table[name]
        print(f"pack {image}: {name:<13} {used:>6} of {total:>6} ({100.0 * used / total:5.1f}%)")
    if over:
        print(f"pack {image}: FAIL: over the device in {', '.join(over)}")
        return 1
    print(f"pack {image}: every resource fits the device")
    return 0


if __name__ == "__main__":
    sys.exit(main())
