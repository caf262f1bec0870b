#!/usr/bin/env python3

import argparse
import fnmatch
import random
import re
import sys

sys.setrecursionlimit(200000)

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
CONSTANT = re.compile(r"1'b([01])")
WIDTH = 8192
MASK = (1 << WIDTH) - 1
TIE_CELLS = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}


def output_pins(lef_files):
    outputs = {}
    for lef in lef_files:
        macro = None
        pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def cell_functions(liberty):
    """Output functions of the combinational cells, as Python expressions over the input pins."""
    functions = {}
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1)
            if re.search(r"IQ|int_", text):
                continue
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b0\b", "0", re.sub(r"\b1\b", "MASK", expression))
            functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}.{pin}", "eval")
    return functions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def leaf_value(key):
    return random.Random(key).getrandbits(WIDTH)


class Netlist:
    def __init__(self, path, outputs, functions):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.cells = {}
        self.driver = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            name = net_name(name)
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                net = net.strip()
                if not net:
                    continue
                # a bus pin joined to a concatenation, most significant bit first
                if net.startswith("{"):
                    bits = [bit for bit in net.strip("{}").split(",") if bit.strip()]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
                else:
                    pins[pin] = net_name(net)
            self.cells[name] = (master, pins)
            if master not in outputs:
                sys.exit(f"{path}: cell {master} of {name} is not in the LEF files")
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
        self.outputs = outputs
        self.functions = functions
        self.values = {}

    def output_net(self, name):
        if name not in self.cells:
            sys.exit(f"{name} is not in the netlist")
        master, pins = self.cells[name]
        nets = [net for pin, net in pins.items() if pin in self.outputs[master]]
        if len(nets) != 1:
            sys.exit(f"{name} has {len(nets)} connected outputs")
        return nets[0]

    def move_loads(self, source, target):
        """Connect every load of the source cell's output to the target cell's output."""
        source_net = self.output_net(source)
        target_net = self.output_net(target)
        moved = 0
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net == source_net and pin not in self.outputs[master]:
                    pins[pin] = target_net
                    moved += 1
        if not moved:
            sys.exit(f"{source} drives no load to move")
        self.values = {}

    def is_leaf(self, master):
        return master not in self.functions

    def is_buffer(self, master):
        return not self.is_leaf(master) and re.match(r"sg13g2_(buf|dlygate)", master)

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if pin not in self.outputs[master]}

    def value(self, net):
        """The net's response to random values on every register, macro, pad and port."""
        if net in self.values:
            return self.values[net]
        constant = CONSTANT.fullmatch(net)
        if constant:
            result = MASK if constant.group(1) == "1" else 0
        elif net not in self.driver:
            result = leaf_value("port:" + net)
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if self.is_leaf(master):
                if pin == "Q_N":
                    result = ~leaf_value(name) & MASK
                elif pin == "Q":
                    result = leaf_value(name)
                else:
                    result = leaf_value(name + ":" + pin)
            else:
                values = {p: self.value(n) for p, n in self.inputs(name).items()}
                values["MASK"] = MASK
                result = eval(self.functions[master][pin], {}, values) & MASK
        self.values[net] = result
        return result


# spare kinds by function, and the gates that have none, each as the spare gates that give its function: a
# source is an input pin of the gate or the output of an earlier spare gate (@index); the last gives the output
SPARE_FORMS = {
    "!(!A_N*B)": [("!(A)", {"A": "A_N"}), ("!(A*B)", {"A": "@0", "B": "B"})],
    "!(!A_N*B*C)": [("!(A)", {"A": "A_N"}), ("!(A*B*C)", {"A": "@0", "B": "B", "C": "C"})],
    "!(A+!B_N)": [("!(A)", {"A": "B_N"}), ("!(A+B)", {"A": "A", "B": "@0"})],
    "!((A1*A2)+(B1*B2)+C1)": [("!((A1*A2)+(B1*B2))", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}),
                             ("!(A)", {"A": "@0"}), ("!(A+B)", {"A": "@1", "B": "C1"})],
    "!(A+B+C)": [("!(A+B)", {"A": "A", "B": "B"}), ("!(A)", {"A": "@0"}), ("!(A+B)", {"A": "@1", "B": "C"})],
    "!(A+B+C+D)": [("!(A+B)", {"A": "A", "B": "B"}), ("!(A+B)", {"A": "C", "B": "D"}),
                   ("!(A*B)", {"A": "@0", "B": "@1"}), ("!(A)", {"A": "@2"})],
    "((A1*A2)+B1)": [("!((A1*A2)+B1)", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("!(A)", {"A": "@0"})],
    "(A*B)": [("!(A*B)", {"A": "A", "B": "B"}), ("!(A)", {"A": "@0"})],
    "(A*B*C)": [("!(A*B*C)", {"A": "A", "B": "B", "C": "C"}), ("!(A)", {"A": "@0"})],
    "(A*B*C*D)": [("!(A*B*C*D)", {"A": "A", "B": "B", "C": "C", "D": "D"}), ("!(A)", {"A": "@0"})],
    "(A+B)": [("!(A+B)", {"A": "A", "B": "B"}), ("!(A)", {"A": "@0"})],
    "(A+B+C)": [("!(A+B)", {"A": "A", "B": "B"}), ("!(A)", {"A": "@0"}), ("!(A+B)", {"A": "@1", "B": "C"}),
                ("!(A)", {"A": "@2"})],
    "(A^B)": [("!(A*B)", {"A": "A", "B": "B"}), ("!(A*B)", {"A": "A", "B": "@0"}), ("!(A*B)", {"A": "B", "B": "@0"}),
              ("!(A*B)", {"A": "@1", "B": "@2"})],
    "!(A^B)": [("!(A*B)", {"A": "A", "B": "B"}), ("!(A*B)", {"A": "A", "B": "@0"}), ("!(A*B)", {"A": "B", "B": "@0"}),
               ("!(A*B)", {"A": "@1", "B": "@2"}), ("!(A)", {"A": "@3"})],
}


def function_texts(liberty):
    """Each combinational cell's output pin and function as Liberty writes it."""
    texts = {}
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin and not re.search(r"IQ|int_", match.group(1)):
            texts[cell] = (pin, match.group(1))
    return texts


def map_to_spares(gates, spares, texts, functions):
    """The copied gates as spare kinds only, each form checked against the gate's function on every input."""
    kinds = {}
    for master in spares:
        if master in texts:
            kinds.setdefault(texts[master][1], master)
    mapped = {}
    for name, (eco_name, master, connections, unit) in gates.items():
        output_pin, text = texts[master]
        output = connections[output_pin]
        inputs = {pin: reference for pin, reference in connections.items() if pin != output_pin}
        if text in kinds:
            kind = kinds[text]
            mapped[name] = [[eco_name, kind, {texts[kind][0]: output, **inputs}, unit]]
            continue
        if text not in SPARE_FORMS or any(form not in kinds for form, _ in SPARE_FORMS[text]):
            sys.exit(f"{name}: no spare form for {master} ({text})")
        form = SPARE_FORMS[text]
        parts = []
        for index, (part_text, sources) in enumerate(form):
            kind = kinds[part_text]
            part_name = eco_name if index == len(form) - 1 else f"{eco_name}_{index}"
            part_output = output if index == len(form) - 1 else ["output", f"{part_name}_{texts[kind][0]}"]
            part = {texts[kind][0]: part_output}
            for pin, source in sources.items():
                if source.startswith("@"):
                    part[pin] = ["net", parts[int(source[1:])][2][texts[parts[int(source[1:])][1]][0]][1]]
                else:
                    part[pin] = inputs[source]
            parts.append([part_name, kind, part, unit])
        # the form against the gate, on every input value
        pins = sorted(inputs)
        for values in range(1 << len(pins)):
            given = {pin: values >> index & 1 for index, pin in enumerate(pins)}
            results = []
            for part_text, sources in form:
                kind = kinds[part_text]
                env = {"MASK": 1}
                for pin, source in sources.items():
                    env[pin] = results[int(source[1:])] if source.startswith("@") else given[source]
                results.append(eval(functions[kind][texts[kind][0]], {}, env) & 1)
            if results[-1] != eval(functions[master][output_pin], {}, {"MASK": 1, **given}) & 1:
                sys.exit(f"the spare form of {master} differs from it at {given}")
        mapped[name] = parts
    return mapped


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the layout that the ECO starts from")
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="cells whose inputs the layout drives from structures added after synthesis")
    parser.add_argument("--revision", nargs=2, metavar=("OLD", "NEW"),
                        help="the revision value of the start layout and of the new netlist, as hexadecimal")
    parser.add_argument("--revision-cells", default="u_core.u_regs.u_revision.g_bit[{bit}].u_{level}",
                        help="name of a revision bit's tie cell, with {bit} and {level} (high or low)")
    parser.add_argument("--spares", nargs="*", default=[],
                        help="the kinds of the spare cells, onto which every copied gate is mapped")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    outputs = output_pins(args.lef)
    functions = cell_functions(args.liberty)
    old = Netlist(args.start, outputs, functions)
    new = Netlist(args.new, outputs, functions)

    # a revision bit that changes takes the loads of its other tie cell in the start layout, as the ECO rewires it
    tie_moves = []
    if args.revision:
        old_value, new_value = (int(value, 16) for value in args.revision)
        for bit in range(8):
            if (old_value >> bit & 1) == (new_value >> bit & 1):
                continue
            levels = ("high", "low") if new_value >> bit & 1 else ("low", "high")
            source, target = (args.revision_cells.format(bit=bit, level=level) for level in reversed(levels))
            old.move_loads(source, target)
            tie_moves.append((source, target))

    # nets are compared by their response to the same random values on registers, macros, pads and ports, since
    # synthesis restructures logic that did not change and the layout's repairs restructure it again. The
    # equivalence check of the patched layout is the proof; the responses only choose what to copy.
    old_logic = {}
    for net in sorted(old.driver):
        old_logic.setdefault(old.value(net), []).append(net)

    # registers, macros and pads whose inputs respond differently from the layout's, or which are new
    changed = []
    added_leaves = []
    for name, (master, pins) in sorted(new.cells.items()):
        if not new.is_leaf(master) or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.inserted):
            continue
        if name not in old.cells:
            added_leaves.append(name)
            continue
        old_inputs = old.inputs(name)
        for pin, net in sorted(new.inputs(name).items()):
            if pin not in old_inputs or new.value(net) != old.value(old_inputs[pin]):
                changed.append((name, pin, net))
    added = set(added_leaves)

    # the cones, down to constants, the new registers and what the layout already has
    gates = {}

    # a constant only where synthesis drew one: a response that stays at 0 or 1 may be a rare event
    def constant(net):
        literal = CONSTANT.fullmatch(net)
        if literal:
            return literal.group(1)
        if net in new.driver and new.cells[new.driver[net][0]][0] in TIE_CELLS:
            return TIE_CELLS[new.cells[new.driver[net][0]][0]]
        return None

    # the hierarchy that a cell belongs to, which gives its place in the floorplan's unit regions
    def unit(name):
        return database_name(".".join(name.split(".")[:-1]))

    def reference(net):
        value = new.value(net)
        if constant(net) is not None:
            return ["const", constant(net)]
        if net in new.driver and new.driver[net][0] in added:
            name, pin = new.driver[net]
            return ["added", database_name(name), pin]
        # every net of the layout that carries it, buffered copies and delayed ones included
        if value in old_logic and value not in (0, MASK):
            return ["nets", [database_name(name) for name in old_logic[value]]]
        if net not in new.driver:
            sys.exit(f"cone reaches port net {net}, which the layout lacks")
        name, pin = new.driver[net]
        master, pins = new.cells[name]
        if new.is_leaf(master):
            sys.exit(f"cone reaches {name}, which the layout lacks")
        if new.is_buffer(master):
            return reference(list(new.inputs(name).values())[0])
        if name not in gates:
            eco_name = "eco_" + re.sub(r"\W+", "_", name).strip("_")
            gates[name] = [eco_name, master, {pin: ["output", eco_name + "_" + pin]}, unit(name)]
            for input_pin, input_net in sorted(new.inputs(name).items()):
                gates[name][2][input_pin] = reference(input_net)
        return ["net", gates[name][2][pin][1]]

    roots = [(database_name(name), pin, reference(net)) for name, pin, net in changed]
    new_leaves = []
    for name in added_leaves:
        master, pins = new.cells[name]
        connections = {pin: ["output", "eco_" + re.sub(r"\W+", "_", name).strip("_") + "_" + pin]
                       for pin in pins if pin in outputs[master]}
        for pin, net in sorted(new.inputs(name).items()):
            connections[pin] = reference(net)
            # the clock and reset come from the tree leaves of the registers that share them
            if pin in ("CLK", "RESET_B"):
                siblings = sorted(other for other, (other_master, other_pins) in new.cells.items()
                                  if other not in added and other_pins.get(pin) == net)
                connections[pin] = ["siblings", [database_name(other) for other in siblings]]
        new_leaves.append((database_name(name), master, connections, unit(name)))

    copied = len(gates)
    if args.spares:
        mapped = map_to_spares(gates, args.spares, function_texts(args.liberty), functions)
        gate_list = [part for parts in mapped.values() for part in parts]
    else:
        gate_list = list(gates.values())

    def tcl(items):
        return "{" + " ".join(tcl(item) if isinstance(item, (list, tuple)) else "{" + str(item) + "}"
                              for item in items) + "}"

    with open(args.output, "w") as out:
        out.write("# generated by scripts/eco_cones.py from the start layout's netlist and the new synthesized netlist\n")
        out.write(f"# {len(changed)} register inputs changed, {len(added_leaves)} registers added, "
                  f"{copied} gates in their cones, {len(gate_list)} cells placed\n")
        out.write("set eco_roots " + tcl([[n, p, r] for n, p, r in roots]) + "\n")
        out.write("set eco_registers " + tcl([[n, m, [[p, c] for p, c in sorted(conn.items())], u]
                                              for n, m, conn, u in new_leaves]) + "\n")
        out.write("set eco_gates " + tcl([[g[0], g[1], [[p, c] for p, c in sorted(g[2].items())], g[3]]
                                          for g in gate_list]) + "\n")
        out.write("set eco_tie_moves " + tcl([[database_name(a), database_name(b)] for a, b in tie_moves]) + "\n")
    print(f"register inputs changed: {len(changed)}")
    for name, pin, reference_ in roots:
        print(f"  {name} {pin} {reference_}")
    print(f"registers added: {len(added_leaves)}")
    for name, master, connections, hierarchy in new_leaves:
        print(f"  {name} {master} in {hierarchy} {connections}")
    for source, target in tie_moves:
        print(f"loads of {source} move to {target}")
    print(f"gates in the cones: {copied}, cells placed: {len(gate_list)}")
    for gate in gate_list:
        print(f"  {gate[0]} {gate[1]} in {gate[3]} {gate[2]}")


if __name__ == "__main__":
    main()
