#!/usr/bin/env python3
"""Counts the threshold voltage mix and the hold buffers of a placed or routed DEF."""

import argparse
import re
import sys
from pathlib import Path

from outcome import fail, verdict

NAME = "CELL MIX"
VT = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def lef_cells(paths):
    """Area of every cell master, and the names of those without signal pins (taps, fillers, decaps)."""
    areas = {}
    physical = set()
    for path in paths:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            fail(NAME, f"missing input {path} ({error.strerror})")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if size:
                areas[name] = float(size[1]) * float(size[2])
            if not set(re.findall(r"^\s*PIN\s+(\S+)", body, re.M)) - {"VDD", "VSS"}:
                physical.add(name)
    if not areas:
        fail(NAME, "no cell sizes in the LEF")
    return areas, physical


def components(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        fail(NAME, f"missing input {path} ({error.strerror})")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(NAME, f"{path} has no COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[2], re.M)
    if len(found) != int(section[1]):
        fail(NAME, f"{path} lists {len(found)} components where its header says {section[1]}")
    return [(name.replace("\\", ""), master) for name, master in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="standard cell LEF")
    parser.add_argument("--hold-prefix", default="hold", help="instance name prefix of the hold repair's buffers")
    parser.add_argument("--slvt-max", type=float, default=28.0, help="percent of cells")
    parser.add_argument("--hold-max", type=float, default=7.0, help="percent of cell area")
    arguments = parser.parse_args()

    areas, physical = lef_cells(arguments.lef)
    cells = []
    macros = 0
    for name, master in components(arguments.def_file):
        if not VT.search(master):
            macros += 1
        elif master not in physical:
            if master not in areas:
                fail(NAME, f"no LEF size for {master} ({name})")
            cells.append((name, master))
    if not cells:
        fail(NAME, "no standard cells in the DEF")

    failures = []

    def check(ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            failures.append(name)

    counts = {flavor: sum(VT.search(master)[1] == flavor for _, master in cells) for flavor in ("L", "SL", "R")}
    share = 100.0 * counts["SL"] / len(cells)
    check(share <= arguments.slvt_max, "cells/slvt",
          f"{counts['SL']} of {len(cells)} cells SLVT ({share:.1f}%), at most {arguments.slvt_max:.0f}%"
          f" (LVT {counts['L']}, RVT {counts['R']})")

    total = sum(areas[master] for _, master in cells)
    hold = [(name, master) for name, master in cells if name.startswith(arguments.hold_prefix)]
    hold_area = sum(areas[master] for _, master in hold)
    hold_share = 100.0 * hold_area / total
    check(hold_share < arguments.hold_max, "cells/hold_buffers",
          f"{len(hold)} cells named {arguments.hold_prefix}*, {hold_area:.1f} of {total:.1f} um2 ({hold_share:.2f}%), under {arguments.hold_max:.0f}%")

    return verdict(NAME, failures, f"SLVT {share:.1f}% of {len(cells)} cells, hold buffers {hold_share:.2f}% of cell area, {macros} macros")


if __name__ == "__main__":
    sys.exit(main())
