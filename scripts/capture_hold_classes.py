#!/usr/bin/env python3
"""Group the capture hold cells traced by flow/report_capture_hold.tcl by the cause of their path."""

import argparse
import collections
import csv
import statistics
import sys

COLUMNS = {
    "cell", "endpoint", "mode", "slack", "cell_delay", "chain", "launch", "start_clock", "end_clock", "launch_master",
    "launch_root", "launch_inverted", "capture_root", "capture_inverted", "launch_latency", "capture_latency", "crpr",
    "common_point", "launch_gates", "capture_gates", "launch_buffers", "capture_buffers", "launch_location",
    "slow_slack", "slow_cell_delay", "slow_start", "capture_location",
}

CLASSES = [
    ("same_gated_branches", "same in both modes, launch and capture behind different clock gates"),
    ("same_gated_capture", "same in both modes, capture behind a gate that launch does not pass"),
    ("same_gated_launch", "same in both modes, launch behind a gate that capture does not pass"),
    ("same_common_branch", "same in both modes, no gate after the common point"),
    ("shift_tester_input", "shift only, launched by a tester input"),
    ("shift_between_trees", "shift only, launch and capture on different clock trees"),
    ("shift_falling_edge", "shift only, from or to a falling-edge register"),
    ("shift_sram", "shift only, launched by an SRAM"),
    ("shift_other", "shift only, one tree"),
]


def number(text):
    return float("inf") if text == "-" else float(text)


def short(name):
    return name.replace("u_core.", "").replace(".u_cell", "").replace("\\", "")


def read_rows(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = COLUMNS - set(reader.fieldnames or [])
        if missing:
            sys.exit(f"{path}: missing columns {sorted(missing)}")
        pairs = collections.defaultdict(dict)
        for line, row in enumerate(reader, start=2):
            if row["mode"] not in ("func", "shift"):
                sys.exit(f"{path}:{line}: unknown mode {row['mode']!r}")
            pairs[(row["cell"], row["endpoint"])][row["mode"]] = row
    for key, modes in pairs.items():
        if set(modes) != {"func", "shift"}:
            sys.exit(f"{path}: {key[0]} to {key[1]} lacks a mode")
    return pairs


def classify(func, shift, tolerance):
    same = abs(number(func["slack"]) - number(shift["slack"])) < tolerance and \
        abs(number(func["slow_slack"]) - number(shift["slow_slack"])) < tolerance
    if same:
        launch_gates = shift["launch_gates"] != "-"
        capture_gates = shift["capture_gates"] != "-"
        if launch_gates and capture_gates:
            return "same_gated_branches"
        if capture_gates:
            return "same_gated_capture"
        if launch_gates:
            return "same_gated_launch"
        return "same_common_branch"
    if shift["launch_master"] == "port" or "/" not in shift["slow_start"]:
        return "shift_tester_input"
    if shift["launch_root"] != shift["capture_root"]:
        return "shift_between_trees"
    if shift["launch_inverted"] == "1" or shift["capture_inverted"] == "1":
        return "shift_falling_edge"
    if shift["launch_master"].startswith("RM_"):
        return "shift_sram"
    return "shift_other"


def skew(row):
    if row["launch_latency"] == "-":
        return None
    return number(row["capture_latency"]) - number(row["launch_latency"]) + number(row["crpr"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", help="tab-separated rows of flow/report_capture_hold.tcl")
    parser.add_argument("--tolerance", type=float, default=0.001,
                        help="slack difference in ns below which both modes count as the same path")
    parser.add_argument("--margin", type=float, default=0.1, help="hold margin of the repair, ns")
    parser.add_argument("--pairs", type=int, default=8, help="gate pairs listed per class")
    args = parser.parse_args()

    pairs = read_rows(args.trace)
    cells = {}
    for (cell, endpoint), modes in pairs.items():
        entry = classify(modes["func"], modes["shift"], args.tolerance)
        # a cell with several capture endpoints takes the tightest one's class
        without = min(number(modes[mode][corner + "slack"]) - number(modes[mode][corner + "cell_delay"])
                      for mode in modes for corner in ("", "slow_") if modes[mode][corner + "slack"] != "-")
        if cell not in cells or without < cells[cell][1]:
            cells[cell] = (entry, without, modes)

    print(f"capture hold cells: {len(cells)}")
    print(f"{'class':22} {'cells':>5} {'skew worst':>10} {'skew typ':>8} {'without min':>11} {'without typ':>11} "
          f"{'below 0':>7} {'below margin':>12}")
    for name, _ in CLASSES:
        members = [value for value in cells.values() if value[0] == name]
        if not members:
            print(f"{name:22} {0:5d}")
            continue
        skews = [] if name == "shift_tester_input" else \
            [value for value in (skew(member[2]["shift"]) for member in members) if value is not None]
        withouts = [member[1] for member in members]
        worst = f"{max(skews):10.3f}" if skews else f"{'-':>10}"
        typical = f"{statistics.median(skews):8.3f}" if skews else f"{'-':>8}"
        print(f"{name:22} {len(members):5d} {worst} {typical} {min(withouts):11.3f} {statistics.median(withouts):11.3f} "
              f"{sum(value < 0 for value in withouts):7d} {sum(value < args.margin for value in withouts):12d}")
    print()
    for name, text in CLASSES:
        members = [value for value in cells.values() if value[0] == name]
        if not members:
            continue
        print(f"{name}: {text}")
        nodes = collections.Counter()
        for _, _, modes in members:
            shift = modes["shift"]
            if name.startswith("same_gated"):
                nodes[(short(shift["launch_gates"]), short(shift["capture_gates"]), short(shift["common_point"]))] += 1
            elif name == "shift_tester_input":
                start = shift["launch"] if shift["launch_master"] == "port" else shift["slow_start"]
                nodes[(start, short(shift["capture_root"]), "")] += 1
            else:
                nodes[(short(shift["launch_root"]), short(shift["capture_root"]), short(shift["common_point"]))] += 1
        for (launch, capture, common), count in nodes.most_common(args.pairs):
            print(f"  {count:4d}  {launch} -> {capture}" + (f"  (common {common})" if common else ""))
        if len(nodes) > args.pairs:
            print(f"  {sum(nodes.values()) - sum(count for _, count in nodes.most_common(args.pairs)):4d}  "
                  f"in {len(nodes) - args.pairs} further pairs")
        print()


if __name__ == "__main__":
    main()
