# ---------------------------------------------------------------------------
# __main__.py : rule compiler command line
# ---------------------------------------------------------------------------

import argparse
import os
import sys

from .compile import Compilation, image_text, write_atomic
from .fillreport import fill_text
from .parse import CompileError
from .update import BaseImage


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m dyer.compiler",
                                     description="Compile a Snort rule subset to a table image.")
    parser.add_argument("rules")
    parser.add_argument("-o", "--output", required=True, help="table image (.tbl.json)")
    parser.add_argument("--fill", help="fill report as text")
    parser.add_argument("--base", help="image that is running while the new one loads")
    parser.add_argument("--check", action="store_true",
                        help="walk sample payloads through the image and the DFA")
    args = parser.parse_args(argv)

    words = argv if argv is not None else sys.argv[1:]
    # absolute paths are recorded relative to the working folder, so images do not name a machine
    words = [os.path.relpath(word) if os.path.isabs(word) else word for word in words]
    command = "python3 -m dyer.compiler " + " ".join(words)
    try:
        base = BaseImage(args.base) if args.base else None
        compilation = Compilation(args.rules, base=base, command=command)
        image = compilation.image()
        if args.check:
            from .selfcheck import check_image
            image["fill"]["selfcheck"] = check_image(compilation, image)
        text = image_text(image)
        seconds = round(compilation.seconds, 2)
        report = fill_text(image["fill"], seconds) if args.fill else None
    except CompileError as error:
        print(f"error: {error.text()}", file=sys.stderr)
        return 1

    write_atomic(args.output, text)
    if report is not None:
        write_atomic(args.fill, report)
    fill = image["fill"]
    print(f"{args.output}: {fill['rules']} rules, {fill['groups']} groups, "
          f"{fill['trans_entries_total']} TRANS entries, layout "
          f"{'+'.join(''.join(map(str, pairs)) for pairs in fill['layout'])}, "
          f"{seconds} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
