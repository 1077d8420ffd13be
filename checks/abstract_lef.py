#!/usr/bin/env python3
"""Holds the LEF abstract of the block to its routed DEF."""

import argparse
import math
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

from outcome import fail, verdict

NAME = "ABSTRACT LEF"
SHOWN = 20
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
BUCKET_UM = 5


class ReadError(Exception):
    pass


# geometry
# Coordinates are integers at twice the finest grid of the inputs, so that
# half widths and the centres of via arrays stay exact.

def transform(x, y, orient):
    """A point of a shape turned and mirrored by a DEF orientation about its own origin."""
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
    }[orient]


def place(rect, orient, dx, dy):
    x0, y0 = transform(rect[0], rect[1], orient)
    x1, y1 = transform(rect[2], rect[3], orient)
    return (min(x0, x1) + dx, min(y0, y1) + dy, max(x0, x1) + dx, max(y0, y1) + dy)


def subtract(pieces, cut):
    kept = []
    cx0, cy0, cx1, cy1 = cut
    for piece in pieces:
        x0, y0, x1, y1 = piece
        if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
            kept.append(piece)
            continue
        if cy0 > y0:
            kept.append((x0, y0, x1, cy0))
        if cy1 < y1:
            kept.append((x0, cy1, x1, y1))
        low, high = max(y0, cy0), min(y1, cy1)
        if cx0 > x0:
            kept.append((x0, low, cx0, high))
        if cx1 < x1:
            kept.append((cx1, low, x1, high))
    return kept


class Cover:
    """Union of rectangles on one layer, some of them owned by a net, with a coarse bucket index."""

    def __init__(self, bucket):
        self.bucket = bucket
        self.cells = {}

    def add(self, rect, net=None):
        size = self.bucket
        entry = (rect, net)
        for i in range(rect[0] // size, (rect[2] - 1) // size + 1):
            for j in range(rect[1] // size, (rect[3] - 1) // size + 1):
                self.cells.setdefault((i, j), []).append(entry)

    def covers(self, rect, net=None):
        size = self.bucket
        i0, j0 = rect[0] // size, rect[1] // size
        i1, j1 = (rect[2] - 1) // size, (rect[3] - 1) // size
        if i0 == i1 and j0 == j1:
            candidates = self.cells.get((i0, j0), ())
        else:
            found = {}
            for i in range(i0, i1 + 1):
                for j in range(j0, j1 + 1):
                    for entry in self.cells.get((i, j), ()):
                        found[id(entry)] = entry
            candidates = list(found.values())
        usable = [box for box, owner in candidates if owner is None or owner == net]
        for box in usable:
            if box[0] <= rect[0] and box[1] <= rect[1] and box[2] >= rect[2] and box[3] >= rect[3]:
                return True
        rest = [rect]
        for box in usable:
            rest = subtract(rest, box)
            if not rest:
                return True
        return False


# LEF

def lef_tokens(path):
    """Tokens of a LEF file with their line numbers; comments dropped, quoted strings kept whole."""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise ReadError(f"missing input {path} ({error.strerror})")
    tokens = []
    number = 1
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char == "\n":
            number += 1
            position += 1
        elif char.isspace():
            position += 1
        elif char == "#":
            end = text.find("\n", position)
            position = length if end < 0 else end
        elif char == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise ReadError(f"{path}:{number}: unclosed string")
            tokens.append((text[position:end + 1], number))
            number += text.count("\n", position, end)
            position = end + 1
        else:
            end = position
            while end < length and not text[end].isspace():
                end += 1
            word = text[position:end]
            if word.endswith(";") and len(word) > 1:
                tokens.append((word[:-1], number))
                tokens.append((";", number))
            else:
                tokens.append((word, number))
            position = end
    return tokens


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.index = 0

    def where(self):
        number = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        return f"{self.path}:{number}"

    def next(self):
        if self.index >= len(self.tokens):
            raise ReadError(f"{self.path}: ends inside a statement")
        token = self.tokens[self.index][0]
        self.index += 1
        return token

    def statement(self):
        """Tokens up to the next semicolon."""
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def block(self, name):
        """Statements up to END name."""
        while True:
            if self.next() == "END":
                if self.next() != name:
                    raise ReadError(f"{self.where()}: {name} ends badly")
                return
            self.index -= 1
            yield self.statement()

    def skip_block(self, name):
        while True:
            token = self.next()
            if token == "END":
                if self.index < len(self.tokens) and self.tokens[self.index][0] == name:
                    self.index += 1
                    return

    def number(self, text):
        try:
            return Decimal(text)
        except InvalidOperation:
            raise ReadError(f"{self.where()}: '{text}' is not a number")


def read_tech(path):
    """Layer order, types and default widths, and the fixed vias, of a technology LEF."""
    reader = LefReader(path)
    layers = []
    types = {}
    widths = {}
    vias = {}
    units = None
    while reader.index < len(reader.tokens):
        token = reader.next()
        if token == "LAYER":
            name = reader.next()
            layers.append(name)
            for words in reader.block(name):
                if words[0] == "TYPE":
                    types[name] = words[1]
                elif words[0] == "WIDTH" and len(words) == 2:
                    widths[name] = reader.number(words[1])
        elif token == "VIA":
            name = reader.next()
            if reader.index < len(reader.tokens) and reader.tokens[reader.index][0].upper() == "DEFAULT":
                reader.index += 1
            shapes = []
            layer = None
            for words in reader.block(name):
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    values = words[3:] if words[1] == "MASK" else words[1:]
                    if len(values) != 4 or layer is None:
                        raise ReadError(f"{reader.where()}: via {name} has a RECT that cannot be read")
                    shapes.append((layer, [reader.number(value) for value in values]))
                elif words[0] in ("VIARULE", "POLYGON"):
                    raise ReadError(f"{reader.where()}: via {name} uses {words[0]}, which this check does not read")
            vias[name] = shapes
        elif token == "UNITS":
            for words in reader.block("UNITS"):
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(words[2])
        elif token == "PROPERTYDEFINITIONS":
            reader.skip_block(token)
        elif token in ("VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"):
            reader.skip_block(reader.next())
        elif token == "END":
            if reader.next() == "LIBRARY":
                break
        else:
            reader.index -= 1
            reader.statement()
    if not layers:
        raise ReadError(f"{path}: no LAYER section")
    return {"layers": layers, "types": types, "widths": widths, "vias": vias, "units": units}


def read_macros(path):
    """MACRO blocks: size, class, pins with direction, use and shapes, and obstructions."""
    reader = LefReader(path)
    macros = {}
    units = None
    while reader.index < len(reader.tokens):
        token = reader.next()
        if token == "MACRO":
            name = reader.next()
            macro = {"size": None, "origin": (Decimal(0), Decimal(0)), "class": None, "pins": {}, "obs": []}
            while True:
                first = reader.next()
                if first == "END":
                    if reader.next() != name:
                        raise ReadError(f"{reader.where()}: macro {name} ends badly")
                    break
                if first == "PIN":
                    pin_name = reader.next()
                    pin = {"direction": None, "use": None, "shapes": []}
                    while True:
                        word = reader.next()
                        if word == "END":
                            if reader.next() != pin_name:
                                raise ReadError(f"{reader.where()}: pin {pin_name} ends badly")
                            break
                        if word == "PORT":
                            pin["shapes"] += read_geometry(reader, name)
                            continue
                        reader.index -= 1
                        words = reader.statement()
                        if words[0] == "DIRECTION":
                            pin["direction"] = words[1]
                        elif words[0] == "USE":
                            pin["use"] = words[1]
                    macro["pins"][pin_name] = pin
                elif first == "OBS":
                    macro["obs"] += read_geometry(reader, name)
                else:
                    reader.index -= 1
                    words = reader.statement()
                    if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                        macro["size"] = (reader.number(words[1]), reader.number(words[3]))
                    elif words[0] == "ORIGIN" and len(words) == 3:
                        macro["origin"] = (reader.number(words[1]), reader.number(words[2]))
                    elif words[0] == "CLASS":
                        macro["class"] = " ".join(words[1:])
            macros[name] = macro
        elif token == "UNITS":
            for words in reader.block("UNITS"):
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(words[2])
        elif token == "PROPERTYDEFINITIONS":
            reader.skip_block(token)
        elif token in ("SITE", "VIA", "VIARULE", "LAYER", "NONDEFAULTRULE"):
            reader.skip_block(reader.next())
        elif token == "END":
            if reader.next() == "LIBRARY":
                break
        else:
            reader.index -= 1
            reader.statement()
    return macros, units


def read_geometry(reader, macro):
    """LAYER and RECT statements up to END; anything else in a port or an obstruction is refused."""
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        reader.index -= 1
        words = reader.statement()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise ReadError(f"{reader.where()}: a RECT of {macro} cannot be read")
            shapes.append((layer, tuple(reader.number(value) for value in values)))
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            shapes.append((layer, None, words[0], reader.where()))
        elif words[0] not in ("WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING"):
            raise ReadError(f"{reader.where()}: '{' '.join(words)}' cannot be read in a shape list of {macro}")


# DEF

def def_statements(path, sections):
    """Streams the DEF: header statements, then the statements of the named sections, as token lists."""
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise ReadError(f"missing input {path} ({error.strerror})")
    section = None
    words = []
    start = 0
    with handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if not words and tokens[0] in sections and (len(tokens) == 1 or tokens[1].isdigit()):
                    section = tokens[0]
                    yield ("begin", section, number)
                    continue
                if not words and tokens[0] == "END" and len(tokens) == 2 and tokens[1] in ("DESIGN",):
                    yield ("end_design", None, number)
                    continue
                if not words and tokens[0] == "END":
                    continue
                if not words:
                    start = number
                words.extend(tokens)
                if words[-1].endswith(";"):
                    yield ("header", words, start)
                    words = []
                continue
            if not words and tokens[0] == "END" and len(tokens) == 2 and tokens[1] == section:
                yield ("end", section, number)
                section = None
                continue
            if not words:
                start = number
            words.extend(tokens)
            if words[-1] == ";" or words[-1].endswith(";"):
                if words[-1] != ";":
                    words[-1] = words[-1][:-1]
                    words.append(";")
                yield (section, words, start)
                words = []
    if words:
        raise ReadError(f"{path}:{start}: the file ends inside a statement")


class Design:
    """The parts of a routed DEF that the abstract must match, at the check's own scale."""

    def __init__(self, path, tech, scale_of, obstruction_layers, supply_layer, report, on_pin):
        self.path = path
        self.tech = tech
        self.scale_of = scale_of
        self.layers = set(obstruction_layers)
        self.supply_layer = supply_layer
        self.report = report
        self.on_pin = on_pin
        self.units = None
        self.factor = None
        self.die = None
        self.vias = {}
        self.rules = {}
        self.pins = {}
        self.components = []
        self.supply_straps = {}
        self.supply_shapes = {}
        self.sections = set()
        self.counts = {}
        self.metals = {}
        self.widths = {}

    def coordinate(self, text, line):
        try:
            return int(text) * self.factor
        except ValueError:
            raise ReadError(f"{self.path}:{line}: '{text}' is not a coordinate")

    def read(self):
        for kind, words, line in def_statements(self.path, {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}):
            if kind == "begin":
                self.sections.add(words)
                if self.factor is None or self.die is None:
                    raise ReadError(f"{self.path}:{line}: {words} comes before UNITS and DIEAREA")
                continue
            if kind in ("end", "end_design"):
                continue
            if kind == "header":
                self.header(words, line)
            elif words[0] != "-":
                raise ReadError(f"{self.path}:{line}: a {kind} statement must start with '-'")
            elif kind == "VIAS":
                self.via(words, line)
            elif kind == "NONDEFAULTRULES":
                self.rule(words, line)
            elif kind == "COMPONENTS":
                self.component(words, line)
            elif kind == "PINS":
                self.pin(words, line)
            elif kind == "SPECIALNETS":
                self.net(words, line, special=True)
            elif kind == "NETS":
                self.net(words, line, special=False)
        for section in ("PINS", "NETS", "SPECIALNETS", "COMPONENTS"):
            if section not in self.sections:
                raise ReadError(f"{self.path} has no {section} section")
        if self.die is None:
            raise ReadError(f"{self.path} has no DIEAREA")

    def header(self, words, line):
        if words[0] == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4:
                raise ReadError(f"{self.path}:{line}: UNITS cannot be read")
            self.units = int(words[3].rstrip(";"))
            self.factor = self.scale_of(self.units)
        elif words[0] == "DIEAREA":
            if self.factor is None:
                raise ReadError(f"{self.path}:{line}: DIEAREA comes before UNITS")
            points = self.points(words[1:], line)
            if len(points) < 2:
                raise ReadError(f"{self.path}:{line}: DIEAREA cannot be read")
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            if len(points) > 2 and len(points) != 4:
                raise ReadError(f"{self.path}:{line}: a DIEAREA that is not a rectangle")
            self.die = (min(xs), min(ys), max(xs), max(ys))

    def points(self, words, line):
        points = []
        index = 0
        while index < len(words):
            if words[index] in (";", ""):
                index += 1
                continue
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise ReadError(f"{self.path}:{line}: a point cannot be read")
            points.append((self.coordinate(words[index + 1], line), self.coordinate(words[index + 2], line)))
            index += 4
        return points

    def via(self, words, line):
        name = words[1]
        values = {}
        shapes = []
        index = 2
        while words[index] != ";":
            if words[index] != "+":
                raise ReadError(f"{self.path}:{line}: via {name} cannot be read at '{words[index]}'")
            key = words[index + 1]
            index += 2
            if key == "RECT":
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                corner = self.points(words[index:index + 8], line)
                shapes.append((layer, (min(corner[0][0], corner[1][0]), min(corner[0][1], corner[1][1]),
                                       max(corner[0][0], corner[1][0]), max(corner[0][1], corner[1][1]))))
                index += 8
            elif key == "POLYGON":
                raise ReadError(f"{self.path}:{line}: via {name} has a POLYGON, which this check does not read")
            else:
                end = index
                while words[end] not in ("+", ";"):
                    end += 1
                values[key] = words[index:end]
                index = end
        if "VIARULE" in values:
            shapes = self.generated_via(name, values, line)
        if not shapes:
            raise ReadError(f"{self.path}:{line}: via {name} has no shapes")
        self.vias[name] = shapes

    def generated_via(self, name, values, line):
        try:
            number = [self.coordinate(text, line) for text in values["CUTSIZE"] + values["CUTSPACING"] + values["ENCLOSURE"]]
            bottom, cut, top = values["LAYERS"]
        except (KeyError, ValueError):
            raise ReadError(f"{self.path}:{line}: via {name} lacks a value of its rule")
        if "PATTERN" in values:
            raise ReadError(f"{self.path}:{line}: via {name} has a cut PATTERN, which this check does not read")
        cut_width, cut_height, space_x, space_y, bottom_x, bottom_y, top_x, top_y = number
        rows, columns = (int(text) for text in values.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (self.coordinate(text, line) for text in values.get("ORIGIN", ["0", "0"]))
        offsets = [self.coordinate(text, line) for text in values.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_width + (columns - 1) * space_x
        height = rows * cut_height + (rows - 1) * space_y
        shapes = []
        for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                             (top, top_x, top_y, offsets[2], offsets[3])):
            centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
            shapes.append((layer, (centre_x - width // 2 - enclose_x, centre_y - height // 2 - enclose_y,
                                   centre_x + width // 2 + enclose_x, centre_y + height // 2 + enclose_y)))
        shapes.append((cut, (origin_x - width // 2, origin_y - height // 2, origin_x + width // 2, origin_y + height // 2)))
        return shapes

    def rule(self, words, line):
        name = words[1]
        widths = {}
        index = 2
        while words[index] != ";":
            if words[index] == "+" and words[index + 1] == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] not in ("+", ";"):
                    if words[index] == "WIDTH":
                        widths[layer] = self.coordinate(words[index + 1], line)
                        index += 2
                    else:
                        index += 2
            else:
                index += 1
        self.rules[name] = widths

    def component(self, words, line):
        name, master = words[1], words[2]
        for index in range(3, len(words) - 5):
            if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise ReadError(f"{self.path}:{line}: the placement of {name} cannot be read")
                x = self.coordinate(words[index + 3], line)
                y = self.coordinate(words[index + 4], line)
                self.components.append((name, master, x, y, words[index + 6]))
                return

    def pin(self, words, line):
        name = words[1].replace("\\", "")
        pin = {"net": None, "direction": None, "use": None, "shapes": [], "special": False, "line": line}
        ports = [[]]
        placed = []
        index = 2
        while index < len(words) and words[index] != ";":
            if words[index] != "+":
                raise ReadError(f"{self.path}:{line}: pin {name} cannot be read at '{words[index]}'")
            key = words[index + 1]
            index += 2
            if key == "NET":
                pin["net"] = words[index].replace("\\", "")
                index += 1
            elif key == "SPECIAL":
                pin["special"] = True
            elif key == "DIRECTION":
                pin["direction"] = words[index]
                index += 1
            elif key == "USE":
                pin["use"] = words[index]
                index += 1
            elif key == "PORT":
                if ports[-1] or len(placed) == len(ports):
                    ports.append([])
            elif key == "LAYER":
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                corner = self.points(words[index:index + 8], line)
                index += 8
                ports[-1].append((layer, (min(corner[0][0], corner[1][0]), min(corner[0][1], corner[1][1]),
                                          max(corner[0][0], corner[1][0]), max(corner[0][1], corner[1][1]))))
            elif key in ("PLACED", "FIXED", "COVER"):
                point = self.points(words[index:index + 4], line)[0]
                orient = words[index + 4]
                if orient not in ORIENTATIONS:
                    raise ReadError(f"{self.path}:{line}: pin {name} has the orientation '{orient}'")
                while len(placed) < len(ports) - 1:
                    placed.append(None)
                placed.append((point, orient))
                index += 5
            elif key in ("POLYGON", "VIA"):
                raise ReadError(f"{self.path}:{line}: pin {name} has a {key} shape, which this check does not read")
            else:
                while index < len(words) and words[index] not in ("+", ";"):
                    index += 1
        for number, shapes in enumerate(ports):
            if not shapes:
                continue
            if number >= len(placed) or placed[number] is None:
                raise ReadError(f"{self.path}:{line}: pin {name} has shapes but no placement")
            (x, y), orient = placed[number]
            for layer, rect in shapes:
                pin["shapes"].append((layer, place(rect, orient, x, y)))
        self.pins[name] = pin
        self.on_pin(name, pin)

    def net(self, words, line, special):
        name = words[1].replace("\\", "")
        index = 2
        while index < len(words) and words[index] == "(":
            while words[index] != ")":
                index += 1
            index += 1
        rule = None
        wirings = []
        while index < len(words) and words[index] != ";":
            if words[index] != "+":
                raise ReadError(f"{self.path}:{line}: net {name} cannot be read at '{words[index]}'")
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                if key == "SHIELD":
                    index += 1
                end = index
                while words[end] != ";":
                    if words[end] == "+" and words[end + 1] not in ("SHAPE", "STYLE", "MASK"):
                        break
                    end += 1
                wirings.append(words[index:end])
                index = end
            elif key in ("RECT", "POLYGON", "VIA") and special:
                end = index
                while words[end] not in ("+", ";"):
                    end += 1
                wirings.append([key] + words[index:end])
                index = end
            elif key == "NONDEFAULTRULE":
                rule = words[index]
                index += 1
            elif key == "SUBNET":
                raise ReadError(f"{self.path}:{line}: net {name} has a SUBNET, which this check does not read")
            else:
                while index < len(words) and words[index] not in ("+", ";"):
                    index += 1
        for wiring in wirings:
            if wiring and wiring[0] in ("RECT", "POLYGON", "VIA"):
                self.special_shape(name, wiring, line)
            elif special:
                self.special_wiring(name, wiring, line)
            else:
                self.regular_wiring(name, wiring, rule, line)

    def shape(self, net, layer, rect, special, via=False):
        if special and layer == self.supply_layer:
            self.supply_shapes.setdefault(net, []).append(rect)
            if not via:
                self.supply_straps.setdefault(net, []).append(rect)
        if layer in self.layers:
            self.counts[layer] = self.counts.get(layer, 0) + 1
            self.report(net, layer, rect, special)

    def place_via(self, net, name, x, y, orient, special, line):
        shapes = self.vias.get(name) or self.tech_via(name, line)
        for layer, rect in shapes:
            if orient == "N":
                self.shape(net, layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), special, via=True)
            else:
                self.shape(net, layer, place(rect, orient, x, y), special, via=True)
        return shapes

    def tech_via(self, name, line):
        if name not in self.tech["vias"]:
            raise ReadError(f"{self.path}:{line}: via {name} is defined neither in the DEF nor in the technology LEF")
        shapes = [(layer, tuple(self.tech["scale"](value) for value in values)) for layer, values in self.tech["vias"][name]]
        self.vias[name] = shapes
        return shapes

    def via_layers(self, name, shapes):
        if name not in self.metals:
            self.metals[name] = [layer for layer, _ in shapes if self.tech["types"].get(layer) == "ROUTING"]
        return self.metals[name]

    def width(self, layer):
        if layer not in self.widths:
            self.widths[layer] = self.tech["width_of"](layer)
        return self.widths[layer]

    def segment(self, net, layer, start, end, width, special):
        (x0, y0, e0), (x1, y1, e1) = start, end
        half = width // 2
        if y0 == y1:
            if x0 > x1:
                x0, x1, e0, e1 = x1, x0, e1, e0
            rect = (x0 - e0, y0 - half, x1 + e1, y0 + half)
        elif x0 == x1:
            if y0 > y1:
                y0, y1, e0, e1 = y1, y0, e1, e0
            rect = (x0 - half, y0 - e0, x0 + half, y1 + e1)
        else:
            raise ReadError(f"{self.path}: net {net} has a diagonal wire on {layer}")
        if width:
            self.shape(net, layer, rect, special)

    def regular_wiring(self, net, words, rule, line):
        index = 0
        while index < len(words):
            layer = words[index]
            index += 1
            width = self.width(layer)
            if rule is not None:
                if rule not in self.rules:
                    raise ReadError(f"{self.path}:{line}: net {net} names the unknown rule {rule}")
                width = self.rules[rule].get(layer, width)
            default_width = self.width(layer)
            if words[index] == "TAPER":
                width = default_width
                index += 1
            elif words[index] == "TAPERRULE":
                width = self.rules.get(words[index + 1], {}).get(layer, default_width)
                index += 2
            if words[index] == "STYLE":
                raise ReadError(f"{self.path}:{line}: net {net} has a wire STYLE, which this check does not read")
            last = None
            while index < len(words) and words[index] != "NEW":
                word = words[index]
                if word == "(":
                    x = last[0] if words[index + 1] == "*" else self.coordinate(words[index + 1], line)
                    y = last[1] if words[index + 2] == "*" else self.coordinate(words[index + 2], line)
                    if words[index + 3] == ")":
                        point = (x, y, width // 2)
                        index += 4
                    else:
                        point = (x, y, self.coordinate(words[index + 3], line))
                        index += 5
                    if last is not None and last[2] is not None:
                        self.segment(net, layer, last, point, width, False)
                    last = point
                elif word == "RECT":
                    corner = [self.coordinate(text, line) for text in words[index + 2:index + 6]]
                    self.shape(net, layer, (last[0] + min(corner[0], corner[2]), last[1] + min(corner[1], corner[3]),
                                            last[0] + max(corner[0], corner[2]), last[1] + max(corner[1], corner[3])), False)
                    index += 7
                elif word == "VIRTUAL":
                    last = (self.coordinate(words[index + 2], line), self.coordinate(words[index + 3], line), width // 2)
                    index += 5
                elif word == "MASK":
                    index += 2
                else:
                    orient = "N"
                    step = 1
                    if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                        orient = words[index + 1]
                        step = 2
                    shapes = self.place_via(net, word, last[0], last[1], orient, False, line)
                    index += step
                    metals = self.via_layers(word, shapes)
                    if layer in metals and len(metals) == 2:
                        layer = metals[1] if metals[0] == layer else metals[0]
                    elif metals:
                        raise ReadError(f"{self.path}:{line}: net {net} drops via {word} on {layer}, which it does not touch")
                    width = self.width(layer)
                    if rule is not None:
                        width = self.rules[rule].get(layer, width)
                    last = (last[0], last[1], width // 2)
            index += 1

    def special_wiring(self, net, words, line):
        index = 0
        while index < len(words):
            layer = words[index]
            width = self.coordinate(words[index + 1], line)
            index += 2
            while index < len(words) and words[index] == "+":
                if words[index + 1] == "STYLE":
                    raise ReadError(f"{self.path}:{line}: net {net} has a wire STYLE, which this check does not read")
                index += 3
            last = None
            while index < len(words) and words[index] != "NEW":
                word = words[index]
                if word == "(":
                    x = last[0] if words[index + 1] == "*" else self.coordinate(words[index + 1], line)
                    y = last[1] if words[index + 2] == "*" else self.coordinate(words[index + 2], line)
                    if words[index + 3] == ")":
                        point = (x, y, 0)
                        index += 4
                    else:
                        point = (x, y, self.coordinate(words[index + 3], line))
                        index += 5
                    if last is not None:
                        self.segment(net, layer, last, point, width, True)
                    last = point
                elif word == "MASK":
                    index += 2
                else:
                    orient = "N"
                    step = 1
                    if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                        orient = words[index + 1]
                        step = 2
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    if index + step < len(words) and words[index + step] == "DO":
                        base = index + step
                        columns, rows = int(words[base + 1]), int(words[base + 3])
                        step_x, step_y = self.coordinate(words[base + 5], line), self.coordinate(words[base + 6], line)
                        step += 7
                    for column in range(columns):
                        for row in range(rows):
                            self.place_via(net, word, last[0] + column * step_x, last[1] + row * step_y, orient, True, line)
                    index += step
            index += 1

    def special_shape(self, net, words, line):
        kind = words[0]
        if kind != "RECT":
            raise ReadError(f"{self.path}:{line}: net {net} has a special {kind}, which this check does not read")
        index = 2
        if words[index] == "+" and words[index + 1] == "MASK":
            index += 3
        corner = self.points(words[index:index + 8], line)
        self.shape(net, words[1], (min(corner[0][0], corner[1][0]), min(corner[0][1], corner[1][1]),
                                   max(corner[0][0], corner[1][0]), max(corner[0][1], corner[1][1])), True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="LEF abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for layer widths and fixed vias")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEF of the standard cells and macros")
    parser.add_argument("--supply-layer", required=True, help="layer of the supply pins (M9)")
    arguments = parser.parse_args()

    failures = []
    shown = {}

    def check(ok, rule, text):
        if ok:
            print(f"PASS {rule}: {text}")
            return
        shown[rule] = shown.get(rule, 0) + 1
        if rule not in failures:
            failures.append(rule)
        if shown[rule] <= SHOWN:
            print(f"FAIL {rule}: {text}")

    try:
        tech = read_tech(arguments.tech_lef)
        macros, lef_units = read_macros(arguments.lef)
        if len(macros) != 1:
            raise ReadError(f"{arguments.lef} holds {len(macros)} macros where one is expected")
        design_name, abstract = next(iter(macros.items()))
        if abstract["size"] is None:
            raise ReadError(f"{arguments.lef}: macro {design_name} has no SIZE")
        if not abstract["pins"]:
            raise ReadError(f"{arguments.lef}: macro {design_name} has no PIN")
        if not abstract["obs"]:
            raise ReadError(f"{arguments.lef}: macro {design_name} has no OBS")
        for shape in [shape for pin in abstract["pins"].values() for shape in pin["shapes"]] + abstract["obs"]:
            if len(shape) > 2:
                raise ReadError(f"{shape[3]}: a {shape[2]} in the abstract, which this check does not read")
        cells = {}
        for path in arguments.cell_lef:
            found, _ = read_macros(path)
            cells.update(found)
    except ReadError as error:
        fail(NAME, str(error))

    routing = [layer for layer in tech["layers"] if tech["types"].get(layer) == "ROUTING"]
    if arguments.supply_layer not in routing:
        fail(NAME, f"{arguments.supply_layer} is no routing layer of {arguments.tech_lef}")
    covered_layers = routing[:routing.index(arguments.supply_layer)]

    # One grid for all inputs: the DEF's units are read later, so the scale is
    # set for 1000 and 4000 per micron and every LEF in use.
    grids = [1000, 4000] + [units for units in (lef_units, tech["units"]) if units]
    scale = 2 * math.lcm(*grids)

    def from_microns(value):
        scaled = value * scale
        if scaled != scaled.to_integral_value():
            raise ReadError(f"{value} um lies off the {1 / Decimal(scale)} um grid")
        return int(scaled)

    tech["scale"] = from_microns

    def width_of(layer):
        if layer not in tech["widths"]:
            raise ReadError(f"{arguments.tech_lef} gives no WIDTH for {layer}")
        return from_microns(tech["widths"][layer])

    tech["width_of"] = width_of

    # Both sides are compared with the lower left corner of the block at 0 0:
    # the abstract's shapes are moved by its ORIGIN and the DEF's by the
    # corner of its DIEAREA.
    try:
        size = tuple(from_microns(value) for value in abstract["size"])
        origin = tuple(from_microns(value) for value in abstract["origin"])

        def lef_rect(rect):
            x0, y0, x1, y1 = (from_microns(value) for value in rect)
            return (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])

        lef_pins = {}
        for name, pin in abstract["pins"].items():
            lef_pins[name] = {"direction": pin["direction"], "use": pin["use"],
                              "shapes": [(layer, lef_rect(rect)) for layer, rect in pin["shapes"]]}
        lef_obs = {}
        for layer, rect in abstract["obs"]:
            lef_obs.setdefault(layer, []).append(lef_rect(rect))
    except ReadError as error:
        fail(NAME, f"{arguments.lef}: {error}")

    def block_rect(rect):
        x, y = design.die[0], design.die[1]
        return (rect[0] - x, rect[1] - y, rect[2] - x, rect[3] - y)

    # The DEF is read once, and each routed shape is tested as it streams by,
    # so the obstruction index is built from the LEF before the DEF is read.
    bucket = BUCKET_UM * scale
    covers = {layer: Cover(bucket) for layer in covered_layers}
    for layer, rects in lef_obs.items():
        if layer in covers:
            for rect in rects:
                covers[layer].add(rect)
    uncovered = {}

    def report(net, layer, rect, special):
        owner = None if special else net
        rect = block_rect(rect)
        if not covers[layer].covers(rect, owner):
            found = uncovered.setdefault(layer, [0, []])
            found[0] += 1
            if len(found[1]) < SHOWN:
                found[1].append((net, rect))

    def scale_of(units):
        if scale % units:
            raise ReadError(f"{arguments.def_file}: DISTANCE MICRONS {units} is not one of 1000 and 4000 or a divisor")
        return scale // units

    # A DEF lists its pins before its nets, and each pin of the abstract
    # covers the wires of its own net, so it joins the index as the DEF's pin
    # of that name is read.
    def index_pin(name, pin):
        if name in lef_pins and pin["net"]:
            for layer, rect in lef_pins[name]["shapes"]:
                if layer in covers:
                    covers[layer].add(rect, pin["net"])

    design = Design(arguments.def_file, tech, scale_of, covered_layers, arguments.supply_layer, report, index_pin)
    try:
        design.read()
    except ReadError as error:
        fail(NAME, str(error))
    except (IndexError, ValueError, TypeError) as error:
        fail(NAME, f"{arguments.def_file}: a statement cannot be read ({error})")

    die = design.die
    check(size == (die[2] - die[0], die[3] - die[1]), "outline",
          f"SIZE {size[0] / scale} BY {size[1] / scale} um against the DIEAREA {(die[2] - die[0]) / scale} by {(die[3] - die[1]) / scale} um")

    # pins
    def_names = set(design.pins)
    lef_names = set(lef_pins)
    for name in sorted(def_names - lef_names):
        check(False, "pins/names", f"{name} is a pin of the DEF and missing from the abstract")
    for name in sorted(lef_names - def_names):
        check(False, "pins/names", f"{name} is a pin of the abstract and not of the DEF")
    if def_names == lef_names:
        check(True, "pins/names", f"{len(def_names)} pins in both")

    supply_pins = {name for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")}
    mismatched = 0
    for name in sorted(def_names & lef_names):
        def_pin, lef_pin = design.pins[name], lef_pins[name]
        if def_pin["direction"] != lef_pin["direction"]:
            check(False, "pins/directions", f"{name} is {def_pin['direction']} in the DEF and {lef_pin['direction']} in the abstract")
            mismatched += 1
    if not mismatched:
        check(True, "pins/directions", f"{len(def_names & lef_names)} pins agree")

    matched = 0
    for name in sorted((def_names & lef_names) - supply_pins):
        def_shapes = sorted((layer, block_rect(rect)) for layer, rect in design.pins[name]["shapes"])
        lef_shapes = sorted(lef_pins[name]["shapes"])
        if def_shapes != lef_shapes:
            text = ", ".join(f"{layer} {tuple(value / scale for value in rect)}" for layer, rect in lef_shapes)
            want = ", ".join(f"{layer} {tuple(value / scale for value in rect)}" for layer, rect in def_shapes)
            check(False, "pins/shapes", f"{name} is {text or 'without shapes'} in the abstract and {want or 'without shapes'} in the DEF")
        else:
            matched += 1
    if "pins/shapes" not in failures:
        check(True, "pins/shapes", f"{matched} signal pins with equal layers and rectangles")

    for name in sorted(lef_names, key=lambda name: (name in supply_pins, name)):
        blocked = sorted({layer for layer, rect in lef_pins[name]["shapes"] for box in lef_obs.get(layer, ())
                          if box[0] < rect[2] and box[2] > rect[0] and box[1] < rect[3] and box[3] > rect[1]})
        if blocked:
            check(False, "pins/clear", f"an obstruction on {', '.join(blocked)} overlaps pin {name}, which the top could then not reach")
    if "pins/clear" not in failures:
        check(True, "pins/clear", f"no obstruction overlaps any of the {len(lef_names)} pins")

    # supply pins against the special nets
    supplies = sorted(supply_pins)
    if not supplies:
        check(False, "supply", "the DEF has no supply pins")
    for name in supplies:
        net = design.pins[name]["net"] or name
        straps = sorted(set(block_rect(rect) for rect in design.supply_straps.get(net, [])))
        lef_shapes = lef_pins.get(name, {"shapes": []})["shapes"]
        wrong_layer = [layer for layer, _ in lef_shapes if layer != arguments.supply_layer]
        lef_straps = sorted(set(rect for layer, rect in lef_shapes if layer == arguments.supply_layer))
        if not straps:
            check(False, f"supply/{name}", f"the DEF's net {net} has no wires on {arguments.supply_layer}")
            continue
        if wrong_layer:
            check(False, f"supply/{name}", f"{name} has pin shapes on {', '.join(sorted(set(wrong_layer)))}, not only on {arguments.supply_layer}")
        missing = [rect for rect in straps if rect not in set(lef_straps)]
        extra = [rect for rect in lef_straps if rect not in set(straps)]
        for rect in missing:
            check(False, f"supply/{name}", f"strap {tuple(value / scale for value in rect)} of {net} is no pin shape of the abstract")
        for rect in extra:
            check(False, f"supply/{name}", f"pin shape {tuple(value / scale for value in rect)} is no strap of {net} in the DEF")
        supply_cover = Cover(bucket)
        for rect in lef_straps:
            supply_cover.add(rect)
        loose = [rect for rect in map(block_rect, design.supply_shapes.get(net, [])) if not supply_cover.covers(rect)]
        for rect in loose:
            check(False, f"supply/{name}", f"a via of {net} on {arguments.supply_layer} at {tuple(value / scale for value in rect)} lies outside its pin shapes")
        if not (missing or extra or loose or wrong_layer):
            check(True, f"supply/{name}", f"{len(straps)} straps on {arguments.supply_layer} equal the pin shapes, "
                                          f"and {len(design.supply_shapes.get(net, []))} shapes of {net} there lie within them")
    blocked = [rect for rect in lef_obs.get(arguments.supply_layer, ())]
    if blocked:
        check(False, "supply/clear", f"the abstract has obstructions on {arguments.supply_layer}, the layer of the supply pins")

    # obstructions
    for layer in covered_layers:
        count, missed = uncovered.get(layer, [0, []])
        for net, rect in missed:
            check(False, f"obstructions/{layer}", f"a shape of {net} at {tuple(value / scale for value in rect)} um lies outside the obstructions")
        shown[f"obstructions/{layer}"] = count
        if not count:
            check(True, f"obstructions/{layer}", f"{design.counts.get(layer, 0)} routed shapes covered "
                                                 f"by {len(lef_obs.get(layer, []))} obstructions")

    outside = 0
    placed = 0
    for name, master, x, y, orient in design.components:
        cell = cells.get(master)
        if cell is None or cell["size"] is None:
            check(False, "obstructions/cells", f"no LEF size for {master} ({name})")
            continue
        width, height = (from_microns(value) for value in cell["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outline = block_rect((x, y, x + width, y + height))
        layers = {shape[0] for pin in cell["pins"].values() for shape in pin["shapes"]} | {shape[0] for shape in cell["obs"]}
        placed += 1
        for layer in sorted(layers & set(covered_layers)):
            if not covers[layer].covers(outline):
                outside += 1
                check(False, "obstructions/cells", f"{name} ({master}) has {layer} shapes outside the obstructions")
    if not outside and placed:
        check(True, "obstructions/cells", f"{placed} placed cells and macros lie within the obstructions of their layers")
    if not placed:
        check(False, "obstructions/cells", "the DEF places no components")

    for rule, count in shown.items():
        if count > SHOWN:
            print(f"FAIL {rule}: {count - SHOWN} more failures of this rule")
    shapes = sum(design.counts.values())
    return verdict(NAME, failures, f"{len(lef_names)} pins, {shapes} routed shapes on {covered_layers[0]} to {covered_layers[-1]}, "
                                   f"{len(design.components)} components")


if __name__ == "__main__":
    sys.exit(main())
