#!/usr/bin/env python3
"""Places the spare cell groups in free sites of a routed block.

Reads the floorplan that eco/spare.tcl writes out (rows, cells, macros, power
straps and the group's cells) and writes one line per spare cell with its
place, then one line per group with its region and grid point.
"""

import argparse
import math
import sys
from bisect import bisect_left


def read_floorplan(path):
    plan = {"rows": [], "cells": [], "macros": [], "straps": [], "masters": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "dbu":
                plan["dbu"] = int(fields[1])
            elif kind == "core":
                plan["core"] = [int(value) for value in fields[1:5]]
            elif kind == "row":
                plan["rows"].append((int(fields[1]), int(fields[2]), int(fields[3]), fields[4], int(fields[5]), int(fields[6])))
            elif kind == "cell":
                plan["cells"].append((fields[1], *[int(value) for value in fields[2:6]], fields[6] == "1"))
            elif kind == "macro":
                plan["macros"].append((fields[1], *[int(value) for value in fields[2:6]]))
            elif kind == "strap":
                plan["straps"].append((int(fields[1]), int(fields[2])))
            elif kind == "master":
                plan["masters"].append((fields[1], fields[2], int(fields[3])))
            elif kind == "pin":
                pins = plan.setdefault("pins", {}).setdefault(fields[1], {})
                pins.setdefault(fields[2], []).append((int(fields[3]), int(fields[4])))
            else:
                sys.exit(f"spare_sites: unknown line in {path}: {line.strip()}")
    for key in ("dbu", "core"):
        if key not in plan:
            sys.exit(f"spare_sites: {path} gives no {key}")
    for key in ("rows", "cells", "macros", "straps", "masters"):
        if not plan[key]:
            sys.exit(f"spare_sites: {path} lists no {key}")
    return plan


def macro_groups(macros, gap):
    """Macros split into groups along x wherever neighbours stand more than gap apart."""
    ordered = sorted(macros, key=lambda macro: macro[1])
    groups = [[ordered[0]]]
    for macro in ordered[1:]:
        if macro[1] - max(other[3] for other in groups[-1]) > gap:
            groups.append([])
        groups[-1].append(macro)
    return groups


def group_label(group):
    """The first level of the macros' names, such as g_bank[0]."""
    names = []
    for macro in group:
        name = macro[0].replace("\\", "").split(".")[0]
        if name not in names:
            names.append(name)
    return "+".join(names)


def subtract(intervals, cuts):
    """Intervals less the cuts, both as sorted (low, high) pairs."""
    result = []
    for low, high in intervals:
        pieces = [(low, high)]
        for cut_low, cut_high in cuts:
            if cut_high <= low or cut_low >= high:
                continue
            pieces = [piece for part in pieces for piece in
                      ((part[0], min(part[1], cut_low)), (max(part[0], cut_high), part[1])) if piece[1] > piece[0]]
        result.extend(pieces)
    return sorted(result)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--distance", type=float, required=True, help="um from any logic cell to a group")
    parser.add_argument("--pitch", type=float, required=True, help="grid pitch, um")
    parser.add_argument("--spread", type=float, required=True, help="um from a group's centre to its cells")
    parser.add_argument("--halo", type=float, required=True, help="um kept from every macro edge")
    parser.add_argument("--pin-band", type=float, required=True, help="um kept from a macro's pin edge beyond the halo")
    parser.add_argument("--edge", type=float, required=True, help="um kept from the core edge")
    parser.add_argument("--strap-clearance", type=float, required=True, help="um kept from each strap")
    parser.add_argument("--pin-access", type=float, required=True, help="um of each pin kept clear of the straps")
    parser.add_argument("--macro-gap", type=float, default=50.0)
    args = parser.parse_args()

    plan = read_floorplan(args.floorplan)
    dbu = plan["dbu"]
    um = lambda value: int(round(value * dbu))
    core_x0, core_y0, core_x1, core_y1 = plan["core"]

    # regions
    groups = macro_groups(plan["macros"], um(args.macro_gap))
    spans = [(min(m[1] for m in group), max(m[3] for m in group), group_label(group)) for group in groups]

    def region(x):
        if x < spans[0][0]:
            return "west strip"
        if x >= spans[-1][1]:
            return "east strip"
        for low, high, label in spans:
            if low <= x < high:
                return f"{label} channels"
        return "centre"

    # keep-outs along x: macros with their halos, and a pin band on each side
    # of the channel between two macros of one group
    keep_out = []
    for macro in plan["macros"]:
        keep_out.append((macro[1] - um(args.halo), macro[2] - um(args.halo), macro[3] + um(args.halo), macro[4] + um(args.halo)))
    for group in groups:
        for first in group:
            for second in group:
                gap = second[1] - first[3]
                if 0 < gap and first[2] < second[4] and second[2] < first[4] and \
                        not any(first[3] < other[1] < second[1] for other in group):
                    band = um(args.halo + args.pin_band)
                    low_y, high_y = max(first[2], second[2]), min(first[4], second[4])
                    keep_out.append((first[3], low_y, first[3] + band, high_y))
                    keep_out.append((second[1] - band, low_y, second[1], high_y))
    straps = sorted(set((low - um(args.strap_clearance), high + um(args.strap_clearance)) for low, high in plan["straps"]))
    strap_starts = [strap[0] for strap in straps]

    # free intervals of each row, less the keep-outs
    occupied = {}
    for _, x0, y0, x1, y1, _ in plan["cells"]:
        occupied.setdefault(y0, []).append((x0, x1))
    rows = {}
    edge = um(args.edge)
    for y, x0, x1, orient, site, height in plan["rows"]:
        if y < core_y0 + edge or y + height > core_y1 - edge:
            continue
        free = subtract([(max(x0, core_x0 + edge), min(x1, core_x1 - edge))], sorted(occupied.get(y, [])))
        cuts = [(box[0], box[2]) for box in keep_out if box[1] < y + height and box[3] > y]
        free = subtract(free, sorted(cuts))
        if free:
            rows.setdefault(y, []).append((free, x0, orient, site, height))
    row_ys = sorted(rows)
    if not row_ys:
        sys.exit("spare_sites: no free site outside the keep-outs")

    def pins_clear(start, pins):
        """True if every signal pin of a cell placed at start keeps a stretch clear of the straps."""
        for shapes in pins.values():
            clear = False
            for low, high in shapes:
                first = max(0, bisect_left(strap_starts, start + low) - 1)
                last = bisect_left(strap_starts, start + high)
                pieces = subtract([(start + low, start + high)], straps[first:last])
                if any(piece_high - piece_low >= um(args.pin_access) for piece_low, piece_high in pieces):
                    clear = True
                    break
            if not clear:
                return False
        return True

    def place_cell(target_x, target_y, width, pins, taken):
        best = None
        window = um(args.spread)
        first = bisect_left(row_ys, target_y - window)
        for y in row_ys[first:]:
            if y > target_y + window:
                break
            for free, origin, orient, site, height in rows[y]:
                index = max(0, bisect_left(free, (target_x - window,)) - 1)
                for low, high in free[index:]:
                    if low > target_x + window:
                        break
                    if high < target_x - window:
                        continue
                    for part_low, part_high in subtract([(low, high)], taken.get(y, [])):
                        first_site = origin + math.ceil((part_low - origin) / site) * site
                        last_site = origin + ((part_high - width - origin) // site) * site
                        if last_site < first_site:
                            continue
                        nearest = min(max(target_x - width // 2, first_site), last_site)
                        nearest = origin + round((nearest - origin) / site) * site
                        steps = um(3) // site
                        starts = (nearest + sign * step * site for step in range(steps) for sign in (1, -1))
                        start = next((x for x in starts if first_site <= x <= last_site and pins_clear(x, pins)), None)
                        if start is None:
                            continue
                        cost = abs(start + width // 2 - target_x) + abs(y + height // 2 - target_y)
                        if best is None or cost < best[0]:
                            best = (cost, start, y, orient, height)
        return best

    def place_group(target_x, target_y, commit):
        taken = {}
        cells = []
        for function, master, width in sorted(plan["masters"], key=lambda item: -item[2]):
            spot = place_cell(target_x, target_y, width, plan["pins"][function], taken)
            if spot is None or spot[0] > um(args.spread):
                return None
            _, x, y, orient, height = spot
            taken.setdefault(y, []).append((x, x + width))
            taken[y].sort()
            cells.append((function, master, x, y, orient, x + width // 2, y + height // 2))
        centre_x = sum(cell[5] for cell in cells) / len(cells)
        centre_y = sum(cell[6] for cell in cells) / len(cells)
        if max(abs(cell[5] - centre_x) + abs(cell[6] - centre_y) for cell in cells) > um(args.spread):
            return None
        if commit:
            for y, parts in taken.items():
                for row in rows[y]:
                    row_free = subtract(row[0], parts)
                    row[0].clear()
                    row[0].extend(row_free)
        return centre_x, centre_y, cells

    def settle(target_x, target_y, reach, accept):
        """The group nearest to a point: each free stretch within reach that takes the widest cell is tried in turn."""
        widest = max(master[2] for master in plan["masters"])
        candidates = set()
        first = bisect_left(row_ys, target_y - reach)
        for y in row_ys[first:]:
            if y > target_y + reach:
                break
            for free, origin, orient, site, height in rows[y]:
                index = max(0, bisect_left(free, (target_x - reach,)) - 1)
                for low, high in free[index:]:
                    if low > target_x + reach:
                        break
                    for part_low, part_high in [(low, high)]:
                        if part_high - part_low >= widest:
                            x = min(max(target_x, part_low + widest // 2), part_high - widest // 2)
                            candidates.add((abs(x - target_x) + abs(y + height // 2 - target_y), x, y + height // 2))
        for _, x, y in sorted(candidates):
            group = place_group(x, y, False)
            if group is not None and accept(group):
                return place_group(x, y, True), (x, y)
        return None, None

    placed = []

    def add_group(x, y, reach, accept=lambda group: True):
        group, point = settle(x, y, reach, accept)
        if group is None:
            return None
        tag = f"spare_x{int(round(point[0] / dbu)):03d}_y{int(round(point[1] / dbu)):03d}"
        if any(other[0] == tag for other in placed):
            tag += "b"
        placed.append((tag, group, point))
        return group

    # regular grid over the core
    columns = math.ceil((core_x1 - core_x0) / um(args.pitch))
    lines = math.ceil((core_y1 - core_y0) / um(args.pitch))
    pitch_x = (core_x1 - core_x0) / columns
    pitch_y = (core_y1 - core_y0) / lines
    for column in range(columns):
        for line in range(lines):
            x = int(core_x0 + (column + 0.5) * pitch_x)
            y = int(core_y0 + (line + 0.5) * pitch_y)
            if any(abs(x - other[1][0]) + abs(y - other[1][1]) < min(pitch_x, pitch_y) / 2 for other in placed):
                continue
            add_group(x, y, um(args.pitch) // 2)
    grid_groups = len(placed)

    # groups added where a logic cell is still beyond the distance
    limit = um(args.distance)
    logic = [((x0 + x1) // 2, (y0 + y1) // 2, name) for name, x0, y0, x1, y1, is_logic in plan["cells"] if is_logic]

    def covered(point):
        return any(abs(point[0] - group[1][0]) + abs(point[1] - group[1][1]) <= limit for group in placed)

    open_cells = sorted(point for point in logic if not covered(point))
    while open_cells:
        x, y, name = open_cells[0]
        near = lambda group: abs(group[0] - x) + abs(group[1] - y) <= limit
        if add_group(x, y, limit, near) is None:
            sys.exit(f"spare_sites: no room for a group near {name}")
        group = placed[-1][1]
        if not covered((x, y, name)):
            sys.exit(f"spare_sites: the nearest group to {name} stands beyond {args.distance} um")
        open_cells = [point for point in open_cells
                      if abs(point[0] - group[0]) + abs(point[1] - group[1]) > limit]

    with open(args.output, "w") as handle:
        for tag, (centre_x, centre_y, cells), point in placed:
            handle.write(f"group {tag} {int(centre_x)} {int(centre_y)} {region(centre_x).replace(' ', '_')}\n")
            for function, master, x, y, orient, _, _ in cells:
                handle.write(f"place {tag}_{function} {master} {x} {y} {orient}\n")
    print(f"spare_sites: {len(placed)} groups, {grid_groups} on the grid of {pitch_x / dbu:.2f} by {pitch_y / dbu:.2f} um "
          f"and {len(placed) - grid_groups} added for cover, {len(logic)} logic cells within {args.distance} um")


if __name__ == "__main__":
    main()
