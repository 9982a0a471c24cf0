#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check.py : compare the testbench log with the expected results
# ---------------------------------------------------------------------------

import sys


def by_lane(lines):
    lanes = {}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        lanes.setdefault(fields[1], []).append(line.strip())
    return lanes


def same(want, have):
    """Lines are equal, where a '*' field of the expected line matches any field."""
    a, b = want.split(), have.split()
    return len(a) == len(b) and all(x == y or x == "*" for x, y in zip(a, b))


def main():
    expect_path, log_path = sys.argv[1], sys.argv[2]
    with open(expect_path) as handle:
        expect = [line for line in handle if line.strip()]
    with open(log_path) as handle:
        got = [line for line in handle if line.strip()]

    failures = [line.strip() for line in got if line.startswith("FAIL")]
    got = [line for line in got if not line.startswith("FAIL")]

    # A core reset in mid-traffic restarts the traffic: only what follows counts
    resets = [index for index, line in enumerate(got) if line.strip() == "RESET"]
    if resets:
        got = got[resets[-1] + 1:]

    want_lanes = by_lane(expect)
    got_lanes = by_lane(got)
    for lane in sorted(set(want_lanes) | set(got_lanes)):
        want = want_lanes.get(lane, [])
        have = got_lanes.get(lane, [])
        for index in range(max(len(want), len(have))):
            a = want[index] if index < len(want) else "(nothing)"
            b = have[index] if index < len(have) else "(nothing)"
            if not same(a, b):
                failures.append(f"lane {lane} line {index}: expected '{a}', got '{b}'")
                break

    if failures:
        for failure in failures[:10]:
            print("FAIL:", failure)
        return 1
    print(f"match: {len(expect)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
