#!/usr/bin/env python3
"""Measures the cell, tap and macro area of a placed or routed DEF against its core."""

import argparse
import re
import sys
from pathlib import Path


def stop(text):
    sys.exit(f"utilization: {text}")


def lef_masters(paths):
    """Size and class of every master that the LEF files define."""
    masters = {}
    for path in paths:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            stop(f"cannot read {path} ({error.strerror})")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                stop(f"{name} in {path} has no SIZE or CLASS")
            masters[name] = (float(size[1]) * float(size[2]), " ".join(kind[1].split()))
    if not masters:
        stop("no masters in the LEF files")
    return masters


def lef_site(paths, site):
    for path in paths:
        found = re.search(rf"^SITE\s+{re.escape(site)}\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", Path(path).read_text(errors="replace"), re.M | re.S)
        if found:
            return float(found[1]), float(found[2])
    stop(f"no LEF defines the site {site}")


def read_def(path):
    """Database units, die box, rows and the masters of every component."""
    units = None
    die = None
    rows = []
    components = []
    count = None
    inside = False
    try:
        source = open(path, errors="replace")
    except OSError as error:
        stop(f"cannot read {path} ({error.strerror})")
    with source:
        for line in source:
            if inside:
                if line.startswith("END COMPONENTS"):
                    break
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    components.append(found[2])
                elif line.strip() and not line.lstrip().startswith("+"):
                    stop(f"cannot read the component line '{line.strip()[:60]}'")
                continue
            found = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if found:
                units = int(found[1])
            found = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if found:
                die = tuple(int(value) for value in found.groups())
            if line.startswith("ROW "):
                found = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;", line)
                if not found:
                    stop(f"cannot read the row '{line.strip()}'")
                if found[5] != "1":
                    stop(f"the row '{line.strip()}' is not one site high")
                rows.append((found[1], int(found[2]), int(found[3]), int(found[4]), int(found[6])))
            found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
            if found:
                count = int(found[1])
                inside = True
        else:
            stop(f"{path} has no complete COMPONENTS section")
    if units is None or die is None:
        stop(f"{path} has no UNITS or DIEAREA ahead of its components")
    if not rows:
        stop(f"{path} has no rows")
    if len(components) != count:
        stop(f"{path} lists {len(components)} components where its header says {count}")
    return units, die, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    arguments = parser.parse_args()

    masters = lef_masters(arguments.lef)
    units, die, rows, components = read_def(arguments.def_file)

    # The core is the bounding box of the rows, whose height comes from their site.
    sites = {row[0] for row in rows}
    if len(sites) != 1:
        stop(f"rows of {len(sites)} sites")
    width, height = (size * units for size in lef_site(arguments.lef, sites.pop()))
    core_x1 = min(row[1] for row in rows)
    core_y1 = min(row[2] for row in rows)
    core_x2 = max(row[1] + (row[3] - 1) * row[4] + width for row in rows)
    core_y2 = max(row[2] + height for row in rows)
    core_width = (core_x2 - core_x1) / units
    core_height = (core_y2 - core_y1) / units
    core_area = core_width * core_height

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = dict.fromkeys(areas, 0)
    for master in components:
        if master not in masters:
            stop(f"no LEF defines {master}")
        area, kind = masters[master]
        if kind.startswith("BLOCK"):
            group = "macros"
        elif kind == "CORE WELLTAP":
            group = "taps"
        elif kind == "CORE SPACER":
            group = "fill"
        elif kind.startswith("CORE"):
            group = "cells"
        else:
            stop(f"{master} is of class {kind}, which is not counted")
        areas[group] += area
        counts[group] += 1
    if not counts["cells"] or not counts["macros"]:
        stop("no standard cells or no macros in the DEF")

    used = areas["cells"] + areas["taps"] + areas["macros"]
    print(f"die: {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, {(die[2] - die[0]) * (die[3] - die[1]) / units ** 2:.2f} um2")
    print(f"core: {core_width:.3f} x {core_height:.3f} um at ({core_x1 / units:.3f}, {core_y1 / units:.3f}), {core_area:.2f} um2")
    for group, label in (("cells", "standard cells"), ("taps", "taps"), ("macros", "macros"), ("fill", "fillers and decaps, not counted")):
        print(f"{label}: {counts[group]} instances, {areas[group]:.2f} um2")
    print(f"utilization: {used:.2f} of {core_area:.2f} um2, {100 * used / core_area:.2f}%"
          f" ({100 * (areas['cells'] + areas['taps']) / core_area:.2f}% cells and taps, {100 * areas['macros'] / core_area:.2f}% macros)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
