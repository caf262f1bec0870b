#!/usr/bin/env python3

import re
import sys

NOT_LOGIC = re.compile(r"sg13g2_(fill|Filler|decap|tie|antenna|IOPad|Corner)|bondpad|RM_IHPSG13")
GRID = 10.0


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if not match:
                    if text.startswith("-"):
                        sys.exit(f"{path}: component not placed: {text[:120]}")
                    continue
                name, master, status, x, y, orient = match.groups()
                components[name] = (master, status, int(x), int(y), orient)
            else:
                match = re.match(r"-\s+(\S+)", text)
                if not match:
                    continue
                head = text.split("+", 1)[0]
                nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if units is None or not components or not nets:
        sys.exit(f"{path}: no units, components or nets")
    return units, components, nets


def read_lef_sizes(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
    return sizes, directions


def main():
    arguments = sys.argv[1:]
    # after a change in metal alone: the spares that it took, from its change report, are judged only for place
    # and size, and the reach is that of the spares left free
    used = set()
    if arguments[:1] == ["--used"]:
        for line in open(arguments[1]):
            if line.startswith("used "):
                used.add(line.split()[1].replace("\\", ""))
        if not used:
            sys.exit(f"{arguments[1]}: no used spare cells")
        arguments = arguments[2:]
    if len(arguments) < 5:
        sys.exit("usage: check_spares.py [--used CHANGES] SPARE_LIST DEF REACH_UM RESULT LEF...")
    spare_list, def_path, reach, result = arguments[0], arguments[1], float(arguments[2]), arguments[3]
    sizes, directions = read_lef_sizes(arguments[4:])
    units, components, nets = read_def(def_path)

    # the spares as placed before the design
    placed = {}
    for number, line in enumerate(open(spare_list), 1):
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"{spare_list}:{number}: expected 6 fields")
        name, master, x, y, orient, cluster = fields
        placed[name] = (master, int(x), int(y), orient, cluster)
    if not placed:
        sys.exit(f"{spare_list}: no spare cells")
    if used - set(placed):
        sys.exit(f"used cells that are not spares: {sorted(used - set(placed))[:5]}")

    failures = []
    for name, (master, x, y, orient, cluster) in placed.items():
        if name not in components:
            failures.append(f"{name} was removed")
            continue
        final_master, status, final_x, final_y, final_orient = components[name]
        if final_master != master:
            failures.append(f"{name} was resized from {master} to {final_master}")
        if (final_x, final_y, final_orient) != (x, y, orient):
            failures.append(f"{name} was moved")
    extra = [name for name in components if name.startswith("spare_") and name not in placed]
    if extra:
        failures.append(f"{len(extra)} spare cells not placed by the spare stage, such as {extra[0]}")

    # inputs only on the cluster's own tie cells, outputs open
    pins_of = {}
    for net, pins in nets.items():
        for component, pin in pins:
            if component in placed:
                pins_of.setdefault(component, []).append((pin, net))
    for name, (master, x, y, orient, cluster) in placed.items():
        tie = master.startswith("sg13g2_tie")
        if name in used:
            continue
        for pin, net in pins_of.get(name, []):
            direction = directions.get((master, pin))
            members = nets[net]
            if direction == "OUTPUT" and not tie:
                others = [member for member in members if member != (name, pin)]
                if others:
                    failures.append(f"{name}/{pin} drives {len(others)} pins")
            elif direction == "INPUT":
                drivers = [component for component, _ in members
                           if component in placed and placed[component][0].startswith("sg13g2_tie")
                           and (component, pin) != (name, pin)]
                if len(drivers) != 1 or placed[drivers[0]][4] != cluster:
                    failures.append(f"{name}/{pin} is not on a tie cell of its own cluster (net {net})")
                outsiders = [component for component, _ in members if component not in placed]
                if outsiders:
                    failures.append(f"{name}/{pin} shares net {net} with {outsiders[0]}")
        if tie:
            continue
        connected_inputs = {pin for pin, _ in pins_of.get(name, []) if directions.get((master, pin)) == "INPUT"}
        inputs = {pin for (cell, pin), direction in directions.items() if cell == master and direction == "INPUT"}
        if connected_inputs != inputs:
            failures.append(f"{name} has open inputs {sorted(inputs - connected_inputs)}")

    # every logic cell within reach of a spare of each kind, on a coarse grid first and exactly where it is short
    kinds = sorted({master for master, *_ in placed.values() if not master.startswith("sg13g2_tie")})
    positions = {kind: [] for kind in kinds}
    for name, (master, x, y, orient, cluster) in placed.items():
        if master in positions and name not in used:
            width, height = sizes[master]
            positions[master].append((x / units + width / 2, y / units + height / 2))
    logic = []
    for name, (master, status, x, y, orient) in components.items():
        if name in placed or NOT_LOGIC.search(master):
            continue
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, height = sizes[master]
        logic.append((name, x / units + width / 2, y / units + height / 2))
    if not logic:
        sys.exit(f"{def_path}: no logic cells")

    cells_x = int(max(x for _, x, _ in logic) / GRID) + 2
    cells_y = int(max(y for _, _, y in logic) / GRID) + 2
    report = []
    for kind in kinds:
        covered = set()
        # a point and a spare each lie up to one grid step in x plus y from their grid cells' corners
        reach_cells = int(reach / GRID) - 2
        for x, y in positions[kind]:
            cx, cy = int(x / GRID), int(y / GRID)
            for dx in range(-reach_cells, reach_cells + 1):
                rest = reach_cells - abs(dx)
                for dy in range(-rest, rest + 1):
                    covered.add((cx + dx, cy + dy))
        worst = 0.0
        worst_name = ""
        short = 0
        for name, x, y in logic:
            if (int(x / GRID), int(y / GRID)) in covered:
                continue
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy in positions[kind])
            if distance > worst:
                worst, worst_name = distance, name
            if distance > reach:
                short += 1
        report.append(f"{kind:16s} {len(positions[kind]):5d} spares, {short:5d} logic cells beyond {reach:.0f} um"
                      + (f", farthest {worst:.1f} um at {worst_name}" if worst else ""))
        if short:
            failures.append(f"{short} logic cells have no {kind} within {reach:.0f} um, such as {worst_name} at {worst:.1f} um")

    ties = sum(1 for master, *_ in placed.values() if master.startswith("sg13g2_tie"))
    lines = [f"spare cells {len(placed) - ties} and spare tie cells {ties} in "
             f"{len({cluster for *_, cluster in placed.values()})} clusters, {len(logic)} logic cells judged"]
    if used:
        lines.append(f"spare cells taken into use and judged for place and size alone: {len(used)}, in clusters "
                     f"{' '.join(sorted({placed[name][4] for name in used}, key=int))}; reach over the free spares")
    lines += report
    lines += [f"FAIL {failure}" for failure in failures[:50]]
    lines.append("spare cells: " + ("FAIL" if failures else "PASS"))
    with open(result, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
