#!/usr/bin/env python3
"""Map of a placed or routed DEF with each cell coloured by its threshold voltage.

SLVT red, LVT amber, RVT blue, macros grey, taps, fillers and decaps dark
grey, empty rows black. Writes a PNG (no library beyond Python's own) and
prints the count of cells of each flavour.

Usage: vt_map.py --def F.def --lef A.lef B.lef ... -o map.png [--width 1600]
"""
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

COLOURS = {
    "SL": (220, 40, 40),
    "L": (235, 180, 40),
    "R": (50, 110, 230),
    "macro": (150, 150, 150),
    "physical": (60, 60, 60),
}
VT = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def lef_sizes(paths):
    sizes = {}
    physical = set()
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
            if not set(re.findall(r"^\s*PIN\s+(\S+)", body, re.M)) - {"VDD", "VSS"}:
                physical.add(name)
    if not sizes:
        sys.exit("vt_map: no cell sizes in the LEF")
    return sizes, physical


def png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    sizes, physical = lef_sizes(arguments.lef)
    text = Path(arguments.def_file).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"vt_map: {arguments.def_file} lacks UNITS, DIEAREA or COMPONENTS")
    scale = int(units[1])
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    width = arguments.width
    height = max(1, round(width * (y1 - y0) / (x1 - x0)))
    pixels = bytearray(width * height * 3)
    counts = {key: 0 for key in COLOURS}
    found = 0
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section[2], re.M):
        found += 1
        if master not in sizes:
            sys.exit(f"vt_map: no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        match = VT.search(master)
        if master in physical:
            key = "physical"
        elif match:
            key = match[1]
        else:
            key = "macro"
        counts[key] += 1
        left = (int(x) / scale - x0) / (x1 - x0) * width
        right = left + w / (x1 - x0) * width
        bottom = (int(y) / scale - y0) / (y1 - y0) * height
        top = bottom + h / (y1 - y0) * height
        colour = bytes(COLOURS[key])
        for row in range(max(0, int(bottom)), min(height, max(int(bottom) + 1, int(top)))):
            line = (height - 1 - row) * width
            for column in range(max(0, int(left)), min(width, max(int(left) + 1, int(right)))):
                pixels[(line + column) * 3:(line + column) * 3 + 3] = colour
    if found != int(section[1]):
        sys.exit(f"vt_map: read {found} placed components of {section[1]}")
    png(arguments.output, width, height, pixels)
    print("vt_map: " + ", ".join(f"{key} {value}" for key, value in counts.items()) + f" -> {arguments.output}")


if __name__ == "__main__":
    main()
