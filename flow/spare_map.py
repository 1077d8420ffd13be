#!/usr/bin/env python3
"""Map of a routed DEF with the spare cells and the clock repair marked.

Logic cells dark blue, macros grey, taps, fillers and decaps dark grey, spare
cells green and the clock repair's registers and buffers magenta, each mark
enlarged to be seen. With an ECO edit list, the spares that it uses are
orange and labelled, its new nets yellow, the other nets that it reroutes cyan
and rerouted clock nets thin and dim. Writes a PNG and prints the counts.

Usage: spare_map.py --def F.def --lef A.lef ... -o map.png [--moved PATTERN ...] [--edits edits.txt]
"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

from vt_map import lef_sizes, png

COLOURS = {
    "logic": (40, 60, 110),
    "macro": (150, 150, 150),
    "physical": (45, 45, 45),
    "spare": (60, 230, 90),
    "repair": (235, 60, 220),
}
MARK = 3

# edit list
USED = (255, 140, 0)
NEW_NET = (255, 235, 60)
REROUTED_NET = (70, 220, 255)
CLOCK_NET = (130, 120, 90)
LABEL = (255, 255, 255)
LABEL_BACK = (0, 0, 0)
USED_MARK = 6
WIRE = 1
LABEL_SCALE = 3

# 5x8 glyphs, five columns of eight bits each, top row in the low bit
GLYPHS = {
    " ": "0000000000", "(": "001c224100", ")": "0041221c00", ",": "0050300000", "-": "0808080808",
    ".": "0060600000", "0": "3e5149453e", "1": "00427f4000", "2": "4261514946", "3": "2141454b31",
    "4": "1814127f10", "5": "2745454539", "6": "3c4a494930", "7": "0171090503", "8": "3649494936",
    "9": "064949291e", "[": "007f414100", "]": "0041417f00", "_": "4040404040",
    "a": "2054545478", "b": "7f48444438", "c": "3844444420", "d": "384444487f", "e": "3854545418",
    "f": "087e090102", "g": "18a4a4a47c", "h": "7f08040478", "i": "00447d4000", "j": "2040443d00",
    "k": "7f10284400", "l": "00417f4000", "m": "7c04180478", "n": "7c08040478", "o": "3844444438",
    "p": "fc24242418", "q": "18242424fc", "r": "7c08040408", "s": "4854545420", "t": "043f444020",
    "u": "3c4040207c", "v": "1c2040201c", "w": "3c4030403c", "x": "4428102844", "y": "1ca0a0a07c",
    "z": "4464544c44",
}


def read_edits(path):
    used = {}
    nets = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "spare" and len(fields) == 4:
            used[fields[1]] = (fields[2], fields[3])
        elif fields[0] == "pin" and len(fields) == 5:
            nets.add(fields[4])
        else:
            sys.exit(f"spare_map: {path}:{number}: neither a spare nor a pin line")
    return used, nets


def short_names(purposes):
    # the last part of the name, with the generate scope in front where two share it
    last = {purpose: purpose.split(".")[-1] for purpose in purposes}
    names = {}
    for purpose, tail in last.items():
        parts = purpose.split(".")
        if list(last.values()).count(tail) > 1 and len(parts) > 2:
            tail = parts[-2].removeprefix("gen_") + "." + tail
        names[purpose] = tail
    return names


def routes(body):
    # wire segments of a DEF net statement, vias and patches left out
    tokens = re.findall(r"[()]|[^\s()]+", body)
    index = 0
    active = False
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            active = index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            previous = None
            index += 3 if active else 2
        elif not active:
            index += 1
        elif token == "NEW":
            previous = None
            index += 2
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1:index + 3]
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous is not None and point != previous:
                yield previous, point
            previous = point
            index = close + 1
        else:
            index += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--moved", nargs="*", default=["clockfix_*", "g_bank?0?.bank.disabled?[015]?*"])
    parser.add_argument("--edits")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    sizes, physical = lef_sizes(arguments.lef)
    text = Path(arguments.def_file).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"spare_map: {arguments.def_file} lacks UNITS, DIEAREA or COMPONENTS")
    scale = int(units[1])
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    width = arguments.width
    height = max(1, round(width * (y1 - y0) / (x1 - x0)))
    pixels = bytearray(width * height * 3)
    counts = {key: 0 for key in COLOURS}
    marks = []
    used, changed = read_edits(arguments.edits) if arguments.edits else ({}, set())
    placed = {}

    def fill(left, bottom, right, top, colour):
        for row in range(max(0, int(bottom)), min(height, max(int(bottom) + 1, int(top)))):
            line = (height - 1 - row) * width
            for column in range(max(0, int(left)), min(width, max(int(left) + 1, int(right)))):
                pixels[(line + column) * 3:(line + column) * 3 + 3] = colour

    found = 0
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section[2], re.M):
        found += 1
        if master not in sizes:
            sys.exit(f"spare_map: no LEF size for {master}")
        w, h = sizes[master]
        plain = name.replace("\\", "")
        if plain.startswith("spare_x"):
            key = "spare"
        elif any(fnmatch.fnmatchcase(plain, pattern) for pattern in arguments.moved):
            key = "repair"
        elif master in physical:
            key = "physical"
        elif master.startswith("fakeregfile"):
            key = "macro"
        else:
            key = "logic"
        counts[key] += 1
        left = (int(x) / scale - x0) / (x1 - x0) * width
        right = left + w / (x1 - x0) * width
        bottom = (int(y) / scale - y0) / (y1 - y0) * height
        top = bottom + h / (y1 - y0) * height
        if plain in used:
            placed[plain] = (left, bottom)
        elif key in ("spare", "repair"):
            marks.append((left, bottom, key))
        else:
            fill(left, bottom, right, top, bytes(COLOURS[key]))
    if found != int(section[1]):
        sys.exit(f"spare_map: read {found} placed components of {section[1]}")

    if arguments.edits:
        missing = sorted(set(used) - set(placed))
        if missing:
            sys.exit(f"spare_map: {arguments.def_file} has no spare {missing[0]}")
        nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
        if not nets:
            sys.exit(f"spare_map: {arguments.def_file} has no NETS")
        wires = {}
        for start in re.finditer(r"^\s*-\s+(\S+)", nets[1], re.M):
            net = start[1].replace("\\", "")
            if net in changed:
                wires[net] = list(routes(nets[1][start.end():nets[1].index(";", start.end())]))
        missing = sorted(changed - set(wires))
        if missing:
            sys.exit(f"spare_map: {arguments.def_file} has no net {missing[0]}")

        # wires
        def pixel(point):
            return (point[0] / scale - x0) / (x1 - x0) * width, (point[1] / scale - y0) / (y1 - y0) * height

        clocks = sorted(net for net in wires if net.startswith("clknet_"))
        signals = sorted(net for net in wires if not net.startswith("clknet_"))
        for net in clocks + signals:
            colour = CLOCK_NET if net in clocks else NEW_NET if net.startswith("metal_") else REROUTED_NET
            reach = 0 if net in clocks else WIRE
            for start, end in wires[net]:
                (ax, ay), (bx, by) = pixel(start), pixel(end)
                fill(min(ax, bx) - reach, min(ay, by) - reach, max(ax, bx) + reach + 1, max(ay, by) + reach + 1,
                     bytes(colour))
        print(f"spare_map: {len(signals)} nets and {len(clocks)} clock nets of {arguments.edits}, "
              f"{sum(len(wires[net]) for net in wires)} wire segments")

    for left, bottom, key in marks:
        fill(left - MARK, bottom - MARK, left + MARK, bottom + MARK, bytes(COLOURS[key]))
    if not arguments.edits:
        png(arguments.output, width, height, pixels)
        print("spare_map: " + ", ".join(f"{key} {value}" for key, value in counts.items()) + f" -> {arguments.output}")
        return

    # used spares
    for left, bottom in placed.values():
        fill(left - USED_MARK, bottom - USED_MARK, left + USED_MARK, bottom + USED_MARK, bytes(LABEL))
        fill(left - USED_MARK + 1, bottom - USED_MARK + 1, left + USED_MARK - 1, bottom + USED_MARK - 1, bytes(USED))

    # labels, one for each group
    names = short_names({purpose for function, purpose in used.values()})
    groups = {}
    for cell, (function, purpose) in sorted(used.items()):
        group = re.match(r"spare_x\d+_y\d+", cell)[0]
        groups.setdefault(group, []).append((cell, function, purpose))
    boxes = [(left - USED_MARK, height - bottom - USED_MARK, left + USED_MARK, height - bottom + USED_MARK)
             for left, bottom in placed.values()]
    advance = 6 * LABEL_SCALE
    rise = 8 * LABEL_SCALE + 4

    def free(box):
        if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
            return False
        if any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3] for other in boxes):
            return False
        for row in range(box[1], box[3]):
            line = pixels[(row * width + box[0]) * 3:(row * width + box[2]) * 3]
            if any(bytes(colour) in line for colour in (NEW_NET, REROUTED_NET, CLOCK_NET)):
                return False
        return True

    for group, cells in sorted(groups.items(), key=lambda item: -len(item[1])):
        purposes = sorted({names[purpose] for cell, function, purpose in cells})
        label = " ".join(purposes)
        column = round(sum(placed[cell][0] for cell, function, purpose in cells) / len(cells))
        row = round(height - sum(placed[cell][1] for cell, function, purpose in cells) / len(cells))
        span = len(label) * advance + 3
        for gap in range(USED_MARK + 3, width, 4):
            places = [(column + gap, row - rise // 2), (column - gap - span, row - rise // 2),
                      (column - span // 2, row - gap - rise), (column - span // 2, row + gap),
                      (column + gap, row - gap - rise), (column - gap - span, row - gap - rise),
                      (column + gap, row + gap), (column - gap - span, row + gap)]
            box = next((box for box in ((left, top, left + span, top + rise) for left, top in places) if free(box)), None)
            if box:
                break
        else:
            sys.exit(f"spare_map: no room for the label of {group}")
        boxes.append(box)

        # leader from the mark to the nearest point of the label
        target = (min(max(column, box[0]), box[2] - 1), min(max(row, box[1]), box[3] - 1))
        steps = max(abs(target[0] - column), abs(target[1] - row), 1)
        for step in range(steps + 1):
            x = column + (target[0] - column) * step / steps
            y = height - 1 - (row + (target[1] - row) * step / steps)
            fill(x, y, x + 1, y + 1, bytes(LABEL))

        fill(box[0], height - box[3], box[2], height - box[1], bytes(LABEL_BACK))
        for position, character in enumerate(label.lower()):
            columns = bytes.fromhex(GLYPHS.get(character, "7f4141417f"))
            for step, bits in enumerate(columns):
                for bit in range(8):
                    if bits >> bit & 1:
                        x = box[0] + 2 + position * advance + step * LABEL_SCALE
                        y = height - (box[1] + 2 + bit * LABEL_SCALE)
                        fill(x, y - LABEL_SCALE, x + LABEL_SCALE, y, bytes(LABEL))
    png(arguments.output, width, height, pixels)
    print("spare_map: " + ", ".join(f"{key} {value}" for key, value in counts.items())
          + f", used {len(used)} -> {arguments.output}")


if __name__ == "__main__":
    main()
