#!/usr/bin/env python3

import os
import re
import sys


MISO_CHAIN = 2
# spare registers stand outside the chains while their clock pin is on their cluster's tie net
SPARE_PREFIX = "spare_"


def netlist_registers(text):
    scan = set()
    plain = set()
    spare = set()
    for match in re.finditer(r"^\s*sg13g2_(s?)df\w*\s+\\?(\S+)\s*\((.*?)\);", text, re.M | re.S):
        name = match.group(2)
        clock = re.search(r"\.CLK\(\s*\\?([^\s()]+)\s*\)", match.group(3))
        if name.startswith(SPARE_PREFIX) and clock and clock.group(1).startswith(SPARE_PREFIX):
            spare.add(name)
        else:
            (scan if match.group(1) else plain).add(name)
    return scan, plain, spare


def miso_driver(text, netlist):
    drivers = {}
    pad_inputs = []
    for match in re.finditer(r"^\s*sg13g2_(\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if pins.get("pad") == "spi_miso" and "c2p" in pins:
            pad_inputs.append(pins["c2p"])
        elif re.match(r"(buf|dlygate)", cell) and "X" in pins:
            drivers[pins["X"]] = (name, pins.get("A", ""), False)
        elif cell.startswith("inv") and "Y" in pins:
            drivers[pins["Y"]] = (name, pins.get("A", ""), True)
        elif re.match(r"s?df", cell):
            if "Q" in pins:
                drivers[pins["Q"]] = (name, None, False)
            if "Q_N" in pins:
                drivers[pins["Q_N"]] = (name, None, True)
    if len(pad_inputs) != 1:
        sys.exit(f"{netlist}: {len(pad_inputs)} output pads on spi_miso, expected 1")

    # repair may leave inverter pairs on the path, so follow inverters as well and count them
    net = pad_inputs[0]
    stages = []
    inverted = False
    while True:
        if net not in drivers:
            sys.exit(f"{netlist}: net {net} on the spi_miso path is not driven by a buffer, inverter or register")
        name, source, inverting = drivers[net]
        inverted ^= inverting
        if source is None:
            break
        stages.append(name)
        if len(stages) > 100:
            sys.exit(f"{netlist}: no register within 100 stages of the spi_miso pad")
        net = source
    if inverted:
        sys.exit(f"{netlist}: the spi_miso pad shows the complement of {name}")
    return name, len(stages)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py CHAIN_FILE NETLIST OUTPUT")
    chain_file, netlist, output = sys.argv[1:]

    # chain, position, edge, clock root and register, with Tcl's escapes
    chains = {}
    for number, line in enumerate(open(chain_file), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            sys.exit(f"{chain_file}:{number}: expected 5 fields")
        chain, position, edge, _root, name = fields
        name = name.replace("\\[", "[").replace("\\]", "]")
        chains.setdefault(int(chain), []).append((int(position), edge, name))

    if sorted(chains) != [0, 1, 2, 3]:
        sys.exit(f"{chain_file}: chains {sorted(chains)}, expected 0 to 3")
    for chain, members in chains.items():
        members.sort()
        if [position for position, _, _ in members] != list(range(len(members))):
            sys.exit(f"{chain_file}: chain {chain} positions are not 0 to {len(members) - 1}")

    # every register of the netlist is a scan register in exactly one chain
    listed = [name for members in chains.values() for _, _, name in members]
    text = open(netlist).read()
    registers, plain, spare = netlist_registers(text)
    if not registers:
        sys.exit(f"{netlist}: no scan registers found")
    duplicated = len(listed) - len(set(listed))
    missing = registers - set(listed)
    unknown = set(listed) - registers
    print(f"scan chains: {len(registers)} scan registers in the netlist, {len(listed)} in the chain file, "
          f"{len(spare)} spare registers outside the chains")
    for name in sorted(missing)[:10]:
        print(f"not in any chain: {name}")
    for name in sorted(plain)[:10]:
        print(f"not a scan register: {name}")
    if unknown:
        for name in sorted(unknown)[:10]:
            print(f"not in the netlist: {name}")
        sys.exit(f"{chain_file}: {len(unknown)} registers are not in {netlist}")

    # in test mode spi_miso shows the first register of its chain
    driver, stages = miso_driver(text, netlist)
    head = chains[MISO_CHAIN][0][2]
    print(f"scan chains: spi_miso pad driven by {driver}, {stages} buffering cells between")
    if driver != head:
        places = [f"chain {chain} position {position}" for chain, members in chains.items()
                  for position, _, name in members if name == driver]
        sys.exit(f"{chain_file}: {driver} drives spi_miso but is at {', '.join(places) or 'no position'}, "
                 f"chain {MISO_CHAIN} position 0 holds {head}")

    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    longest = max(len(members) for members in chains.values())
    with open(output, "w") as out:
        lengths = ", ".join(str(len(chains[chain])) for chain in range(4))
        out.write(f"localparam int LONGEST = {longest};\n")
        out.write(f"localparam int LENGTH [4] = '{{{lengths}}};\n")
        out.write(f"localparam int MISO_CHAIN = {MISO_CHAIN};\n")
        out.write(f"localparam int LISTED_FAULTS = {duplicated + len(missing) + len(plain)};\n")
        falling = []
        for chain in reversed(range(4)):
            mask = sum(1 << position for position, edge, _ in chains[chain] if edge == "fall")
            falling.append(f"{longest}'h{mask:x}")
        out.write(f"localparam bit [3:0][LONGEST-1:0] FALLING = {{{', '.join(falling)}}};\n")
        out.write("logic [3:0][LONGEST-1:0] state;\n\n")
        for chain in range(4):
            for position, edge, name in chains[chain]:
                out.write(f"assign state[{chain}][{position}] = u_chip.\\{name} .Q;\n")
            out.write("\n")


if __name__ == "__main__":
    main()
