# ---------------------------------------------------------------------------
# __main__.py : host library command line
# ---------------------------------------------------------------------------

import argparse
import sys

from . import registers as reg
from .image import Image, ImageError, load_time_ns, register_writes
from .messages import (AlertRecord, CapturedFrame, EventRecord, ReadData, StreamError,
                       encode_writes,
                       hints_text, parse_device_stream, read_message)


def _load(args):
    image = Image.load(args.image)
    running = Image.load(args.running) if args.running else None
    writes = register_writes(image, swap=not args.no_swap, running=running)
    stream = encode_writes(writes)
    if args.poll:
        stream += read_message(reg.SWAP)
    with open(args.output, "wb") as handle:
        handle.write(stream)
    print(f"{len(stream)} bytes, {len(writes)} register writes, "
          f"nominal load time {load_time_ns(writes)} ns")


def _decode(args):
    with open(args.stream, "rb") as handle:
        messages = parse_device_stream(handle.read())
    if args.hints:
        with open(args.hints, "w") as handle:
            handle.write(hints_text(messages))
    for message in messages:
        if isinstance(message, ReadData):
            print(f"R {message.address:04x} {message.value:08x}")
        elif isinstance(message, AlertRecord):
            print(f"A {message.port} {message.frame} {message.rule} pos={message.position} "
                  f"drop={int(message.drop)} late={int(message.late)} ts={message.timestamp}")
        elif isinstance(message, EventRecord):
            print(f"H {message.port} {message.frame} {message.name}")
        elif isinstance(message, CapturedFrame):
            print(f"K {message.port} {message.frame} ts={message.timestamp} {message.data.hex()}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m dyer.host")
    commands = parser.add_subparsers(dest="command", required=True)

    load = commands.add_parser("load", help="host byte stream that loads a table image")
    load.add_argument("image")
    load.add_argument("-o", "--output", required=True)
    load.add_argument("--no-swap", action="store_true")
    load.add_argument("--running", help="image in use while this one loads; writes that "
                      "change a word it reads are refused")
    load.add_argument("--poll", action="store_true", help="read SWAP after the swap write")
    load.set_defaults(handler=_load)

    decode = commands.add_parser("decode", help="print a device-to-host byte stream")
    decode.add_argument("stream")
    decode.add_argument("--hints", help="also write the frame events as a hints file")
    decode.set_defaults(handler=_decode)

    args = parser.parse_args(argv)
    try:
        args.handler(args)
    except (ImageError, StreamError, OSError) as error:
        print(f"dyer.host: error: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
