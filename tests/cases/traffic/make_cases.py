#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_cases.py : writes every traffic case in this folder
# ---------------------------------------------------------------------------

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "sw"))

from dyer.traffic import CASES, GeneratorError, generate
from dyer.traffic.cases import RULE_SET_CASES, RULE_SET_MEASUREMENTS, generate_rule_set_case


def main():
    # generated images name their base image relative to the checkout
    os.chdir(os.path.join(HERE, "..", "..", ".."))
    rule_set = sorted(RULE_SET_CASES) + sorted(RULE_SET_MEASUREMENTS)
    names = sys.argv[1:] or sorted(CASES) + rule_set
    for name in names:
        folder = os.path.join(HERE, name)
        # Cases on a rule set name the rule file, which the testbench compiles on demand.
        write = generate_rule_set_case if name in rule_set else generate
        try:
            text = write(name, folder, generator=f"tests/cases/traffic/make_cases.py ({name})")
        except (GeneratorError, ValueError) as error:
            print(f"{name}: {error}", file=sys.stderr)
            return 1
        frames = sum(1 for line in text.splitlines() if line[:1] in ("F", "R"))
        print(f"{name:20} {frames:5} frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
