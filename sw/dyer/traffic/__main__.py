# ---------------------------------------------------------------------------
# __main__.py : traffic case generator command line
# ---------------------------------------------------------------------------

import argparse
import sys

from . import CASES, GeneratorError, generate


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m dyer.traffic")
    parser.add_argument("case", nargs="?", help="case name")
    parser.add_argument("-o", "--output", help="case folder")
    parser.add_argument("--list", action="store_true", help="list the cases")
    args = parser.parse_args(argv)

    if args.list:
        for name, case in sorted(CASES.items()):
            print(f"{name:20} {case.title}")
        return 0
    if not args.case or not args.output:
        parser.error("a case and -o are required")
    try:
        text = generate(args.case, args.output)
    except (GeneratorError, ValueError, OSError) as error:
        print(f"dyer.traffic: error: {error}", file=sys.stderr)
        return 2
    frames = sum(1 for line in text.splitlines() if line[:1] in ("F", "R"))
    print(f"{args.case}: {frames} frames written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
