#!/usr/bin/env python3

import re
import sys

from check_spares import read_def, read_lef_sizes

CELL = re.compile(r"^u_core\.u_regs\.u_revision\.g_bit\\?\[(\d)\\?\]\.u_(high|low)$")
MASTERS = {"high": ("sg13g2_tiehi", "L_HI"), "low": ("sg13g2_tielo", "L_LO")}


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: check_revision.py DEF VALUE RESULT LEF...")
    def_path, value, result = sys.argv[1], int(sys.argv[2], 0), sys.argv[3]
    sizes, _ = read_lef_sizes(sys.argv[4:])
    units, components, nets = read_def(def_path)

    cells = {}
    for name, entry in components.items():
        match = CELL.match(name)
        if match:
            cells[(int(match.group(1)), match.group(2))] = (name, *entry)
    failures = []
    if len(cells) != 16:
        failures.append(f"{len(cells)} revision cells, expected 16")

    pins = {}
    for net, members in nets.items():
        for component, pin in members:
            pins[(component, pin)] = net

    lines = []
    read = 0
    for bit in range(8):
        if (bit, "high") not in cells or (bit, "low") not in cells:
            failures.append(f"bit {bit} lacks a cell")
            continue
        wanted = "high" if value >> bit & 1 else "low"
        other = "low" if wanted == "high" else "high"
        for level in ("high", "low"):
            name, master, status, x, y, orient = cells[(bit, level)]
            if master != MASTERS[level][0]:
                failures.append(f"{name} is {master}, not {MASTERS[level][0]}")
            if status not in ("FIXED", "FIRM"):
                failures.append(f"{name} is {status}, not fixed")
        high, low = cells[(bit, "high")], cells[(bit, "low")]
        if high[4] != low[4] or abs(high[3] - low[3]) != round(sizes[high[1]][0] * units):
            failures.append(f"bit {bit}: its two cells do not stand side by side")
        driving = pins.get((cells[(bit, wanted)][0], MASTERS[wanted][1]))
        idle = pins.get((cells[(bit, other)][0], MASTERS[other][1]))
        loads = [member for member in nets.get(driving, []) if member[0] != cells[(bit, wanted)][0]]
        if driving is None or not loads:
            failures.append(f"bit {bit}: u_{wanted} drives nothing")
        else:
            read += 1
        if idle is not None and len(nets[idle]) > 1:
            failures.append(f"bit {bit}: u_{other} drives net {idle} too")
        lines.append(f"bit {bit}: {wanted} from u_{wanted} to {len(loads)} load(s), u_{other} open, "
                     f"at ({min(high[3], low[3]) / units:.2f}, {high[4] / units:.2f}) um")

    lines.insert(0, f"revision 0x{value:02x}: {read} of 8 bits read from their cells")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("revision cells: " + ("FAIL" if failures else "PASS"))
    with open(result, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
