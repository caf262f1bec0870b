#!/usr/bin/env python3
import argparse
import sys
import time

import klayout.db as db

BGNLIB = b"\x00\x1c\x01\x02"


def gds_options():
    # zero dates and a fixed library name, so that one layout always gives the same bytes
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = "LIB"
    return options


def fail(message):
    print(f"write_gds: error: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write a GDS again without dates in its header")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None or not top.is_top():
        fail(f"{args.gds} has no top cell {args.top}")
    layout.write(args.output, gds_options())

    # the library record follows the 6-byte HEADER record
    with open(args.output, "rb") as stream:
        head = stream.read(34)
    if head[6:10] != BGNLIB or any(head[10:34]):
        fail(f"{args.output} does not begin with an undated BGNLIB record")

    # read back, since GDS can't hold every object of a layout (string properties, layers known only by name)
    written = db.Layout()
    written.read(args.output)
    if not db.LayoutDiff().compare(layout, written):
        fail(f"{args.output} differs from {args.gds}")
    print(f"write_gds: wrote {args.output} with {written.cells()} cells, the same layout as {args.gds}, "
          f"in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
