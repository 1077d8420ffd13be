#!/usr/bin/env python3
"""Writes the block's pins, edge by edge, from a DEF as reStructuredText tables."""

import argparse
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
    "FW": lambda x, y: (y, x),
}
EDGES = ("north", "east", "south", "west")
BUS = re.compile(r"^(.+)\[(\d+)\]$")


def stop(text):
    sys.exit(f"pin_table: {text}")


def read_pins(path):
    """Database units, die box and the statements of the PINS section, read up to its end."""
    units = None
    die = None
    statements = []
    count = None
    inside = False
    current = ""
    try:
        source = open(path, errors="replace")
    except OSError as error:
        stop(f"cannot read {path} ({error.strerror})")
    with source:
        for line in source:
            if not inside:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if found:
                    units = int(found[1])
                found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
                if found:
                    die = tuple(int(value) for value in found.groups())
                elif line.startswith("DIEAREA"):
                    stop(f"cannot read the die area '{line.strip()}' (only a rectangle is read)")
                found = re.match(r"PINS\s+(\d+)\s*;", line)
                if found:
                    count = int(found[1])
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            current += " " + line.strip()
            if current.rstrip().endswith(";"):
                statements.append(current.strip())
                current = ""
        else:
            stop(f"{path} has no complete PINS section")
    if units is None:
        stop(f"{path} has no UNITS DISTANCE MICRONS line ahead of its pins")
    if die is None:
        stop(f"{path} has no DIEAREA ahead of its pins")
    if current.strip():
        stop(f"unterminated pin statement '{current.strip()[:60]}'")
    if len(statements) != count:
        stop(f"{path} lists {len(statements)} pins where its PINS header says {count}")
    return units, die, statements


def parse_pin(statement):
    """Name, direction, use and the absolute shapes (layer, box) of one pin statement."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").rstrip(";").split()
    if len(tokens) < 2 or tokens[0] != "-":
        stop(f"cannot read pin statement '{statement[:60]}'")
    name = tokens[1]
    direction = None
    use = "SIGNAL"
    ports = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
            continue
        if token in ("NET", "DIRECTION", "USE"):
            if index + 1 >= len(tokens):
                stop(f"{name}: {token} without a value")
            if token == "DIRECTION":
                direction = tokens[index + 1]
            elif token == "USE":
                use = tokens[index + 1]
            index += 2
        elif token == "SPECIAL":
            index += 1
        elif token == "PORT":
            ports.append({"shapes": [], "place": None})
            index += 1
        elif token == "LAYER":
            found = re.match(r"(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", " ".join(tokens[index + 1:index + 10]))
            if not found:
                stop(f"{name}: cannot read the shape '{' '.join(tokens[index:index + 10])}' (MASK and SPACING are not read)")
            if not ports:
                ports.append({"shapes": [], "place": None})
            ports[-1]["shapes"].append((found[1], tuple(int(value) for value in found.groups()[1:])))
            index += 10
        elif token in ("PLACED", "FIXED", "COVER"):
            found = re.match(r"\( (-?\d+) (-?\d+) \) (\S+)$", " ".join(tokens[index + 1:index + 6]))
            if not found or found[3] not in ORIENTATIONS:
                stop(f"{name}: cannot read the placement '{' '.join(tokens[index:index + 6])}'")
            if not ports:
                ports.append({"shapes": [], "place": None})
            ports[-1]["place"] = (int(found[1]), int(found[2]), found[3])
            index += 6
        else:
            stop(f"{name}: cannot read '{token}' in its pin statement")
    if direction is None:
        stop(f"{name} has no DIRECTION")
    shapes = []
    for port in ports:
        if port["place"] is None:
            stop(f"{name} is not placed")
        if not port["shapes"]:
            stop(f"{name} has a port without shapes")
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            corners = [turn(x1, y1), turn(x2, y2)]
            xs = sorted(corner[0] + x for corner in corners)
            ys = sorted(corner[1] + y for corner in corners)
            shapes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
    if not shapes:
        stop(f"{name} has no shapes")
    return name, direction.lower(), use, shapes


def edge_of(name, box, die):
    x1, y1, x2, y2 = box
    touched = [edge for edge, on in zip(EDGES, (y2 == die[3], x2 == die[2], y1 == die[1], x1 == die[0])) if on]
    if len(touched) != 1:
        stop(f"{name} at {box} touches {len(touched)} die edges, not one")
    return touched[0]


def number(value):
    return f"{value:.3f}"


def bit_range(indices):
    ordered = sorted(indices)
    if ordered == list(range(ordered[0], ordered[-1] + 1)):
        return f"[{ordered[-1]}:{ordered[0]}]" if len(ordered) > 1 else f"[{ordered[0]}]"
    return "[" + ",".join(str(index) for index in reversed(ordered)) + "]"


def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("-o", "--output", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    units, die, statements = read_pins(arguments.def_file)
    signal = defaultdict(list)
    supply = []
    for statement in statements:
        name, direction, use, shapes = parse_pin(statement)
        if use in ("POWER", "GROUND"):
            supply.append((name, use.lower(), shapes))
            continue
        layers = {layer for layer, _ in shapes}
        if len(layers) != 1:
            stop(f"{name} has shapes on {len(layers)} layers")
        x1, y1, x2, y2 = shapes[0][1]
        edge = edge_of(name, shapes[0][1], die)
        position = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
        bus = BUS.match(name)
        base, bit = (bus[1], int(bus[2])) if bus else (name, None)
        signal[(edge, base, direction, layers.pop())].append((bit, position / units))
    if not signal:
        stop("no signal pins")
    if not supply:
        stop("no supply pins")

    source = os.path.relpath(arguments.def_file)
    if source.startswith(".."):
        source = os.path.abspath(arguments.def_file)
    out = [f".. generated by flow/pin_table.py from {source}", ""]

    die_x = (die[2] - die[0]) / units
    die_y = (die[3] - die[1]) / units
    coordinate = {"north": f"y = {number(die[3] / units)}", "south": f"y = {number(die[1] / units)}",
                  "east": f"x = {number(die[2] / units)}", "west": f"x = {number(die[0] / units)}"}

    summary = []
    for edge in EDGES:
        groups = {key: members for key, members in signal.items() if key[0] == edge}
        if not groups:
            continue
        pins = sum(len(members) for members in groups.values())
        layers = sorted({key[3] for key in groups})
        summary.append([edge, str(len(groups)), str(pins), ", ".join(layers)])
    summary.append(["total", str(len(signal)), str(sum(len(members) for members in signal.values())), ""])
    out += table(f"Signal pins by edge (die {number(die_x)} by {number(die_y)} um)",
                 ["edge", "ports", "pins", "layers"], summary, [16, 12, 12, 20])

    for edge in EDGES:
        groups = {key: members for key, members in signal.items() if key[0] == edge}
        if not groups:
            continue
        axis = "x" if edge in ("north", "south") else "y"
        rows = []
        for (_, base, direction, layer), members in sorted(groups.items(), key=lambda item: min(p for _, p in item[1])):
            bits = [bit for bit, _ in members]
            positions = [position for _, position in members]
            if None in bits:
                if len(members) != 1:
                    stop(f"{base} is both a bus and a scalar on the {edge} edge")
                label = f"``{base}``"
            else:
                label = f"``{base}{bit_range(bits)}``"
            span = number(min(positions)) if len(positions) == 1 else f"{number(min(positions))} to {number(max(positions))}"
            rows.append([label, str(len(members)), direction, layer, span])
        out += table(f"{edge.capitalize()} edge ({coordinate[edge]} um), ordered by {axis}",
                     ["port", "pins", "direction", "layer", f"{axis} (um)"], rows, [30, 8, 12, 8, 26])

    rows = []
    for name, use, shapes in sorted(supply):
        layers = sorted({layer for layer, _ in shapes})
        widths = sorted({round((box[2] - box[0]) / units, 3) for _, box in shapes})
        centres = [(box[0] + box[2]) / 2 / units for _, box in shapes]
        low = min(box[1] for _, box in shapes) / units
        high = max(box[3] for _, box in shapes) / units
        rows.append([f"``{name}``", use, ", ".join(layers), str(len(shapes)), ", ".join(number(width) for width in widths),
                     f"{number(min(centres))} to {number(max(centres))}", f"{number(low)} to {number(high)}"])
    out += table("Supply pins", ["net", "use", "layer", "straps", "width (um)", "x of centres (um)", "y (um)"],
                 rows, [10, 10, 8, 8, 12, 26, 20])

    with open(arguments.output, "w") as target:
        target.write("\n".join(out).rstrip() + "\n")
    print(f"pin_table: {len(statements)} pins, {len(signal)} signal rows, {len(supply)} supply nets, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
