#!/usr/bin/env python3
"""Current density on the supply grid."""

import argparse
import hashlib
import json
import math
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

# The LEF gives no temperature. Its limits are applied as given and taken to
# hold at the slow corner's junction temperature, with no derating.
LIMIT_TEMPERATURE_C = 125

HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
          "Node1 Layer,Node1 X location,Node1 Y location,Current")

# The solver merges nodes that lie closer than its node pitch on a layer:
# 10 um, or ten routing pitches where that is less. A via segment's ends can
# therefore sit up to that far from the cuts that it stands for.
NODE_PITCH_UM = 10.0
NODE_PITCH_TRACKS = 10

# Grid cell of the shape index, in routing pitches of the layer
GRID_PITCHES = 20

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


# LEF

TOKEN = re.compile(r'"[^"]*"|#.*|\S+')


class Tokens:
    """Cursor over the tokens of a LEF file, comments removed."""

    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as lef:
            for line in lef:
                self.items.extend(token for token in TOKEN.findall(line) if token[0] != "#")
        self.at = 0

    def more(self):
        return self.at < len(self.items)

    def peek(self, ahead=0):
        at = self.at + ahead
        return self.items[at] if at < len(self.items) else None

    def take(self):
        self.at += 1
        return self.items[self.at - 1]

    def statement(self):
        """Tokens up to the next ';', which is dropped."""
        start = self.at
        while self.at < len(self.items) and self.items[self.at] != ";":
            self.at += 1
        self.at += 1
        return self.items[start:self.at - 1]

    def skip_block(self, name):
        while self.more():
            if self.take() == "END" and self.peek() == name:
                self.take()
                return
        raise CheckError(f"{self.path}: no END {name}")

    def ends(self, name):
        if self.peek() == "END" and self.peek(1) == name:
            self.at += 2
            return True
        return False


class Layer:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.kind = None
        self.pitch = 0.0
        self.limit = None
        self.node_pitch = 0
        self.bottom = None
        self.top = None


def rect_of(values, dbu):
    x0, y0, x1, y1 = (round(float(value) * dbu) for value in values[:4])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_via_body(tokens, name, dbu):
    shapes = []
    layer = None
    while tokens.more() and not tokens.ends(name):
        words = tokens.statement()
        head = words[0].upper()
        if head == "LAYER":
            layer = words[1]
        elif head == "RECT":
            values = words[3:] if words[1].upper() == "MASK" else words[1:]
            shapes.append((layer, rect_of(values, dbu)))
        elif head == "POLYGON":
            raise CheckError(f"{tokens.path}: via {name} has a POLYGON, which this check does not read")
    return {"name": name, "shapes": shapes}


def read_tech(path, dbu):
    """Return the layers in order and the fixed vias of a technology LEF."""
    tokens = Tokens(path)
    layers = {}
    order = []
    vias = {}
    while tokens.more():
        head = tokens.peek().upper()
        if head == "LAYER":
            tokens.take()
            layer = Layer(tokens.take(), len(order))
            layers[layer.name] = layer
            order.append(layer)
            while tokens.more() and not tokens.ends(layer.name):
                words = tokens.statement()
                key = words[0].upper()
                if key == "TYPE":
                    layer.kind = words[1].upper()
                elif key == "PITCH":
                    layer.pitch = float(words[1])
                elif key == "DCCURRENTDENSITY":
                    if len(words) != 3 or words[1].upper() != "AVERAGE":
                        raise CheckError(f"{path}: layer {layer.name} has a DCCURRENTDENSITY form that this "
                                         f"check does not read: {' '.join(words)}")
                    layer.limit = float(words[2])
        elif head == "VIA":
            tokens.take()
            name = tokens.take()
            if tokens.peek() and tokens.peek().upper() in ("DEFAULT", "GENERATED"):
                tokens.take()
            vias[name] = read_via_body(tokens, name, dbu)
        elif head in ("VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"):
            tokens.take()
            tokens.skip_block(tokens.take())
        elif head in ("UNITS", "PROPERTYDEFINITIONS", "BEGINEXT"):
            tokens.take()
            tokens.skip_block(head)
        elif head == "END":
            tokens.take()
            tokens.take()
        else:
            tokens.statement()

    # Set each routing layer's node pitch, and the metals around each cut
    for layer in order:
        if layer.kind == "ROUTING":
            pitch_um = min(NODE_PITCH_UM, NODE_PITCH_TRACKS * layer.pitch) if layer.pitch else NODE_PITCH_UM
            layer.node_pitch = round(pitch_um * dbu)
    for number, layer in enumerate(order):
        if layer.kind == "CUT":
            below = [other for other in order[:number] if other.kind == "ROUTING"]
            above = [other for other in order[number + 1:] if other.kind == "ROUTING"]
            layer.bottom = below[-1].name if below else None
            layer.top = above[0].name if above else None
    return layers, vias


def read_macros(paths, dbu):
    """Return each macro's size, origin and the rectangles of its supply pins."""
    macros = {}
    for path in paths:
        tokens = Tokens(path)
        while tokens.more():
            head = tokens.peek().upper()
            if head != "MACRO":
                if head in ("VIA", "VIARULE", "SITE", "LAYER", "NONDEFAULTRULE"):
                    tokens.take()
                    tokens.skip_block(tokens.take())
                elif head in ("UNITS", "PROPERTYDEFINITIONS", "BEGINEXT"):
                    tokens.take()
                    tokens.skip_block(head)
                elif head == "END":
                    tokens.take()
                    tokens.take()
                else:
                    tokens.statement()
                continue
            tokens.take()
            macro = {"name": tokens.take(), "size": (0, 0), "origin": (0, 0), "pins": {}}
            while tokens.more() and not tokens.ends(macro["name"]):
                key = tokens.peek().upper()
                if key == "PIN":
                    tokens.take()
                    read_pin_body(tokens, tokens.take(), macro, dbu)
                elif key == "OBS":
                    tokens.take()
                    while tokens.more() and tokens.peek() != "END":
                        tokens.statement()
                    tokens.take()
                else:
                    words = tokens.statement()
                    if key == "SIZE":
                        macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
                    elif key == "ORIGIN":
                        macro["origin"] = (round(float(words[1]) * dbu), round(float(words[2]) * dbu))
            macros[macro["name"]] = macro
    return macros


def read_pin_body(tokens, name, macro, dbu):
    use = None
    shapes = []
    while tokens.more() and not tokens.ends(name):
        if tokens.peek().upper() != "PORT":
            words = tokens.statement()
            if words[0].upper() == "USE":
                use = words[1].upper()
            continue
        tokens.take()
        layer = None
        while tokens.more() and tokens.peek() != "END":
            words = tokens.statement()
            head = words[0].upper()
            if head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                values = words[3:] if words[1].upper() == "MASK" else words[1:]
                shapes.append((layer, rect_of(values, dbu)))
            elif head in ("POLYGON", "VIA"):
                shapes.append((None, head))
        tokens.take()
    if use in ("POWER", "GROUND"):
        odd = [kind for layer, kind in shapes if layer is None]
        if odd:
            raise CheckError(f"{tokens.path}: supply pin {name} of {macro['name']} has a {odd[0]}, "
                             f"which this check does not read")
        macro["pins"][name] = shapes


def place(rect, orient, size, at):
    """Move a macro rectangle to its placed position and orientation."""
    x0, y0, x1, y1 = rect
    width, height = size
    moves = {"N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
             "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
             "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x)}
    if orient not in moves:
        raise CheckError(f"unknown orientation {orient}")
    (ax, ay), (bx, by) = moves[orient](x0, y0), moves[orient](x1, y1)
    return (at[0] + min(ax, bx), at[1] + min(ay, by), at[0] + max(ax, bx), at[1] + max(ay, by))


def turn(rect, orient, at):
    """Move a pin rectangle, given around its origin, to its placed position."""
    x0, y0, x1, y1 = rect
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
             "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    (ax, ay), (bx, by) = turns[orient](x0, y0), turns[orient](x1, y1)
    return (at[0] + min(ax, bx), at[1] + min(ay, by), at[0] + max(ax, bx), at[1] + max(ay, by))


# DEF

def def_sections(path, wanted):
    """Yield (section, statement tokens) for the wanted sections of a DEF file."""
    section = None
    tokens = []
    with open(path) as design:
        for line in design:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] in wanted and words[-1] == ";":
                    section = words[0]
                    tokens = []
                elif words[0] == "UNITS" and words[-1] == ";":
                    yield words[0], words[:-1]
                continue
            words = line.split()
            if words[:2] == ["END", section]:
                section = None
                continue
            for word in words:
                if word == ";":
                    yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)


def point_list(tokens, start):
    """Read '( x y )' groups from start; return the points and the next index."""
    points = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        points.append(tokens[index + 1:end])
        index = end + 1
    return points, index


def generated_via(name, options, path):
    """Shapes of a via given by a via rule's parameters in the VIAS section."""
    cut_w, cut_h = (int(value) for value in options["CUTSIZE"])
    bottom, cut, top = options["LAYERS"]
    space_x, space_y = (int(value) for value in options["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
    rows, cols = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
    if "PATTERN" in options:
        raise CheckError(f"{path}: via {name} has a cut PATTERN, which this check does not read")
    width = cols * cut_w + (cols - 1) * space_x
    height = rows * cut_h + (rows - 1) * space_y
    left = origin_x - width // 2
    low = origin_y - height // 2
    shapes = []
    for row in range(rows):
        for col in range(cols):
            x = left + col * (cut_w + space_x)
            y = low + row * (cut_h + space_y)
            shapes.append((cut, (x, y, x + cut_w, y + cut_h)))
    shapes.append((bottom, (left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                            left + width + bottom_x + offsets[0], low + height + bottom_y + offsets[1])))
    shapes.append((top, (left - top_x + offsets[2], low - top_y + offsets[3],
                         left + width + top_x + offsets[2], low + height + top_y + offsets[3])))
    return shapes


def read_vias_section(tokens, path):
    name = tokens[1]
    options = {}
    shapes = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise CheckError(f"{path}: via {name} cannot be read at '{tokens[index]}'")
        key = tokens[index + 1]
        if key == "RECT":
            layer = tokens[index + 2]
            at = index + 3
            if tokens[at] == "+" and tokens[at + 1] == "MASK":
                at += 3
            points, index = point_list(tokens, at)
            (x0, y0), (x1, y1) = ((int(x), int(y)) for x, y in points)
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            continue
        if key == "POLYGON":
            raise CheckError(f"{path}: via {name} has a POLYGON, which this check does not read")
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        options[key] = tokens[index + 2:end]
        index = end
    if "VIARULE" in options:
        return name, generated_via(name, options, path)
    return name, shapes


def wire_rect(start, end, width, extensions):
    """Rectangle of a special wire between two points, with flush ends unless extended."""
    (x0, y0), (x1, y1) = start, end
    half = width // 2
    if y0 == y1:
        if x0 > x1:
            x0, x1 = x1, x0
            extensions = extensions[::-1]
        return (x0 - extensions[0], y0 - half, x1 + extensions[1], y0 + width - half)
    if x0 == x1:
        if y0 > y1:
            y0, y1 = y1, y0
            extensions = extensions[::-1]
        return (x0 - half, y0 - extensions[0], x0 + width - half, y1 + extensions[1])
    return None


class Design:
    def __init__(self):
        self.dbu = None
        self.vias = {}
        self.components = {}
        self.pins = defaultdict(list)
        self.nets = {}


def read_special_net(tokens, design, path, layers, tech_vias):
    """Return the connections, metal rectangles and via instances of one special net."""
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append(tokens[index + 1:end])
        index = end + 1
    use = None
    rects = []
    placed = []
    layer = None
    width = 0
    kind = "wire"
    last = None
    last_extension = 0

    def add_via(via_name, x, y):
        shapes = design.vias.get(via_name)
        if shapes is None:
            shapes = tech_vias.get(via_name, {}).get("shapes")
        if shapes is None:
            raise CheckError(f"{path}: net {name} places via {via_name}, which neither the DEF nor the "
                             f"technology LEF defines")
        placed.append((via_name, x, y))

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            key = tokens[index + 1]
            if key == "USE":
                use = tokens[index + 2]
                index += 3
            elif key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                at = index + 2
                if key == "SHIELD":
                    at += 1
                layer, width = tokens[at], int(tokens[at + 1])
                kind = "wire"
                last = None
                index = at + 2
            elif key == "SHAPE":
                kind = tokens[index + 2].lower()
                index += 3
            elif key in ("STYLE", "MASK"):
                index += 3
            elif key == "RECT":
                rect_layer = tokens[index + 2]
                at = index + 3
                if tokens[at] == "+" and tokens[at + 1] == "MASK":
                    at += 3
                points, index = point_list(tokens, at)
                (x0, y0), (x1, y1) = ((int(x), int(y)) for x, y in points)
                rects.append((rect_layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), "rect"))
            elif key == "VIA":
                via_name = tokens[index + 2]
                at = index + 3
                if tokens[at] in ORIENTS:
                    if tokens[at] != "N":
                        raise CheckError(f"{path}: net {name} turns via {via_name}, which this check "
                                         f"does not read")
                    at += 1
                points, index = point_list(tokens, at)
                for x, y in points:
                    add_via(via_name, int(x), int(y))
            elif key == "POLYGON":
                raise CheckError(f"{path}: net {name} has a POLYGON, which this check does not read")
            else:
                index += 2
                while index < len(tokens) and tokens[index] not in ("+", "NEW"):
                    index += 1
        elif token == "NEW":
            layer, width = tokens[index + 1], int(tokens[index + 2])
            kind = "wire"
            last = None
            index += 3
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else 0
            if last is not None:
                rect = wire_rect(last, (x, y), width, [last_extension, extension])
                if rect is None:
                    raise CheckError(f"{path}: net {name} has a wire that is neither horizontal nor vertical "
                                     f"at ({x}, {y})")
                rects.append((layer, rect, kind))
            last = (x, y)
            last_extension = extension
            index = end + 1
        elif token == "MASK":
            index += 2
        elif layer is not None and last is not None:
            via_name = token
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                if tokens[index] != "N":
                    raise CheckError(f"{path}: net {name} turns via {via_name}, which this check does not read")
                index += 1
            if index + 1 < len(tokens) and tokens[index] == "DO":
                count_x, count_y = int(tokens[index + 1]), int(tokens[index + 3])
                step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                index += 7
                for column in range(count_x):
                    for row in range(count_y):
                        add_via(via_name, last[0] + column * step_x, last[1] + row * step_y)
            else:
                add_via(via_name, last[0], last[1])
            shapes = design.vias.get(via_name) or tech_vias[via_name]["shapes"]
            metals = [shape_layer for shape_layer, _ in shapes
                      if shape_layer in layers and layers[shape_layer].kind == "ROUTING"]
            others = [metal for metal in metals if metal != layer]
            if others:
                layer = others[0]
        else:
            raise CheckError(f"{path}: net {name} cannot be read at '{token}'")
    return name, {"use": use, "connections": connections, "rects": rects, "vias": placed}


def read_def(path, layers, tech_vias):
    design = Design()
    wanted = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")
    for section, tokens in def_sections(path, wanted):
        if section == "UNITS":
            design.dbu = int(tokens[-1])
        elif section == "VIAS":
            name, shapes = read_vias_section(tokens, path)
            design.vias[name] = shapes
        elif section == "COMPONENTS":
            read_component(tokens, design)
        elif section == "PINS":
            read_pin(tokens, design, path)
        elif section == "SPECIALNETS":
            name, net = read_special_net(tokens, design, path, layers, tech_vias)
            design.nets[name] = net
    return design


def read_component(tokens, design):
    name, master = tokens[1], tokens[2]
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            x, y = int(tokens[index + 2]), int(tokens[index + 3])
            design.components[name] = (master, x, y, tokens[index + 5])
            return


def read_pin(tokens, design, path):
    net = None
    shapes = []
    ports = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key == "NET":
            net = tokens[index + 2]
            index += 3
        elif key == "PORT":
            if shapes:
                ports.append((shapes, None))
            shapes = []
            index += 2
        elif key == "LAYER":
            layer = tokens[index + 2]
            at = index + 3
            while tokens[at] != "(":
                at += 2
            points, index = point_list(tokens, at)
            (x0, y0), (x1, y1) = ((int(x), int(y)) for x, y in points)
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif key in ("PLACED", "FIXED", "COVER"):
            at = (int(tokens[index + 3]), int(tokens[index + 4]))
            orient = tokens[index + 6]
            ports.append((shapes, (at, orient)))
            shapes = []
            index += 7
        elif key in ("POLYGON", "VIA"):
            if net is not None:
                raise CheckError(f"{path}: pin {tokens[1]} has a {key}, which this check does not read")
            index += 2
        else:
            index += 2
    for port_shapes, placement in ports:
        if placement is None:
            continue
        at, orient = placement
        for layer, rect in port_shapes:
            design.pins[net].append((layer, turn(rect, orient, at)))


# Shape index

class ShapeIndex:
    """Rectangles of one layer, bucketed on a square grid."""

    def __init__(self, cell):
        self.cell = cell
        self.rects = []
        self.grid = defaultdict(list)

    def add(self, rect, item=None):
        number = len(self.rects)
        self.rects.append((rect, item))
        cell = self.cell
        for gx in range(rect[0] // cell, rect[2] // cell + 1):
            for gy in range(rect[1] // cell, rect[3] // cell + 1):
                self.grid[gx, gy].append(number)
        return number

    def near(self, x0, y0, x1, y1):
        cell = self.cell
        found = set()
        grid = self.grid
        for gx in range(x0 // cell, x1 // cell + 1):
            for gy in range(y0 // cell, y1 // cell + 1):
                bucket = grid.get((gx, gy))
                if bucket:
                    found.update(bucket)
        return found


def clip(x0, y0, dx, dy, rect):
    """Parameter range [low, high] of the segment inside a closed rectangle, or None."""
    low, high = 0.0, 1.0
    for start, delta, lower, upper in ((x0, dx, rect[0], rect[2]), (y0, dy, rect[1], rect[3])):
        if delta == 0:
            if start < lower or start > upper:
                return None
            continue
        first, second = (lower - start) / delta, (upper - start) / delta
        if first > second:
            first, second = second, first
        low, high = max(low, first), min(high, second)
        if low > high:
            return None
    return low, high


def drawn_width(index, x0, y0, x1, y1):
    """Drawn width of the narrowest part of a segment and the kind of shape that sets it, or None if
    a part lies outside every drawn shape. Each part takes the widest shape that holds it.

    A shape's width is its shorter side, whichever way the segment runs. The solver takes the
    side across the segment, which for a hop across a strap is the strap's length."""
    dx, dy = x1 - x0, y1 - y0
    along_x = abs(dx) > abs(dy)
    left, low, right, high = min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)
    spans = []
    for number in index.near(left, low, right, high):
        rect, kind = index.rects[number]
        if rect[0] > right or rect[2] < left or rect[1] > high or rect[3] < low:
            continue
        inside = clip(x0, y0, dx, dy, rect)
        if inside is not None:
            width = min(rect[2] - rect[0], rect[3] - rect[1])
            spans.append((inside[0], inside[1], rect, (width, -number), kind))
    if not spans:
        return None

    # A segment of no length lies in a shape if its point does
    if dx == 0 and dy == 0:
        width, kind = max((width, kind) for _, _, _, width, kind in spans)
        return width[0], kind

    # Walk the parts between shape edges
    cuts = sorted({0.0, 1.0} | {value for low, high, *_ in spans for value in (low, high)})
    narrowest = None
    for low, high in zip(cuts, cuts[1:]):
        if high <= low:
            continue
        middle = (low + high) / 2
        px, py = x0 + middle * dx, y0 + middle * dy
        strict = []
        touching = []
        for first, last, rect, width, kind in spans:
            if first <= middle <= last:
                across = (rect[1] < py < rect[3]) if along_x else (rect[0] < px < rect[2])
                (strict if across else touching).append((width, kind))
        if not strict and not touching:
            return None
        widest = max(strict) if strict else max(touching)
        if narrowest is None or widest[0] < narrowest[0]:
            narrowest = widest
    return None if narrowest is None else (narrowest[0][0], narrowest[1])


class Groups:
    """Vias joined into groups, as a disjoint-set forest."""

    def __init__(self):
        self.parent = []

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, item):
        parent = self.parent
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def gap(point, rect):
    """Chebyshev distance from a point to a rectangle."""
    x, y = point
    return max(rect[0] - x, x - rect[2], rect[1] - y, y - rect[3], 0)


# Rail model

class Rail:
    """Drawn metal and via groups of one supply net."""

    def __init__(self, net, design, layers, tech_vias, macros):
        self.net = net
        self.layers = layers
        self.dbu = design.dbu
        self.metal = {}
        self.cuts = {}
        self.groups = Groups()
        self.via_boxes = []
        self.via_cuts = []
        self.via_names = []
        spec = design.nets[net]
        counts = defaultdict(int)

        # Gather wires, pins and cell pins
        for layer, rect, kind in spec["rects"]:
            self.add_metal(layer, rect, kind)
            counts["wires"] += 1
        for layer, rect in design.pins.get(net, []):
            self.add_metal(layer, rect, "block pin")
            counts["block pins"] += 1
        wildcard = {entry[1] for entry in spec["connections"] if len(entry) == 2 and entry[0] == "*"}
        named = defaultdict(set)
        for entry in spec["connections"]:
            if len(entry) == 2 and entry[0] not in ("*", "PIN"):
                named[entry[0]].add(entry[1])
        missing_masters = set()
        for name, (master, x, y, orient) in design.components.items():
            pins = wildcard | named.get(name, set())
            if not pins:
                continue
            macro = macros.get(master)
            if macro is None:
                missing_masters.add(master)
                continue
            for pin in pins & macro["pins"].keys():
                for layer, rect in macro["pins"][pin]:
                    ox, oy = macro["origin"]
                    shifted = (rect[0] + ox, rect[1] + oy, rect[2] + ox, rect[3] + oy)
                    self.add_metal(layer, place(shifted, orient, macro["size"], (x, y)), f"{master} pin")
                    counts["cell pin shapes"] += 1
        if missing_masters:
            raise CheckError(f"net {net} reaches cells whose LEF was not given: "
                             f"{', '.join(sorted(missing_masters))}")

        # Place the vias and their enclosures
        for via_name, x, y in spec["vias"]:
            shapes = design.vias.get(via_name) or tech_vias[via_name]["shapes"]
            cut_rects = []
            for layer, rect in shapes:
                moved = (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)
                if layer in layers and layers[layer].kind == "CUT":
                    cut_rects.append((layer, moved))
                else:
                    self.add_metal(layer, moved, via_name)
            cut_layers = {layer for layer, _ in cut_rects}
            if len(cut_layers) != 1:
                raise CheckError(f"via {via_name} of net {net} at ({x}, {y}) has cuts on "
                                 f"{len(cut_layers)} layers")
            cut_layer = cut_layers.pop()
            box = (min(rect[0] for _, rect in cut_rects), min(rect[1] for _, rect in cut_rects),
                   max(rect[2] for _, rect in cut_rects), max(rect[3] for _, rect in cut_rects))
            number = self.groups.add()
            self.via_boxes.append((cut_layer, box))
            self.via_names.append(via_name)
            self.via_cuts.append(len(cut_rects))
            if cut_layer not in self.cuts:
                self.cuts[cut_layer] = ShapeIndex(self.cell_size(cut_layer))
            self.cuts[cut_layer].add(box, number)
            counts["vias"] += 1
        self.counts = counts

    def cell_size(self, name):
        layer = self.layers[name]
        if layer.kind == "CUT":
            layer = self.layers[layer.top]
        return max(1, round(GRID_PITCHES * layer.pitch * self.dbu))

    def add_metal(self, layer, rect, kind):
        if layer not in self.layers:
            raise CheckError(f"{kind} of net {self.net} lies on {layer}, which the technology LEF lacks")
        if self.layers[layer].kind != "ROUTING":
            return
        if layer not in self.metal:
            self.metal[layer] = ShapeIndex(self.cell_size(layer))
        self.metal[layer].add(rect, kind)

    def via_candidates(self, cut_layer, bottom_point, top_point):
        index = self.cuts.get(cut_layer)
        if index is None:
            return []
        cut = self.layers[cut_layer]
        reach_bottom = self.layers[cut.bottom].node_pitch
        reach_top = self.layers[cut.top].node_pitch
        x0 = min(bottom_point[0] - reach_bottom, top_point[0] - reach_top)
        y0 = min(bottom_point[1] - reach_bottom, top_point[1] - reach_top)
        x1 = max(bottom_point[0] + reach_bottom, top_point[0] + reach_top)
        y1 = max(bottom_point[1] + reach_bottom, top_point[1] + reach_top)
        found = []
        for number in index.near(x0, y0, x1, y1):
            box, via = index.rects[number]
            if gap(bottom_point, box) <= reach_bottom and gap(top_point, box) <= reach_top:
                found.append((gap(bottom_point, box) + gap(top_point, box), via))
        return found


# Segments

def read_segments(path, layers, dbu):
    """Parse a current file; return its segments, or raise with the line that fails."""
    segments = []
    with open(path) as currents:
        header = currents.readline().strip()
        if header != HEADER:
            raise CheckError(f"{path}: the header is '{header}', not the solver's current header")
        for number, line in enumerate(currents, start=2):
            fields = line.strip().split(",")
            if len(fields) != 7:
                raise CheckError(f"{path}:{number}: {len(fields)} fields, 7 expected")
            try:
                x0, y0 = round(float(fields[1]) * dbu), round(float(fields[2]) * dbu)
                x1, y1 = round(float(fields[4]) * dbu), round(float(fields[5]) * dbu)
                current = abs(float(fields[6]))
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot be read: {line.strip()}")
            if not math.isfinite(current):
                raise CheckError(f"{path}:{number}: the current is not a number: {fields[6]}")
            for layer in (fields[0], fields[3]):
                if layer not in layers or layers[layer].kind != "ROUTING":
                    raise CheckError(f"{path}:{number}: {layer} is no routing layer of the technology LEF")
                if layers[layer].limit is None:
                    raise CheckError(f"{path}:{number}: the technology LEF gives no DC limit for {layer}")
            segments.append((fields[0], x0, y0, fields[3], x1, y1, current))
    if not segments:
        raise CheckError(f"{path} holds no segment")
    return segments


def um(value, dbu):
    return f"{value / dbu:.3f}"


class Worst:
    """Worst ratio on one layer of a rail, and how many items exceed the limit."""

    def __init__(self):
        self.items = 0
        self.over = 0
        self.ratio = -1.0
        self.current = 0.0
        self.size = ""
        self.on = ""
        self.at = ""
        self.bound = None

    def offer(self, ratio, current, describe):
        """Count an item, and keep it if it is the worst so far. describe() gives its width or cuts,
        shape and location."""
        self.items += 1
        if ratio > 1:
            self.over += 1
        if ratio > self.ratio:
            self.ratio, self.current = ratio, current
            self.size, self.on, self.at = describe()


def check_rail(net, path, design, layers, tech_vias, macros):
    """Return the worst figures of each layer of a rail and the rail's problems."""
    dbu = design.dbu
    started = time.time()
    segments = read_segments(path, layers, dbu)
    log(f"  {net}: {len(segments)} segments read from {path}")
    rail = Rail(net, design, layers, tech_vias, macros)
    counts = rail.counts
    log(f"  {net}: {counts['wires']} wires, {counts['vias']} vias, {counts['block pins']} block pin shapes, "
        f"{counts['cell pin shapes']} cell pin shapes")

    worst = defaultdict(Worst)
    problems = []
    unmatched = defaultdict(int)
    shown = 0
    routing = {name: layer for name, layer in layers.items() if layer.kind == "ROUTING"}
    cut_between = {(layer.bottom, layer.top): layer.name for layer in layers.values() if layer.kind == "CUT"}
    via_segments = []

    # Metal segments
    for layer0, x0, y0, layer1, x1, y1, current in segments:
        if layer0 != layer1:
            via_segments.append((layer0, x0, y0, layer1, x1, y1, current))
            continue
        index = rail.metal.get(layer0)
        found = drawn_width(index, x0, y0, x1, y1) if index else None
        if not found:
            unmatched[layer0] += 1
            if shown < 10:
                shown += 1
                problems.append(f"ERROR {net} {layer0} segment ({um(x0, dbu)}, {um(y0, dbu)}) to "
                                f"({um(x1, dbu)}, {um(y1, dbu)}) lies outside every drawn shape of the net")
            continue
        width, kind = found
        ratio = current * 1e3 / (width / dbu) / routing[layer0].limit
        worst[layer0].offer(ratio, current, lambda: (
            f"{width / dbu:.3f} um", kind, f"({um(x0, dbu)}, {um(y0, dbu)}) to ({um(x1, dbu)}, {um(y1, dbu)})"))

    # Match via segments to vias. Vias that one segment can reach form a group.
    assigned = []
    largest = defaultdict(float)
    for layer0, x0, y0, layer1, x1, y1, current in via_segments:
        if routing[layer0].index > routing[layer1].index:
            layer0, x0, y0, layer1, x1, y1 = layer1, x1, y1, layer0, x0, y0
        cut_layer = cut_between.get((layer0, layer1))
        if cut_layer and layers[cut_layer].limit is None:
            raise CheckError(f"the technology LEF gives no DC limit for {cut_layer}")
        candidates = sorted(rail.via_candidates(cut_layer, (x0, y0), (x1, y1))) if cut_layer else []
        if not candidates:
            name = f"{layer0}-{layer1}"
            unmatched[name] += 1
            if shown < 10:
                shown += 1
                problems.append(f"ERROR {net} via segment {layer0} ({um(x0, dbu)}, {um(y0, dbu)}) to {layer1} "
                                f"({um(x1, dbu)}, {um(y1, dbu)}) has no via of the net within reach")
            continue
        for _, via in candidates[1:]:
            rail.groups.join(candidates[0][1], via)
        assigned.append((candidates[0][1], current))
        largest[cut_layer] = max(largest[cut_layer], current)

    # The solver turns each cut of a via into a resistor of its own, then
    # merges nodes closer than its node pitch and adds the cuts of resistors
    # that end on the same two nodes. A via segment so carries the current of
    # an unknown share of one via's cuts, or of several single-cut vias, and
    # stands for neither one cut nor the whole array. Only the sum over a
    # group is exact, so each group's current is divided by all of its cuts.
    group_current = defaultdict(float)
    for via, current in assigned:
        group_current[rail.groups.find(via)] += current
    group_cuts = defaultdict(int)
    group_box = {}
    group_names = defaultdict(lambda: defaultdict(int))
    idle = 0
    for number, cuts in enumerate(rail.via_cuts):
        root = rail.groups.find(number)
        if root not in group_current:
            idle += 1
            continue
        group_cuts[root] += cuts
        group_names[root][rail.via_names[number]] += 1
        box = rail.via_boxes[number][1]
        old = group_box.get(root, box)
        group_box[root] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    for root, current in group_current.items():
        cut_layer = rail.via_boxes[root][0]
        cuts = group_cuts[root]
        ratio = current * 1e3 / cuts / layers[cut_layer].limit
        box = group_box[root]
        names = group_names[root]
        worst[cut_layer].offer(ratio, current, lambda: (
            f"{cuts} cuts",
            ", ".join(name if count == 1 else f"{count} x {name}" for name, count in sorted(names.items())),
            f"({um((box[0] + box[2]) // 2, dbu)}, {um((box[1] + box[3]) // 2, dbu)})"))
    for cut_layer, current in largest.items():
        worst[cut_layer].bound = current * 1e3 / layers[cut_layer].limit

    # Judge the rail
    total_unmatched = sum(unmatched.values())
    if total_unmatched:
        listed = ", ".join(f"{count} on {layer}" for layer, count in sorted(unmatched.items()))
        problems.append(f"ERROR {net}: {total_unmatched} segments match no drawn shape ({listed})")
    for name, entry in worst.items():
        if entry.over:
            problems.append(f"FAIL {net} {name}: ratio {entry.ratio:.3f} above 1 ({entry.over} over the limit), "
                            f"{entry.current * 1e3:.4f} mA on {entry.size} of {entry.on} at {entry.at}")
    log(f"  {net}: {len(segments) - len(via_segments)} metal and {len(via_segments)} via segments checked "
        f"in {time.time() - started:.1f} s, {total_unmatched} unmatched, {idle} vias without a segment")
    return {name: worst[name] for name in sorted(worst, key=lambda layer: layers[layer].index)}, problems


def def_units(path):
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words and words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                break
    raise CheckError(f"{path} has no UNITS DISTANCE MICRONS ahead of its components")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--ir", required=True, type=Path, help="folder of NET.current.csv")
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--lef", action="append", default=[], type=Path, help="cell and macro LEF")
    parser.add_argument("--signoff-report", type=Path, help="report.json of the run that wrote the currents")
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    started = time.time()
    problems = []
    results = {}
    failed = []
    try:
        for path in [args.def_file, args.tech_lef, *args.lef]:
            if not path.is_file():
                raise CheckError(f"{path} is missing")

        # Make sure that the currents were solved on this layout
        if args.signoff_report:
            if not args.signoff_report.is_file():
                raise CheckError(f"{args.signoff_report} is missing")
            try:
                inputs = json.loads(args.signoff_report.read_text()).get("inputs", {})
            except json.JSONDecodeError as error:
                raise CheckError(f"{args.signoff_report} cannot be read: {error}")
            digest = hashlib.sha256(args.def_file.read_bytes()).hexdigest()
            if digest not in inputs.values():
                raise CheckError(f"{args.signoff_report} judged another layout than {args.def_file}")
            log(f"{args.signoff_report} judged {args.def_file}")

        # Read the technology, the cells and the layout
        dbu = def_units(args.def_file)
        layers, tech_vias = read_tech(args.tech_lef, dbu)
        macros = read_macros(args.lef, dbu)
        log(f"Reading {args.def_file}")
        design = read_def(args.def_file, layers, tech_vias)
        rails = sorted(name for name, net in design.nets.items() if net["use"] in ("POWER", "GROUND"))
        if not rails:
            raise CheckError(f"{args.def_file} has no supply net")
        log(f"Rails of {args.level}: {' '.join(rails)} ({time.time() - started:.1f} s)")

        # Check each rail, and go on to the next when one cannot be read
        for name in rails:
            path = args.ir / f"{name}.current.csv"
            try:
                if not path.is_file():
                    raise CheckError(f"{path} is missing")
                if path.stat().st_size == 0:
                    raise CheckError(f"{path} is empty")
                results[name], rail_problems = check_rail(name, path, design, layers, tech_vias, macros)
            except (CheckError, OSError, UnicodeDecodeError) as error:
                rail_problems = [f"ERROR {name}: {error}"]
            problems.extend(rail_problems)
            if rail_problems:
                failed.append(name)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        problems.append(f"ERROR {error}")

    # Write the report
    lines = [f"Current density of {args.level} at the sign-off workload", "",
             f"Layout: {args.def_file}", f"Currents: {args.ir}",
             f"Limits: DCCURRENTDENSITY AVERAGE of {args.tech_lef.name}, in mA per um of width and mA per cut, "
             f"applied as given at {LIMIT_TEMPERATURE_C} C without derating",
             "A via's ratio is its group's summed current over all of its cuts. The one-cut bound puts the "
             "largest via segment's current on a single cut.", ""]
    table = [("Rail", "Layer", "Items", "Over", "Worst ratio", "Current (mA)", "Width or cuts", "Limit",
              "On", "Location (um)", "One-cut bound")]
    for net, layer_results in results.items():
        for layer, entry in layer_results.items():
            unit = "mA/um" if layers[layer].kind == "ROUTING" else "mA/cut"
            table.append((net, layer, str(entry.items), str(entry.over), f"{entry.ratio:.4f}",
                          f"{entry.current * 1e3:.4f}", entry.size, f"{layers[layer].limit:g} {unit}", entry.on,
                          entry.at, "" if entry.bound is None else f"{entry.bound:.4f}"))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    for row in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.extend(problems)
    if failed:
        lines.append(f"Failed rails: {' '.join(failed)}")
    verdict = "CHECK FAIL" if problems else "CHECK PASS"
    lines.append(verdict)
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    for line in lines[7:]:
        log(line)
    log(f"{args.level}: {'fail' if problems else 'pass'} in {time.time() - started:.1f} s, report {args.report}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
