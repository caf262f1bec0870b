#!/usr/bin/env python3
"""Stand-in for sign-off's open slew rows: the pins over the limit must be exactly the bond pads' pins."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

ITEM_TEXT = re.compile(r"^(\d+) pins over; worst (.*)$")
WORST_PIN = re.compile(r"(\S+) [0-9.e+-]+ ns \(at most [0-9.e+-]+\)")
REPORT_ROW = re.compile(r"^(\S+)\s+([0-9.e+-]+)\s+([0-9.e+-]+)\s+([0-9.e+-]+)\s+\((VIOLATED|MET)\)$")
REPORT_FIXED = {"max slew", "Pin                                        Limit        Slew       Slack"}


def expected_pins(def_path, pad_master):
    pins = set()
    in_components = False
    for line in Path(def_path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "-" and fields[2] == pad_master:
                pins.add(f"IO_BOND_{fields[1]}/pad")
    return pins


def macro_pin_patterns(config_paths):
    patterns = []
    for path in config_paths:
        config = tomllib.loads(Path(path).read_text())
        for entry in config.get("timing", {}).get("macro_pin", []):
            patterns.extend(entry["name"])
    return patterns


def report_violators(path):
    violators = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line in REPORT_FIXED or set(line) == {"-"}:
            continue
        row = REPORT_ROW.match(line)
        if not row:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        if row.group(5) == "VIOLATED":
            violators.add(row.group(1))
    return violators


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--timing", required=True, help="sign-off's timing folder, with MODE/CORNER/max_slew.rpt")
    parser.add_argument("--config", nargs="+", required=True, help="sign-off configuration files with [[timing.macro_pin]]")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pad-master", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    expected = expected_pins(args.def_path, args.pad_master)
    patterns = macro_pin_patterns(args.config)
    failures = 0
    if len(expected) != args.count:
        print(f"FAIL {len(expected)} {args.pad_master} bond pads in {args.def_path}, expected {args.count}")
        failures += 1

    report = json.loads(Path(args.report).read_text())
    items = {item["name"]: item for item in report.get("checks", {}).get("electrical", {}).get("items", [])}

    for mode in args.modes:
        for corner in args.corners:
            name = f"slew/{mode}/{corner}"
            item = items.get(name)
            if item is None:
                print(f"FAIL {name}: no such item in {args.report}")
                failures += 1
                continue
            text = ITEM_TEXT.match(item.get("text", ""))
            if not text:
                print(f"FAIL {name}: unparsed item text: {item.get('text')!r}")
                failures += 1
                continue
            count = int(text.group(1))
            worst = set(WORST_PIN.findall(text.group(2)))

            try:
                violators = report_violators(Path(args.timing) / mode / corner / "max_slew.rpt")
            except (OSError, ValueError) as error:
                print(f"FAIL {name}: {error}")
                failures += 1
                continue
            over = {pin for pin in violators
                    if "/" in pin and not any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)}

            problems = []
            if count != len(expected):
                problems.append(f"sign-off counts {count} pins over")
            if not worst or not worst <= expected:
                problems.append(f"worst pins {sorted(worst)} are not all bond pads' pins")
            if over - expected:
                problems.append(f"{len(over - expected)} other pins over: {', '.join(sorted(over - expected)[:10])}")
            if expected - over:
                problems.append(f"{len(expected - over)} bond pads' pins not in the report: {', '.join(sorted(expected - over)[:10])}")
            if problems:
                print(f"FAIL {name}: " + "; ".join(problems))
                failures += 1
            else:
                print(f"PASS {name}: the {count} pins over are exactly the {len(expected)} bond pads' pins of {args.pad_master}")

    if failures:
        print(f"slew pins: FAIL, {failures} items")
        return 1
    print("slew pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
