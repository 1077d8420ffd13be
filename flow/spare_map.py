#!/usr/bin/env python3
"""Map of a routed DEF with the spare cells and the clock repair marked.

Logic cells dark blue, macros grey, taps, fillers and decaps dark grey, spare
cells green and the clock repair's registers and buffers magenta, each mark
enlarged to be seen. Writes a PNG and prints the counts.

Usage: spare_map.py --def F.def --lef A.lef ... -o map.png [--moved PATTERN ...]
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--moved", nargs="*", default=["clockfix_*", "g_bank?0?.bank.disabled?[015]?*"])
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
        if key in ("spare", "repair"):
            marks.append((left, bottom, key))
        else:
            fill(left, bottom, right, top, bytes(COLOURS[key]))
    if found != int(section[1]):
        sys.exit(f"spare_map: read {found} placed components of {section[1]}")
    for left, bottom, key in marks:
        fill(left - MARK, bottom - MARK, left + MARK, bottom + MARK, bytes(COLOURS[key]))
    png(arguments.output, width, height, pixels)
    print("spare_map: " + ", ".join(f"{key} {value}" for key, value in counts.items()) + f" -> {arguments.output}")


if __name__ == "__main__":
    main()
