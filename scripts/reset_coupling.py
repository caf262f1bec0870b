#!/usr/bin/env python3
"""Coupled dip on one quiet net, simulated in ngspice from its extracted RC network and its driving cell."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = {
    "slow": ("mos_ss", 1.08, 125, "sg13g2_stdcell_slow_1p08V_125C.lib"),
    "typ": ("mos_tt", 1.20, 25, "sg13g2_stdcell_typ_1p20V_25C.lib"),
    "fast": ("mos_ff", 1.32, -40, "sg13g2_stdcell_fast_1p32V_m40C.lib"),
}

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "c2p", "p2c"}
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")

# the run goes on this long after the last edge
TAIL = 4.0


class Failure(Exception):
    pass


def parse_spef(path, victim_name):
    """Victim's RC network, the net of every pin and each net's driver and load pins."""
    c_scale = r_scale = None
    names = {}
    pin_net = {}
    drivers = {}
    loads = {}
    totals = {}
    victim = None
    net = section = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if net is None:
                if line.startswith("*C_UNIT"):
                    _, value, unit = line.split()
                    c_scale = float(value) * {"FF": 1e-15, "PF": 1e-12}[unit.upper()]
                elif line.startswith("*R_UNIT"):
                    _, value, unit = line.split()
                    r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                elif line.startswith("*NAME_MAP"):
                    in_map = True
                elif line.startswith("*D_NET "):
                    in_map = False
                    _, node, total = line.split()[:3]
                    net = node[1:]
                    totals[net] = float(total)
                    section = "head"
                    if names.get(net) == victim_name:
                        victim = {"id": net, "ground": [], "coupling": [], "resistors": [], "pins": []}
                elif in_map and line[:1] == "*" and line[1:2].isdigit():
                    key, name = line.rstrip("\n").split(" ", 1)
                    names[key[1:]] = re.sub(r"\\(.)", r"\1", name)
                elif line[:1] == "*":
                    in_map = False
                continue

            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0][1:].lower()
                continue
            if fields[0] == "*END":
                net = None
                continue
            own = victim is not None and victim["id"] == net
            if section == "conn" and fields[0] in ("*I", "*P"):
                node, direction = fields[1], fields[2]
                cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                pin_net[node] = net
                # an instance output or a chip input port drives the net
                drives = (fields[0] == "*I") == (direction == "O")
                if drives:
                    drivers[net] = (node, cell)
                else:
                    loads.setdefault(net, []).append((node, cell))
                if own:
                    victim["pins"].append((node, cell, drives))
            elif own and section == "cap":
                if len(fields) == 3:
                    victim["ground"].append((fields[1], float(fields[2]) * c_scale))
                elif len(fields) == 4:
                    victim["coupling"].append((fields[1], fields[2], float(fields[3]) * c_scale))
                else:
                    raise Failure(f"unparsed capacitor in {path}: {line.strip()}")
            elif own and section == "res":
                if len(fields) != 4:
                    raise Failure(f"unparsed resistor in {path}: {line.strip()}")
                victim["resistors"].append((fields[1], fields[2], float(fields[3]) * r_scale))

    if c_scale is None or r_scale is None:
        raise Failure(f"{path} has no *C_UNIT or *R_UNIT")
    if victim is None:
        raise Failure(f"net {victim_name} is not in {path}")
    return victim, names, pin_net, drivers, loads, {key: value * c_scale for key, value in totals.items()}


def node_net(node, pin_net):
    if node in pin_net:
        return pin_net[node]
    key, _, suffix = node[1:].partition(":")
    if suffix == "" or suffix.isdigit():
        return key
    raise Failure(f"node {node} is on no net of the SPEF")


def parse_liberty(path):
    """Input pin capacitance and fastest output transition table of every cell."""
    text = Path(path).read_text()
    cells = {}
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.MULTILINE)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end].split("test_cell", 1)[0]
        pins = {}
        pin_starts = list(re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.MULTILINE))
        for pin_index, pin_match in enumerate(pin_starts):
            pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
            pin_body = body[pin_match.end():pin_end]
            capacitance = re.search(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)", pin_body, re.MULTILINE)
            tables = {}
            for kind in ("rise", "fall"):
                tables[kind] = [
                    ([float(value) for value in index_1.split(",")],
                     [float(value) for value in index_2.split(",")],
                     [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)])
                    for index_1, index_2, values in re.findall(
                        kind + r"_transition\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*"
                        r"index_2\s*\(\"([^\"]*)\"\);\s*values\s*\((.*?)\);", pin_body, re.DOTALL)]
            pins[pin_match.group(1)] = {
                "capacitance": float(capacitance.group(1)) * 1e-12 if capacitance else None,
                "transition": tables,
            }
        cells[match.group(1)] = pins
    if not cells:
        raise Failure(f"no cells in {path}")
    return cells


def table_slew(cell_pins, pin, kind, load):
    """Fastest arc's transition at the smallest input slew and this load, ns."""
    tables = cell_pins.get(pin, {}).get("transition", {}).get(kind, [])
    if not tables:
        return None
    load_pf = load * 1e12
    best = None
    for _, loads, values in tables:
        row = values[0]
        upper = next((index for index, value in enumerate(loads) if value >= load_pf), len(loads) - 1)
        lower = max(upper - 1, 0)
        if upper == lower:
            slew = row[upper]
        else:
            share = (load_pf - loads[lower]) / (loads[upper] - loads[lower])
            slew = row[lower] + share * (row[upper] - row[lower])
        best = slew if best is None else min(best, slew)
    return best


def read_slews(path):
    slews = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            slews[fields[0]] = (float(fields[1]), float(fields[2]))
        except (IndexError, ValueError):
            raise Failure(f"{path} line {number} is not 'net rise_ns fall_ns': {line}")
    return slews


def subckt_pins(netlist, cell):
    match = re.search(rf"^\.subckt\s+{re.escape(cell)}\s+(.*)$", netlist, re.MULTILINE | re.IGNORECASE)
    if not match:
        raise Failure(f"no subcircuit {cell} in the kit's cell netlist")
    return match.group(1).split()


def input_levels(cell, level, given):
    """Driver inputs as (start, end) levels; a single-input buffer or inverter needs none given."""
    if given:
        return given
    if re.match(r"sg13g2_(buf|dlygate|clkbuf)", cell):
        return {"A": (level, level)}
    if re.match(r"sg13g2_(inv|clkinv)", cell):
        return {"A": (1 - level, 1 - level)}
    raise Failure(f"driver {cell} needs its inputs given with --input")


def deck(title, corner, driver, network, aggressors, offsets, pins, settle):
    models, supply, temperature, _ = CORNERS[corner]
    lines = [f"* {title}", f".lib cornerMOSlv.lib {models}", ".include sg13g2_stdcell.spice",
             f".param vdd={supply}", f".temp {temperature}", "",
             "Vvdd vdd 0 {vdd}"]

    cell, order, connections, inputs = driver
    for pin, (start, end) in inputs.items():
        if start == end:
            lines.append(f"Vin_{pin} in_{pin} 0 {start * supply}")
        else:
            lines.append(f"Vin_{pin} in_{pin} 0 pwl(0 {start * supply} 1n {start * supply} "
                         f"1.05n {end * supply})")
    lines.append("Xdriver " + " ".join(connections[pin] for pin in order) + f" {cell}")

    lines += network

    # each aggressor is one ideal ramp on all its coupling capacitors, so its own wire adds no delay
    stop = settle + TAIL
    for index, (parts, start, end, ramp) in enumerate(aggressors):
        time = settle + offsets[index]
        stop = max(stop, time + ramp + TAIL)
        for part, (node, capacitance) in enumerate(parts):
            lines.append(f"Cc{index}_{part} {node} a{index} {capacitance:.6g}")
        lines.append(f"Va{index} a{index} 0 pwl(0 {start * supply} {time:.6g}n {start * supply} "
                     f"{time + ramp:.6g}n {end * supply})")

    lines += ["", ".control", "set noaskquit", f"tran 1p {stop:.6g}n 0 1p"]
    for index, node in enumerate(pins):
        lines.append(f"meas tran quiet{index} find v({node}) at={settle - 0.05:.6g}n")
        lines.append(f"meas tran low{index} min v({node}) from={settle - 0.05:.6g}n to={stop:.6g}n")
        lines.append(f"meas tran high{index} max v({node}) from={settle - 0.05:.6g}n to={stop:.6g}n")
    lines += ["quit", ".endc", ".end", ""]
    return "\n".join(lines)


def simulate(folder, name, text, timeout, measures):
    (folder / f"{name}.cir").write_text(text)
    log = folder / f"{name}.log"
    try:
        with open(log, "w") as output:
            status = subprocess.run(["ngspice", "-b", f"{name}.cir"], cwd=folder, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"ngspice did not finish {name}.cir within {timeout} s, see {log}")
    result = log.read_text()
    if status != 0:
        raise Failure(f"ngspice failed on {name}.cir with status {status}, see {log}")
    values = {}
    for line in result.splitlines():
        match = re.match(r"^\s*(\w+)\s*=\s*([-+0-9.eE]+)(?:\s+at=\s*([-+0-9.eE]+))?\s*$", line)
        if match:
            values[match.group(1).lower()] = float(match.group(2))
            if match.group(3):
                values[match.group(1).lower() + "_at"] = float(match.group(3))
    missing = [measure for measure in measures if measure not in values]
    if missing:
        raise Failure(f"unparsed measurement {', '.join(missing)} in {log}")
    if re.search(r"^\s*Error", result, re.MULTILINE | re.IGNORECASE):
        raise Failure(f"ngspice reported an error on {name}.cir, see {log}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", type=Path)
    parser.add_argument("net")
    parser.add_argument("--level", type=int, choices=(0, 1), required=True, help="quiet level of the net")
    parser.add_argument("--corner", choices=list(CORNERS), default="slow")
    parser.add_argument("--liberty", type=Path, action="append",
                        help="Liberty of the corner, once a file, by default the kit's cells")
    parser.add_argument("--slews", type=Path, help="'net rise_ns fall_ns' lines from a timing session")
    parser.add_argument("--input", action="append", default=[], metavar="PIN=LEVEL",
                        help="driver input level, 0 or 1, or START:END for a step at 1 ns")
    parser.add_argument("--settle", type=float, default=3.0, help="ns before the first edge, for the driver to settle")
    parser.add_argument("--folder", type=Path, required=True, help="folder for the decks and logs")
    parser.add_argument("--jobs", type=int, default=4, help="ngspice runs at once")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for each ngspice run")
    arguments = parser.parse_args()

    if shutil.which("ngspice") is None:
        raise Failure("ngspice not found")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise Failure("PDK_ROOT is not set")
    kit = Path(pdk_root) / "ihp-sg13g2"
    spiceinit = kit / "libs.tech/ngspice/.spiceinit"
    cell_netlist = kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
    libraries = arguments.liberty or [kit / "libs.ref/sg13g2_stdcell/lib" / CORNERS[arguments.corner][3]]
    for path in (spiceinit, cell_netlist, arguments.spef, *libraries):
        if not path.is_file():
            raise Failure(f"no {path}")

    given = {}
    for item in arguments.input:
        match = re.fullmatch(r"(\w+)=([01])(?::([01]))?", item)
        if not match:
            raise Failure(f"--input {item} is not PIN=LEVEL or PIN=START:END")
        start = int(match.group(2))
        given[match.group(1)] = (start, int(match.group(3) if match.group(3) else start))

    victim, names, pin_net, drivers, loads, totals = parse_spef(arguments.spef, arguments.net)
    cells = {}
    for path in libraries:
        cells.update(parse_liberty(path))
    slews = read_slews(arguments.slews) if arguments.slews else {}
    _, supply, _, _ = CORNERS[arguments.corner]
    text = libraries[0].read_text()
    lower = float(re.search(r"slew_lower_threshold_pct_rise\s*:\s*([0-9.]+)", text).group(1))
    upper = float(re.search(r"slew_upper_threshold_pct_rise\s*:\s*([0-9.]+)", text).group(1))
    slew_share = (upper - lower) / 100.0

    # victim network: its own nodes, grounded capacitors, resistors and the load pins' capacitance
    spice_nodes = {}

    def spice_node(node):
        if node not in spice_nodes:
            spice_nodes[node] = f"v{len(spice_nodes)}"
        return spice_nodes[node]

    own = victim["id"]
    driver_pins = [(node, cell) for node, cell, drives in victim["pins"] if drives]
    load_pins = [(node, cell) for node, cell, drives in victim["pins"] if not drives]
    if len(driver_pins) != 1 or driver_pins[0][1] is None:
        raise Failure(f"{arguments.net} has no single driving cell in the SPEF")
    if not load_pins:
        raise Failure(f"{arguments.net} has no load pins in the SPEF")
    network = []
    for index, (first, second, value) in enumerate(victim["resistors"]):
        network.append(f"Rw{index} {spice_node(first)} {spice_node(second)} {value:.6g}")
    ground = 0.0
    for index, (node, value) in enumerate(victim["ground"]):
        ground += value
        if value > 0:
            network.append(f"Cg{index} {spice_node(node)} 0 {value:.6g}")
    pin_load = 0.0
    for index, (node, cell) in enumerate(load_pins):
        pin = node.rsplit(":", 1)[1]
        capacitance = cells.get(cell, {}).get(pin, {}).get("capacitance")
        if capacitance is None:
            raise Failure(f"no Liberty capacitance for {cell}/{pin}")
        pin_load += capacitance
        network.append(f"Cpin{index} {spice_node(node)} 0 {capacitance:.6g}")

    # coupled neighbours: their nets, drivers and edges
    neighbours = {}
    quiet_coupling = 0.0
    for first, second, value in victim["coupling"]:
        if value <= 0:
            continue
        first_net, second_net = node_net(first, pin_net), node_net(second, pin_net)
        if first_net == own and second_net == own:
            raise Failure(f"coupling capacitor on {arguments.net} from itself: {first} {second}")
        near = first if first_net == own else second
        other = second_net if first_net == own else first_net
        driver = drivers.get(other)
        if driver and driver[1] and driver[1].startswith(TIE_CELLS):
            quiet_coupling += value
            network.append(f"Cq{len(network)} {spice_node(near)} 0 {value:.6g}")
            continue
        neighbours.setdefault(other, []).append((spice_node(near), value))

    direction = "fall" if arguments.level == 1 else "rise"
    aggressors = []
    summary = []
    for other, parts in sorted(neighbours.items(), key=lambda item: -sum(value for _, value in item[1])):
        name = names.get(other, other)
        driver = drivers.get(other)
        if name in slews:
            slew = slews[name][0 if direction == "rise" else 1]
            source = "timing"
        else:
            if not driver or not driver[1]:
                raise Failure(f"neighbour {name} has no driver in the SPEF and no slew given")
            load = totals.get(other, 0.0) + sum(
                cells.get(cell, {}).get(node.rsplit(":", 1)[1], {}).get("capacitance") or 0.0
                for node, cell in loads.get(other, []))
            slew = table_slew(cells.get(driver[1], {}), driver[0].rsplit(":", 1)[1], direction, load)
            if slew is None:
                raise Failure(f"neighbour {name}: no {direction} transition for {driver[1]} in the Liberty")
            source = "liberty"
        ramp = slew / slew_share
        start, end = (1, 0) if direction == "fall" else (0, 1)
        aggressors.append((parts, start, end, ramp))
        summary.append((name, driver[1] if driver else "-", sum(value for _, value in parts), slew, source))

    driver_node, driver_cell = driver_pins[0]
    output_pin = driver_node.rsplit(":", 1)[1]
    netlist = cell_netlist.read_text()
    order = subckt_pins(netlist, driver_cell)
    inputs = input_levels(driver_cell, arguments.level, given)
    connections = {"VDD": "vdd", "VSS": "0", output_pin: spice_node(driver_node)}
    for pin in order:
        if pin in connections:
            continue
        if pin in OUTPUT_PINS:
            connections[pin] = f"open_{pin}"
            network.append(f"Copen_{pin} open_{pin} 0 1f")
        elif pin in inputs:
            connections[pin] = f"in_{pin}"
        else:
            raise Failure(f"driver {driver_cell} pin {pin} has no level, give it with --input")
    unknown = set(inputs) - set(order)
    if unknown:
        raise Failure(f"driver {driver_cell} has no pins {sorted(unknown)}")
    driver = (driver_cell, order, connections, inputs)

    pins = [spice_node(node) for node, _ in load_pins]
    measures = [name for index in range(len(pins))
                for name in (f"quiet{index}", f"low{index}", f"high{index}", f"low{index}_at", f"high{index}_at")]
    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)
    shutil.copy(spiceinit, folder / ".spiceinit")
    os.environ["PDK"] = "ihp-sg13g2"
    os.environ["OMP_NUM_THREADS"] = "1"
    stem = re.sub(r"\W", "_", arguments.net) + "_" + arguments.corner
    title = f"coupled dip on {arguments.net}, {arguments.corner} corner, quiet at {arguments.level}"

    def dips(values):
        result = []
        for index in range(len(pins)):
            quiet = values[f"quiet{index}"]
            if arguments.level == 1:
                result.append(((quiet - values[f"low{index}"]) / supply, values[f"low{index}_at"]))
            else:
                result.append(((values[f"high{index}"] - quiet) / supply, values[f"high{index}_at"]))
        return result

    # each aggressor alone, for the time of its peak at every pin
    alone = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
        futures = {}
        for index in range(len(aggressors)):
            name = f"{stem}_alone{index}"
            text = deck(f"{title}, aggressor {index} alone", arguments.corner, driver, network,
                        [aggressors[index]], [0.0], pins, arguments.settle)
            futures[pool.submit(simulate, folder, name, text, arguments.timeout, measures)] = index
        for future in concurrent.futures.as_completed(futures):
            alone[futures[future]] = [(dip, at * 1e9 - arguments.settle) for dip, at in dips(future.result())]

        # every edge timed so that the single peaks meet at one pin, once for each pin, and all edges at once
        alignments = {"together": [0.0] * len(aggressors)}
        for pin_index in range(len(pins)):
            peaks = [alone[index][pin_index][1] for index in range(len(aggressors))]
            if peaks:
                latest = max(peaks)
                alignments[f"pin{pin_index}"] = [latest - peak for peak in peaks]
        futures = {}
        for label, offsets in alignments.items():
            name = f"{stem}_{label}"
            text = deck(f"{title}, edges aligned at {label}", arguments.corner, driver, network,
                        aggressors, offsets, pins, arguments.settle)
            futures[pool.submit(simulate, folder, name, text, arguments.timeout, measures)] = label
        finished = {futures[future]: future.result() for future in concurrent.futures.as_completed(futures)}
        combined = {label: dips(finished[label]) for label in alignments}

    coupled = sum(value for parts, *_ in aggressors for _, value in parts)
    print(f"net {arguments.net}, {arguments.corner} corner ({supply} V), quiet at {arguments.level}, "
          f"driver {driver_cell} ({output_pin})")
    levels = [finished["together"][f"quiet{index}"] for index in range(len(pins))]
    print(f"quiet level at the load pins {min(levels):.4f} to {max(levels):.4f} V before the edges")
    print(f"ground {ground * 1e15:.2f} fF, load pins {pin_load * 1e15:.2f} fF, quiet coupling "
          f"{quiet_coupling * 1e15:.2f} fF, switching coupling {coupled * 1e15:.2f} fF from "
          f"{len(summary)} neighbours, aggressors {direction}")
    print(f"{'neighbour':40s} {'driver':20s} {'cc_fF':>7s} {'slew_ns':>8s} source")
    for name, cell, value, slew, source in summary:
        print(f"{name:40s} {cell:20s} {value * 1e15:7.3f} {slew:8.4f} {source}")
    # the sum of the single peaks bounds any alignment while the victim stays in its linear range
    print(f"{'load pin':60s} " + " ".join(f"{label:>9s}" for label in combined) + f" {'sum':>9s}")
    worst = (-1.0, None, None)
    for pin_index, (node, cell) in enumerate(load_pins):
        instance, _, pin = node[1:].partition(":")
        node = f"{names.get(instance, instance)}/{pin}"
        cells_text = []
        for label, result in combined.items():
            dip = result[pin_index][0]
            cells_text.append(f"{dip:9.4f}")
            if dip > worst[0]:
                worst = (dip, f"{node} ({cell})", label)
        bound = sum(alone[index][pin_index][0] for index in alone)
        print(f"{node:60s} " + " ".join(cells_text) + f" {bound:9.4f}")
    print(f"largest dip {worst[0]:.4f} of the supply at {worst[1]}, edges aligned at {worst[2]}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        sys.exit(f"error: {error}")
