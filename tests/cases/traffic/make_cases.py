#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_cases.py : writes every traffic case in this folder
# ---------------------------------------------------------------------------

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "sw"))

from dyer.traffic import CASES, GeneratorError, generate


def main():
    names = sys.argv[1:] or sorted(CASES)
    for name in names:
        folder = os.path.join(HERE, name)
        try:
            text = generate(name, folder,
                            generator=f"tests/cases/traffic/make_cases.py ({name})")
        except (GeneratorError, ValueError) as error:
            print(f"{name}: {error}", file=sys.stderr)
            return 1
        frames = sum(1 for line in text.splitlines() if line[:1] in ("F", "R"))
        print(f"{name:20} {frames:5} frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
