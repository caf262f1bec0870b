#!/usr/bin/env python3
"""Check the supply grid's static currents against the DC current density limits.

A row whose supply shape or via is not found in the layout is judged at the
layer's minimum width or at one cut, which can only overstate its density.
"""

import argparse
import bisect
import math
import os
import re
import sys

HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
          "Node1 Layer,Node1 X location,Node1 Y location,Current")
BUCKET_UM = 20.0


class CheckError(Exception):
    pass


def statements(lines):
    """Yield DEF statements as token lists; END lines carry no ';'."""
    tokens = []
    for line in lines:
        hash_at = line.find("#")
        if hash_at >= 0:
            line = line[:hash_at]
        words = line.split()
        if words and words[0] == "END" and not tokens:
            yield words
            continue
        for token in words:
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";") and not token.startswith('"'):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        yield tokens


# technology LEF

HEADER_KEYWORDS = {"LAYER", "VIA", "VIARULE", "END", "MACRO", "PIN", "PORT", "OBS",
                   "SITE", "PROPERTYDEFINITIONS", "UNITS", "NONDEFAULTRULE"}


def lef_statements(stream):
    """Yield LEF statements as token lists; section headers and ENDs carry no ';'."""
    tokens = []
    for line in stream:
        hash_at = line.find("#")
        if hash_at >= 0:
            line = line[:hash_at]
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        words[0] = words[0].upper() if words[0].upper() in HEADER_KEYWORDS else words[0]
        if not tokens and words[0] in HEADER_KEYWORDS and ";" not in words:
            yield words, True
            continue
        for word in words:
            if word == ";":
                yield tokens, False
                tokens = []
            else:
                tokens.append(word)
    if tokens:
        yield tokens, False


def rect_numbers(tokens):
    values = tokens[1:]
    if values and values[0] == "MASK":
        values = values[2:]
    return [float(value) for value in values[:4]]


class Technology:
    def __init__(self, path):
        self.layers = {}
        self.order = []
        self.vias = {}
        layer = via = via_layer = None
        with open_text(path) as stream:
            for tokens, header in lef_statements(stream):
                key = tokens[0]
                if layer is not None:
                    if key == "END" and tokens[1:2] == [layer["name"]]:
                        layer = None
                    elif key == "TYPE":
                        layer["type"] = tokens[1]
                    elif key == "WIDTH" and len(tokens) == 2:
                        layer["width"] = float(tokens[1])
                    elif key == "DCCURRENTDENSITY":
                        if len(tokens) == 3 and tokens[1] == "AVERAGE":
                            layer["limit"] = float(tokens[2])
                        else:
                            layer["limit_form"] = " ".join(tokens[:6])
                elif via is not None:
                    if key == "END" and tokens[1:2] == [via["name"]]:
                        via = None
                    elif key == "LAYER":
                        via_layer = tokens[1]
                    elif key == "RECT" and via_layer is not None:
                        via["rects"].setdefault(via_layer, []).append(rect_numbers(tokens))
                    elif key in ("VIARULE", "POLYGON"):
                        via["generated"] = True
                elif key == "LAYER" and header:
                    layer = {"name": tokens[1]}
                    self.layers[tokens[1]] = layer
                    self.order.append(tokens[1])
                elif key == "VIA" and header:
                    via = {"name": tokens[1], "rects": {}}
                    via_layer = None
                    self.vias[tokens[1]] = via
        if not self.order:
            raise CheckError(f"{path}: no layers found")

    def finish(self):
        self.order = [name for name in self.order
                      if self.layers[name].get("type") in ("ROUTING", "CUT")]
        self.index = {name: position for position, name in enumerate(self.order)}
        self.dbu_vias = {}

    def kind(self, name):
        return self.layers[name]["type"]

    def limit(self, name):
        layer = self.layers.get(name)
        if layer is None or name not in self.index:
            raise CheckError(f"layer {name} is not a routing or cut layer of the technology LEF")
        if "limit" not in layer:
            form = layer.get("limit_form")
            if form:
                raise CheckError(f"layer {name}: unsupported current density form '{form}'")
            raise CheckError(f"layer {name} has no DCCURRENTDENSITY AVERAGE in the technology LEF")
        return layer["limit"]

    def cut_between(self, lower, upper):
        below, above = self.index.get(lower), self.index.get(upper)
        if below is None or above is None:
            unknown = lower if below is None else upper
            raise CheckError(f"layer {unknown} is not a routing or cut layer of the technology LEF")
        if below > above:
            below, above = above, below
        if above - below != 2 or self.kind(self.order[below + 1]) != "CUT":
            raise CheckError(f"layers {lower} and {upper} are not joined by one cut layer")
        return self.order[below], self.order[below + 1], self.order[above]

    def lef_via(self, name, dbu):
        """Return a tech LEF via as (cut layer, cut count, {metal: [rects]}) in DEF units."""
        if name in self.dbu_vias:
            return self.dbu_vias[name]
        via = self.vias[name]
        result = None
        if not via.get("generated"):
            shapes = {layer: [tuple(round(value * dbu) for value in rect) for rect in rects]
                      for layer, rects in via["rects"].items() if layer in self.layers}
            result = via_record(self, shapes, None)
        self.dbu_vias[name] = result
        return result


def via_record(tech, shapes, cuts):
    cut_layers = [layer for layer in shapes if tech.layers[layer].get("type") == "CUT"]
    metals = {layer: rects for layer, rects in shapes.items()
              if tech.layers[layer].get("type") == "ROUTING"}
    if len(cut_layers) != 1 or len(metals) != 2:
        return None
    cut = cut_layers[0]
    return (cut, cuts if cuts is not None else len(shapes[cut]), metals)


def open_text(path):
    try:
        return open(path, encoding="ascii", errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# macro LEF

def read_macros(paths, macros):
    for path in paths:
        macro = pin = port_layer = None
        in_obs = False
        with open_text(path) as stream:
            for tokens, header in lef_statements(stream):
                key = tokens[0]
                if macro is None:
                    if key == "MACRO" and header:
                        name = tokens[1]
                        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                        macros[name] = macro
                    continue
                if key == "END" and tokens[1:2] == [name]:
                    macro = pin = None
                    in_obs = False
                elif pin is not None:
                    if key == "END" and tokens[1:2] == [pin_name]:
                        pin = None
                    elif key == "LAYER":
                        port_layer = tokens[1]
                    elif key == "RECT" and port_layer is not None:
                        pin.setdefault(port_layer, []).append(("rect", rect_numbers(tokens)))
                    elif key == "POLYGON" and port_layer is not None:
                        values = tokens[1:]
                        if values and values[0] == "MASK":
                            values = values[2:]
                        numbers = [float(value) for value in values]
                        points = list(zip(numbers[0::2], numbers[1::2]))
                        pin.setdefault(port_layer, []).append(("polygon", points))
                elif in_obs:
                    if key == "END" and len(tokens) == 1:
                        in_obs = False
                elif key == "SIZE":
                    macro["size"] = (float(tokens[1]), float(tokens[3]))
                elif key == "ORIGIN":
                    macro["origin"] = (float(tokens[1]), float(tokens[2]))
                elif key == "PIN" and header:
                    pin_name = tokens[1]
                    pin = macro["pins"].setdefault(pin_name, {})
                    port_layer = None
                elif key == "OBS":
                    in_obs = True
        if not macros:
            raise CheckError(f"{path}: no MACRO found")


def orient_point(x, y, width, height, orient):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise CheckError(f"unknown orientation {orient}")


def place_shape(shape, origin, size, position, orient, dbu):
    """Place one macro-local shape; returns a rect or ('polygon', bbox, points) in DEF units."""
    width, height = size
    kind, data = shape
    if kind == "rect":
        corners = [(data[0], data[1]), (data[2], data[3])]
    else:
        corners = data
    placed = []
    for x, y in corners:
        px, py = orient_point(x + origin[0], y + origin[1], width, height, orient)
        placed.append((position[0] + round(px * dbu), position[1] + round(py * dbu)))
    xs = [point[0] for point in placed]
    ys = [point[1] for point in placed]
    box = (min(xs), min(ys), max(xs), max(ys))
    if kind == "rect":
        return box + (None,)
    return box + (placed,)


# DEF

def parse_point(tokens, at, previous):
    """Parse '( x y [ext] )' at tokens[at]; returns (x, y, next index)."""
    if tokens[at] != "(":
        raise ValueError("point expected")
    close = tokens.index(")", at)
    values = tokens[at + 1:close]
    if len(values) < 2:
        raise ValueError("short point")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return x, y, close + 1


class Design:
    def __init__(self, path, tech, macros, nets):
        self.tech = tech
        self.macros = macros
        self.dbu = None
        self.vias = {}
        self.net_shapes = {net: [] for net in nets}
        self.net_vias = {net: [] for net in nets}
        self.wildcards = {net: set() for net in nets}
        self.instance_pins = {net: {} for net in nets}
        self.found_nets = set()
        self.components = {net: [] for net in nets}
        self.missing_macros = set()
        self.read(path, nets)

    def read(self, path, nets):
        sections = ("VIAS", "SPECIALNETS", "PINS")
        with open_text(path) as stream:
            section = None
            for tokens in statements(stream):
                if not tokens:
                    continue
                if section is None:
                    if tokens[0] == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
                        self.dbu = int(tokens[3])
                    elif tokens[0] in sections:
                        section = tokens[0]
                    continue
                if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                    section = None
                    continue
                try:
                    if section == "VIAS":
                        self.read_via(tokens)
                    elif section == "SPECIALNETS":
                        self.read_special_net(tokens, nets)
                    elif section == "PINS":
                        self.read_pin(tokens, nets)
                except (ValueError, IndexError, KeyError) as error:
                    raise CheckError(f"{path}: cannot parse {section} statement "
                                     f"'{' '.join(tokens[:12])} ...': {error}")
        if self.dbu is None:
            raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
        for net in nets:
            if net not in self.found_nets:
                raise CheckError(f"{path}: net {net} is not in SPECIALNETS")
        self.read_components(path, nets)

    def read_via(self, tokens):
        name = tokens[1]
        options = {}
        rects = {}
        at = 2
        while at < len(tokens):
            if tokens[at] != "+":
                at += 1
                continue
            key = tokens[at + 1]
            if key == "RECT":
                layer = tokens[at + 2]
                at += 3
                if tokens[at] == "+" and tokens[at + 1] == "MASK":
                    at += 3
                x1, y1, at = parse_point(tokens, at, (0, 0))
                x2, y2, at = parse_point(tokens, at, (x1, y1))
                rects.setdefault(layer, []).append((min(x1, x2), min(y1, y2),
                                                    max(x1, x2), max(y1, y2)))
            elif key == "POLYGON":
                options["POLYGON"] = True
                at += 2
            else:
                end = at + 2
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                options[key] = tokens[at + 2:end]
                at = end
        if "VIARULE" in options:
            self.vias[name] = self.generated_via(name, options)
        elif "POLYGON" in options:
            self.vias[name] = None
        else:
            self.vias[name] = via_record(self.tech, rects, None) if rects else None

    def generated_via(self, name, options):
        cut_width, cut_height = (int(value) for value in options["CUTSIZE"])
        bottom, cut, top = options["LAYERS"]
        space_x, space_y = (int(value) for value in options["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
        rows, cols = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
        array_width = cols * cut_width + (cols - 1) * space_x
        array_height = rows * cut_height + (rows - 1) * space_y
        left, low = origin_x - array_width // 2, origin_y - array_height // 2

        def metal(enclose_x, enclose_y, offset_x, offset_y):
            return [(left - enclose_x + offset_x, low - enclose_y + offset_y,
                     left + array_width + enclose_x + offset_x,
                     low + array_height + enclose_y + offset_y)]

        # a pattern leaves cuts out, so such a via is judged at one cut
        cuts = None if "PATTERN" in options else rows * cols
        metals = {bottom: metal(bottom_x, bottom_y, offsets[0], offsets[1]),
                  top: metal(top_x, top_y, offsets[2], offsets[3])}
        if cut not in self.tech.layers or bottom not in self.tech.layers:
            raise KeyError(f"via {name} uses a layer outside the technology LEF")
        return (cut, cuts, metals)

    def via_definition(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.tech.vias:
            return self.tech.lef_via(name, self.dbu)
        raise KeyError(f"via {name} is defined neither in the DEF nor in the technology LEF")

    def place_via(self, net, name, x, y):
        definition = self.via_definition(name)
        if definition is None:
            return
        cut, cuts, metals = definition
        placed = {layer: [(r[0] + x, r[1] + y, r[2] + x, r[3] + y) for r in rects]
                  for layer, rects in metals.items()}
        self.net_vias[net].append((cut, cuts, placed, (x, y)))
        for layer, rects in placed.items():
            for rect in rects:
                self.net_shapes[net].append((layer, rect + (None,)))

    def read_special_net(self, tokens, nets):
        net = tokens[1]
        if net not in nets:
            return
        self.found_nets.add(net)
        at = 2
        while at < len(tokens) and tokens[at] == "(":
            close = tokens.index(")", at)
            instance, pin = tokens[at + 1], tokens[at + 2]
            if instance == "*":
                self.wildcards[net].add(pin)
            elif instance != "PIN":
                self.instance_pins[net].setdefault(instance, set()).add(pin)
            at = close + 1
        shapes = self.net_shapes[net]
        in_path = False
        layer = None
        half = 0
        last = None
        while at < len(tokens):
            token = tokens[at]
            if token == "+":
                key = tokens[at + 1]
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    at += 2
                    if key == "SHIELD":
                        at += 1
                    in_path = True
                    layer, half, last, at = self.path_start(tokens, at)
                elif key in ("SHAPE", "STYLE", "MASK"):
                    at += 3
                elif key == "RECT":
                    layer = tokens[at + 2]
                    at += 3
                    x1, y1, at = parse_point(tokens, at, (0, 0))
                    x2, y2, at = parse_point(tokens, at, (x1, y1))
                    shapes.append((layer, (min(x1, x2), min(y1, y2),
                                           max(x1, x2), max(y1, y2), None)))
                    in_path = False
                elif key == "POLYGON":
                    layer = tokens[at + 2]
                    at += 3
                    points = []
                    while at < len(tokens) and tokens[at] == "(":
                        x, y, at = parse_point(tokens, at, points[-1] if points else (0, 0))
                        points.append((x, y))
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    shapes.append((layer, (min(xs), min(ys), max(xs), max(ys), points)))
                    in_path = False
                elif key == "VIA":
                    name = tokens[at + 2]
                    at += 3
                    if tokens[at] != "(":
                        if tokens[at] != "N":
                            raise ValueError(f"rotated via {name} is not supported")
                        at += 1
                    while at < len(tokens) and tokens[at] == "(":
                        x, y, at = parse_point(tokens, at, (0, 0))
                        self.place_via(net, name, x, y)
                    in_path = False
                else:
                    in_path = False
                    at += 2
            elif not in_path:
                at += 1
            elif token == "NEW":
                layer, half, last, at = self.path_start(tokens, at + 1)
            elif token == "(":
                x, y, at = parse_point(tokens, at, last if last else (0, 0))
                if last is not None and half > 0:
                    x1, x2 = min(last[0], x), max(last[0], x)
                    y1, y2 = min(last[1], y), max(last[1], y)
                    shapes.append((layer, (x1 - half, y1 - half, x2 + half, y2 + half, None)))
                last = (x, y)
            else:
                name = token
                at += 1
                if at < len(tokens) and tokens[at] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    if tokens[at] != "N":
                        raise ValueError(f"rotated via {name} is not supported")
                    at += 1
                repeat_x = repeat_y = 1
                step_x = step_y = 0
                if at < len(tokens) and tokens[at] == "DO":
                    repeat_x, repeat_y = int(tokens[at + 1]), int(tokens[at + 3])
                    step_x, step_y = int(tokens[at + 5]), int(tokens[at + 6])
                    at += 7
                if last is None:
                    raise ValueError(f"via {name} without a point")
                for column in range(repeat_x):
                    for row in range(repeat_y):
                        self.place_via(net, name, last[0] + column * step_x,
                                       last[1] + row * step_y)

    def path_start(self, tokens, at):
        layer = tokens[at]
        if layer not in self.tech.layers:
            raise KeyError(f"layer {layer} is not in the technology LEF")
        width = int(tokens[at + 1])
        return layer, width // 2, None, at + 2

    def read_pin(self, tokens, nets):
        if "NET" not in tokens:
            return
        net = tokens[tokens.index("NET") + 1]
        if net not in nets:
            return
        layer = None
        box = None
        at = 0
        while at < len(tokens):
            if tokens[at] == "+" and tokens[at + 1] == "LAYER":
                layer = tokens[at + 2]
                at += 3
                while tokens[at] == "+":
                    at += 3
                x1, y1, at = parse_point(tokens, at, (0, 0))
                x2, y2, at = parse_point(tokens, at, (x1, y1))
                box = (x1, y1, x2, y2)
            elif tokens[at] == "+" and tokens[at + 1] in ("FIXED", "PLACED", "COVER"):
                x, y, at = parse_point(tokens, at + 2, (0, 0))
                orient = tokens[at]
                if layer is None:
                    continue
                corners = [orient_point(box[0], box[1], 0, 0, orient),
                           orient_point(box[2], box[3], 0, 0, orient)]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                self.net_shapes[net].append((layer, (min(xs), min(ys), max(xs), max(ys), None)))
            else:
                at += 1

    def read_components(self, path, nets):
        placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*"
                               r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
        with open_text(path) as stream:
            inside = False
            text = ""
            for line in stream:
                if not inside:
                    if line.startswith("COMPONENTS"):
                        inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                text += line
                if ";" not in line:
                    continue
                statement, text = text, ""
                match = placement.match(statement)
                if match is None:
                    if "UNPLACED" in statement or not statement.strip():
                        continue
                    raise CheckError(f"{path}: cannot parse component '{statement.strip()[:80]}'")
                instance, macro_name, x, y, orient = match.groups()
                macro = self.macros.get(macro_name)
                if macro is None:
                    self.missing_macros.add(macro_name)
                    continue
                for net in nets:
                    pins = [pin for pin in macro["pins"]
                            if pin in self.wildcards[net]
                            or pin in self.instance_pins[net].get(instance, ())]
                    if pins:
                        self.components[net].append((macro_name, tuple(pins),
                                                     (int(x), int(y)), orient))


# spatial lookup

class Grid:
    def __init__(self, size):
        self.size = size
        self.cells = {}

    def add(self, box, item):
        size = self.size
        for column in range(box[0] // size, box[2] // size + 1):
            for row in range(box[1] // size, box[3] // size + 1):
                self.cells.setdefault((column, row), []).append(item)

    def at(self, x, y):
        return self.cells.get((x // self.size, y // self.size), ())


def inside_polygon(points, x, y):
    """Closed-boundary test for a rectilinear polygon."""
    count = len(points)
    crossings = 0
    for index in range(count):
        x1, y1 = points[index]
        x2, y2 = points[(index + 1) % count]
        if x1 == x2 and x == x1 and min(y1, y2) <= y <= max(y1, y2):
            return True
        if y1 == y2 and y == y1 and min(x1, x2) <= x <= max(x1, x2):
            return True
        if (y1 > y) != (y2 > y):
            cross = x1 + (y - y1) * (x2 - x1) / (y2 - y1)
            if cross > x:
                crossings += 1
    return crossings % 2 == 1


def polygon_run(points, x, y, across_y):
    """Length of the polygon's interior along the line through (x, y) in the given axis."""
    cuts = []
    count = len(points)
    for index in range(count):
        x1, y1 = points[index]
        x2, y2 = points[(index + 1) % count]
        if across_y:
            if x1 != x2 and min(x1, x2) <= x < max(x1, x2):
                cuts.append(y1 + (x - x1) * (y2 - y1) / (x2 - x1))
        else:
            if y1 != y2 and min(y1, y2) <= y < max(y1, y2):
                cuts.append(x1 + (y - y1) * (x2 - x1) / (y2 - y1))
    cuts.sort()
    here = y if across_y else x
    for start, end in zip(cuts[0::2], cuts[1::2]):
        if start <= here <= end:
            return end - start
    return 0


class Layout:
    """Supply shapes and vias of one net, with lookups for the rows of its current file."""

    def __init__(self, design, net):
        self.design = design
        self.dbu = design.dbu
        size = int(BUCKET_UM * self.dbu)
        self.shapes = {}
        for layer, shape in design.net_shapes[net]:
            self.shapes.setdefault(layer, Grid(size)).add(shape, shape)
        self.vias = {}
        for via in design.net_vias[net]:
            cut, cuts, metals, origin = via
            boxes = [rect for rects in metals.values() for rect in rects]
            box = (min(r[0] for r in boxes), min(r[1] for r in boxes),
                   max(r[2] for r in boxes), max(r[3] for r in boxes))
            self.vias.setdefault(cut, Grid(size)).add(box, (box, via))
        self.instances = Grid(size)
        for component in design.components[net]:
            macro_name, pins, position, orient = component
            macro = design.macros[macro_name]
            if macro["size"] is None:
                raise CheckError(f"macro {macro_name} has no SIZE")
            width, height = (round(value * self.dbu) for value in macro["size"])
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            box = (position[0], position[1], position[0] + width, position[1] + height)
            self.instances.add(box, (box, component))
        self.placed = {}

    def instance_shapes(self, component, layer):
        key = (id(component), layer)
        shapes = self.placed.get(key)
        if shapes is None:
            macro_name, pins, position, orient = component
            macro = self.design.macros[macro_name]
            shapes = [place_shape(shape, macro["origin"], macro["size"], position,
                                  orient, self.dbu)
                      for pin in pins for shape in macro["pins"][pin].get(layer, ())]
            self.placed[key] = shapes
        return shapes

    def candidates(self, layer, x1, y1, x2, y2):
        size = self.instances.size
        grid = self.shapes.get(layer)
        seen = set()
        for column in range(min(x1, x2) // size, max(x1, x2) // size + 1):
            for row in range(min(y1, y2) // size, max(y1, y2) // size + 1):
                x, y = column * size, row * size
                for shape in grid.at(x, y) if grid is not None else ():
                    if id(shape) not in seen:
                        seen.add(id(shape))
                        yield shape
                for box, component in self.instances.at(x, y):
                    if id(component) in seen:
                        continue
                    seen.add(id(component))
                    if (box[0] <= max(x1, x2) and min(x1, x2) <= box[2]
                            and box[1] <= max(y1, y2) and min(y1, y2) <= box[3]):
                        yield from self.instance_shapes(component, layer)

    def holding_shape(self, layer, x1, y1, x2, y2):
        """Width across the segment where its shapes are narrowest, as (width, shape).

        A segment may run through several abutting or overlapping shapes, so each
        stretch of it takes the widest shape there and the segment the narrowest stretch.
        """
        horizontal = y1 == y2
        vertical = x1 == x2
        start, end = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
        pieces = []
        for shape in self.candidates(layer, x1, y1, x2, y2):
            left, low, right, high, points = shape
            if points is not None:
                if not (inside_polygon(points, x1, y1) and inside_polygon(points, x2, y2)):
                    continue
                runs = []
                for x, y in ((x1, y1), (x2, y2)):
                    if not vertical:
                        runs.append(polygon_run(points, x, y, True))
                    if not horizontal:
                        runs.append(polygon_run(points, x, y, False))
                pieces.append((start, end, min(runs), shape))
            elif horizontal:
                if low <= y1 <= high and left <= end and start <= right:
                    pieces.append((max(left, start), min(right, end), high - low, shape))
            elif vertical:
                if left <= x1 <= right and low <= end and start <= high:
                    pieces.append((max(low, start), min(high, end), right - left, shape))
            elif (left <= min(x1, x2) and max(x1, x2) <= right
                  and low <= min(y1, y2) and max(y1, y2) <= high):
                pieces.append((start, end, min(high - low, right - left), shape))
        if not pieces:
            return None
        marks = sorted({start, end} | {piece[0] for piece in pieces} | {piece[1] for piece in pieces})
        narrowest = None
        for first, second in zip(marks, marks[1:] or marks):
            widest = None
            for piece in pieces:
                if piece[0] <= first and second <= piece[1] and piece[2] > 0:
                    if widest is None or piece[2] > widest[0]:
                        widest = (piece[2], piece[3])
            if widest is None:
                return None
            if narrowest is None or widest[0] < narrowest[0]:
                narrowest = widest
        return narrowest

    def via_at(self, cut, lower_layer, lower, upper_layer, upper):
        grid = self.vias.get(cut)
        if grid is None:
            return None
        middle = ((lower[0] + upper[0]) / 2, (lower[1] + upper[1]) / 2)
        best = None
        for box, via in grid.at(lower[0], lower[1]):
            metals = via[2]
            if not any(r[0] <= lower[0] <= r[2] and r[1] <= lower[1] <= r[3]
                       for r in metals.get(lower_layer, ())):
                continue
            if not any(r[0] <= upper[0] <= r[2] and r[1] <= upper[1] <= r[3]
                       for r in metals.get(upper_layer, ())):
                continue
            distance = math.hypot(via[3][0] - middle[0], via[3][1] - middle[1])
            if best is None or distance < best[0]:
                best = (distance, via)
        return best[1] if best else None


class Lines:
    """Parallel model lines of one layer, to share a wide shape's width between them."""

    def __init__(self):
        self.rows = {}

    def add(self, position, start, end):
        self.rows.setdefault(position, []).append((min(start, end), max(start, end)))

    def freeze(self):
        merged = {}
        for position, spans in self.rows.items():
            spans.sort()
            joined = [list(spans[0])]
            for start, end in spans[1:]:
                if start <= joined[-1][1]:
                    joined[-1][1] = max(joined[-1][1], end)
                else:
                    joined.append([start, end])
            merged[position] = ([span[0] for span in joined], [span[1] for span in joined])
        self.rows = merged
        self.positions = sorted(merged)

    def overlaps(self, position, start, end):
        starts, ends = self.rows[position]
        index = bisect.bisect_left(starts, end) - 1
        return index >= 0 and ends[index] > start

    def share(self, position, start, end, low, high):
        """Part of [low, high] nearer to this line than to any parallel line beside it."""
        index = bisect.bisect_left(self.positions, position)
        lower, upper = low, high
        for other in range(index - 1, -1, -1):
            neighbour = self.positions[other]
            if neighbour <= low:
                break
            if self.overlaps(neighbour, start, end):
                lower = max(low, (neighbour + position) / 2)
                break
        for other in range(index + 1, len(self.positions)):
            neighbour = self.positions[other]
            if neighbour >= high:
                break
            if self.overlaps(neighbour, start, end):
                upper = min(high, (neighbour + position) / 2)
                break
        return upper - lower


# current files

def read_rows(path, dbu):
    rows = []
    try:
        stream = open(path, encoding="ascii")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with stream:
        header = stream.readline().strip()
        if header != HEADER:
            raise CheckError(f"{path}: unexpected header '{header[:100]}'")
        for number, line in enumerate(stream, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 7:
                    raise ValueError("expected 7 fields")
                current = float(fields[6])
                values = [float(fields[index]) for index in (1, 2, 4, 5)]
                if not all(math.isfinite(value) for value in values + [current]):
                    raise ValueError("value not finite")
            except ValueError as error:
                raise CheckError(f"{path}:{number}: cannot parse row '{line.strip()[:100]}': {error}")
            rows.append((fields[0], round(values[0] * dbu), round(values[1] * dbu),
                         fields[3], round(values[2] * dbu), round(values[3] * dbu),
                         abs(current)))
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


class Worst:
    def __init__(self, limit):
        self.limit = limit
        self.density = -1.0
        self.where = ""
        self.found = 0
        self.assumed = 0
        self.over = 0

    def judge(self, density, where, found, rows=1):
        if found:
            self.found += rows
        else:
            self.assumed += rows
        if density > self.limit:
            self.over += 1
        if density > self.density:
            self.density = density
            self.where = where


def check_file(path, tech, design, dbu):
    name = os.path.basename(path)
    if not name.endswith(".current.csv"):
        raise CheckError(f"{path}: file name is not NET.current.csv")
    net = name[:-len(".current.csv")]
    rows = read_rows(path, dbu)
    layout = Layout(design, net) if design else None

    lines = {}
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        if layer0 != layer1:
            continue
        if y0 == y1 and x0 != x1:
            lines.setdefault((layer0, "h"), Lines()).add(y0, x0, x1)
        elif x0 == x1 and y0 != y1:
            lines.setdefault((layer0, "v"), Lines()).add(x0, y0, y1)
    for model in lines.values():
        model.freeze()

    results = {}
    groups = {}
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        milliamps = current * 1000.0
        if layer0 == layer1:
            layer = layer0
            if tech.layers.get(layer, {}).get("type") != "ROUTING":
                raise CheckError(f"{path}: wire row on {layer}, which is not a routing layer")
            worst = results.get(layer)
            if worst is None:
                worst = results[layer] = Worst(tech.limit(layer))
            held = layout.holding_shape(layer, x0, y0, x1, y1) if layout else None
            if held is None:
                width = tech.layers[layer].get("width")
                if width is None:
                    raise CheckError(f"layer {layer} has no WIDTH in the technology LEF")
            else:
                width, shape = held
                if (y0 == y1) != (x0 == x1) and shape[4] is None:
                    if y0 == y1:
                        width = lines[(layer, "h")].share(y0, x0, x1, shape[1], shape[3])
                    else:
                        width = lines[(layer, "v")].share(x0, y0, y1, shape[0], shape[2])
                width /= dbu
            where = f"({x0 / dbu:.3f}, {y0 / dbu:.3f})-({x1 / dbu:.3f}, {y1 / dbu:.3f}) w {width:.3f} um"
            worst.judge(milliamps / width, where, held is not None)
            continue
        lower, cut, upper = tech.cut_between(layer0, layer1)
        if lower == layer0:
            lower_point, upper_point = (x0, y0), (x1, y1)
        else:
            lower_point, upper_point = (x1, y1), (x0, y0)
        via = layout.via_at(cut, lower, lower_point, upper, upper_point) if layout else None
        if via is None or via[1] is None:
            groups[("row", len(groups))] = [cut, None, milliamps, 1, lower_point]
        else:
            group = groups.get(id(via))
            if group is None:
                group = groups[id(via)] = [cut, via[1], 0.0, 0, via[3]]
            group[2] += milliamps
            group[3] += 1

    for cut, cuts, milliamps, count, point in groups.values():
        worst = results.get(cut)
        if worst is None:
            worst = results[cut] = Worst(tech.limit(cut))
        where = f"({point[0] / dbu:.3f}, {point[1] / dbu:.3f}) {cuts or 1} cuts {count} rows"
        worst.judge(milliamps / (cuts or 1), where, cuts is not None, count)
    return net, len(rows), results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", help="DEF of the analysed layout")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF of placed macros and cells (repeat)")
    parser.add_argument("csv", nargs="+", help="NET.current.csv from the static IR analysis")
    args = parser.parse_args()

    failures = 0
    try:
        tech = Technology(args.lef)
        tech.finish()
        design = None
        dbu = 1000
        if args.def_file:
            macros = {}
            read_macros(args.macro_lef, macros)
            nets = []
            for path in args.csv:
                name = os.path.basename(path)
                if name.endswith(".current.csv"):
                    nets.append(name[:-len(".current.csv")])
            design = Design(args.def_file, tech, macros, nets)
            dbu = design.dbu
            if design.missing_macros:
                print("note: no LEF for macros " + " ".join(sorted(design.missing_macros)[:10]))
        total_rows = 0
        for path in args.csv:
            net, count, results = check_file(path, tech, design, dbu)
            total_rows += count
            for layer in tech.order:
                worst = results.get(layer)
                if worst is None:
                    continue
                unit = "mA/um" if tech.kind(layer) == "ROUTING" else "mA/cut"
                verdict = "over" if worst.over else "ok"
                print(f"{net:6} {layer:10} worst {worst.density:9.4f} {unit:6} "
                      f"limit {worst.limit:6.2f} at {worst.where}; "
                      f"{worst.found} rows sized, {worst.assumed} at minimum, "
                      f"{worst.over} over: {verdict}")
                failures += worst.over
    except CheckError as error:
        print(f"error: {error}")
        print("dc current FAIL: input could not be checked")
        return 1
    if failures:
        print(f"dc current FAIL: {failures} rows or vias over the DC current density limit")
        return 1
    print(f"dc current PASS: {total_rows} rows of {len(args.csv)} files within the limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
