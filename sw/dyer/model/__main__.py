# ---------------------------------------------------------------------------
# __main__.py : reference model command line
# ---------------------------------------------------------------------------

import argparse
import os
import sys

from dyer.host.image import ImageError

from . import ModelError, run_case, write_result
from .files import read_case_header


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m dyer.model")
    parser.add_argument("--image", help="initial table image, by default the one that the "
                        "traffic file names in a '# image' comment")
    parser.add_argument("--traffic", required=True, help="traffic file")
    parser.add_argument("-o", "--output", required=True, help="result file")
    parser.add_argument("--hints", help="frame events of a hardware run")
    parser.add_argument("--image-mode", choices=("inline", "sensor"))
    parser.add_argument("--check-skip", action="store_true",
                        help="walk every job again without skipping and compare")
    parser.add_argument("--no-skip", action="store_true",
                        help="walk every payload byte, as a lane without skipping would")
    parser.add_argument("--walked", help="file of the walked bytes of every job")
    args = parser.parse_args(argv)

    try:
        settings = read_case_header(args.traffic)
        if args.image is None:
            if "image" not in settings:
                raise ModelError(f"{args.traffic} names no image, so --image is needed")
            args.image = os.path.join(os.path.dirname(args.traffic), settings["image"])
        if args.image_mode is None:
            args.image_mode = settings.get("mode", "inline")
        device = run_case(args.image, args.traffic, inline=args.image_mode == "inline",
                          hints_path=args.hints, check_skip=args.check_skip,
                          skip=not args.no_skip)
    except (ModelError, ImageError, OSError) as error:
        print(f"dyer.model: error: {error}", file=sys.stderr)
        return 2

    comments = [f"image {args.image}, traffic {args.traffic}, {args.image_mode} image"]
    write_result(args.output, device.alerts, device.verdicts, device.egress,
                 device.counter_values(), comments=comments, captures=device.captures)

    if args.walked:
        with open(args.walked, "w") as handle:
            handle.write("# dyer-ips walked 1\n")
            handle.write(f"# frame bytes {device.bytes_arriving} (FCS included), payload bytes "
                         f"of the jobs {device.bytes_total}\n")
            handle.write("# port frame group_slot walked_bytes\n")
            for port, frame, gslot, walked in device.walked_jobs:
                handle.write(f"{port} {frame} {gslot} {walked}\n")

    if args.check_skip:
        total = device.bytes_total
        walked = device.bytes_walked
        share = 100.0 * walked / total if total else 100.0
        print(f"dyer.model: skip check walked {walked} of {total} payload bytes "
              f"({share:.1f}%)", file=sys.stderr)
        if device.skip_mismatches:
            for mismatch in device.skip_mismatches[:20]:
                print(f"dyer.model: skip mismatch port {mismatch.port} frame {mismatch.frame} "
                      f"group {mismatch.group}: full walk {mismatch.full}, "
                      f"with skips {mismatch.skipping}", file=sys.stderr)
            print(f"dyer.model: skip check FAILED on {len(device.skip_mismatches)} jobs",
                  file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
