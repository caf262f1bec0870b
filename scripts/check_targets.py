#!/usr/bin/env python3
"""Release targets that sign-off has no figure for: the tree builder's clock buffers and the kept reset trees."""
import argparse
import re
import sys


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL {path}: {error}")


def clock_buffers(path):
    for line in read_lines(path):
        match = re.fullmatch(r"clock buffers made by the tree builder (\d+)", line)
        if match:
            return int(match.group(1))
    sys.exit(f"FAIL {path}: no count of clock buffers")


def reset_tree(path):
    figures = {}
    slacks = []
    for line in read_lines(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("kept_buffers", "added_cells", "logic_loads", "loads"):
            figures[fields[0]] = int(fields[1])
        elif fields[0] == "worst":
            figures["worst"] = float(fields[1])
        elif fields[0] == "load" and len(fields) == 4 and fields[2] == "slack":
            slacks.append(float(fields[3]))
        else:
            sys.exit(f"FAIL {path}: unread line: {line}")
    missing = {"kept_buffers", "added_cells", "loads", "worst"} - figures.keys()
    if missing:
        sys.exit(f"FAIL {path}: no {', '.join(sorted(missing))}")
    if len(slacks) != figures["loads"] or not slacks or min(slacks) != figures["worst"]:
        sys.exit(f"FAIL {path}: {len(slacks)} load lines for {figures['loads']} loads")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock-buffers", required=True)
    parser.add_argument("--reset", action="append", required=True, metavar="NAME=REPORT")
    parser.add_argument("--max-clock-buffers", type=int, required=True)
    parser.add_argument("--min-recovery-ns", type=float, required=True)
    args = parser.parse_args()

    failed = False
    buffers = clock_buffers(args.clock_buffers)
    verdict = "PASS" if buffers <= args.max_clock_buffers else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} clock buffers made by the tree builder: {buffers}, at most {args.max_clock_buffers}")

    for entry in args.reset:
        name, _, path = entry.partition("=")
        if not name or not path:
            sys.exit(f"FAIL --reset {entry}: expected NAME=REPORT")
        reset = reset_tree(path)
        verdict = "PASS" if reset["worst"] >= args.min_recovery_ns else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {name} reset recovery at the slow corner: worst {reset['worst']:+.3f} ns over "
              f"{reset['loads']} loads, at least {args.min_recovery_ns:+.3f} ns")
        verdict = "PASS" if reset["added_cells"] == 0 and reset["kept_buffers"] > 0 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {name} reset tree: {reset['kept_buffers']} buffers as built, {reset['added_cells']} cells "
              f"added by repair")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
