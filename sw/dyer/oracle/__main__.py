# ---------------------------------------------------------------------------
# __main__.py : rule oracle command line
# ---------------------------------------------------------------------------

import argparse
import sys

from dyer.model.files import read_traffic
from dyer.model.tables import ModelError

from . import OracleError, RuleError, load_rules, run


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m dyer.oracle")
    parser.add_argument("rules", help="rule file")
    parser.add_argument("--traffic", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--image-mode", choices=("inline", "sensor"), default="inline")
    args = parser.parse_args(argv)

    try:
        rules = load_rules(args.rules)
        result = run(rules, read_traffic(args.traffic), inline=args.image_mode == "inline")
    except (RuleError, OracleError, ModelError, OSError) as error:
        print(f"dyer.oracle: error: {error}", file=sys.stderr)
        return 2

    lines = ["# dyer-ips oracle 1", "# A <port> <frame> <sid>"]
    lines += [f"A {port} {frame} {sid}" for port, frame, sid in sorted(result.alerts)]
    lines += [f"V {port} {frame} {verdict}"
              for (port, frame), verdict in sorted(result.verdicts.items())]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
