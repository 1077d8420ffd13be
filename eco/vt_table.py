#!/usr/bin/env python3
"""Threshold-voltage twins of the kit's cells, for the leakage swap.

Reads the slow corner's Liberty of every flavour and writes one line for each
cell that has a higher-Vt twin of the same footprint (SLVT to LVT, LVT to
RVT): the cell, its twin, the leakage that the swap saves and the delay that
it costs, both at the slow corner. The leakage is the state-independent
leakage_power group of the cell (pW); the delay is the mean of cell_rise and
cell_fall over the cell's arcs at the middle of each table (input slew and
load both at their middle index), in ps. The swap stage orders candidates by
leakage saved per ps lost.

Usage: vt_table.py -o table.tsv LIB...
A cell without a leakage figure or a delay table, or a twin missing from the
libraries, ends the run with an error.
"""
import argparse
import re
import sys

# flavour suffixes of the cell names, and the twin one step higher in Vt
SUFFIX = {"SL": "_ASAP7_75t_SL", "L": "_ASAP7_75t_L", "R": "_ASAP7_75t_R"}
HIGHER = {"SL": "L", "L": "R"}

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)
TABLE = re.compile(r"\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{(.*?)\}", re.S)
VALUES = re.compile(r"values\s*\((.*?)\)\s*;", re.S)
LEAKAGE = re.compile(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", re.S)


def flavour(name):
    for key, suffix in SUFFIX.items():
        if name.endswith(suffix):
            return key, name[: -len(suffix)]
    return None, None


def parse_values(text):
    rows = re.findall(r"\"([^\"]*)\"", text)
    return [[float(x) for x in row.split(",") if x.strip()] for row in rows]


def read_library(path):
    opener = open
    if path.endswith(".gz"):
        import gzip
        opener = gzip.open
    with opener(path, "rt") as handle:
        text = handle.read()
    unit = re.search(r"leakage_power_unit\s*:\s*\"?1(pW|nW|uW|mW)\"?", text)
    time_unit = re.search(r"time_unit\s*:\s*\"?1(ps|ns)\"?", text)
    if not unit or not time_unit:
        sys.exit(f"vt_table: {path}: no leakage or time unit")
    leak_scale = {"pW": 1.0, "nW": 1e3, "uW": 1e6, "mW": 1e9}[unit.group(1)]
    time_scale = {"ps": 1.0, "ns": 1e3}[time_unit.group(1)]
    starts = [(m.start(), m.group(1)) for m in CELL.finditer(text)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        leakage = None
        for group in LEAKAGE.findall(body):
            if "when" in group:
                continue
            value = re.search(r"value\s*:\s*([-0-9.eE+]+)", group)
            if value:
                leakage = (leakage or 0.0) + float(value.group(1)) * leak_scale
        delays = []
        for _, table in TABLE.findall(body):
            values = VALUES.search(table)
            if not values:
                continue
            grid = parse_values(values.group(1))
            row = grid[len(grid) // 2]
            delays.append(row[len(row) // 2] * time_scale)
        cells[name] = (leakage, sum(delays) / len(delays) if delays else None)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("libs", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.libs:
        cells.update(read_library(path))
    lines = []
    for name, (leakage, delay) in sorted(cells.items()):
        key, base = flavour(name)
        if key not in HIGHER:
            continue
        twin = base + SUFFIX[HIGHER[key]]
        if twin not in cells:
            sys.exit(f"vt_table: {name} has no twin {twin} in the libraries")
        twin_leakage, twin_delay = cells[twin]
        if None in (leakage, delay, twin_leakage, twin_delay):
            if delay is None and twin_delay is None and base.startswith(("TIE", "TAP", "FILL", "DECAP")):
                delay = twin_delay = 0.0
            else:
                sys.exit(f"vt_table: {name} or {twin} lacks a leakage figure or a delay table")
        lines.append(f"{name}\t{twin}\t{leakage - twin_leakage:.3f}\t{twin_delay - delay:.3f}\n")
    if not lines:
        sys.exit("vt_table: no cell has a higher-Vt twin")
    with open(args.output, "w") as handle:
        handle.write("# cell\ttwin\tleakage_saved_pw\tdelay_lost_ps (slow corner), written by eco/vt_table.py\n")
        handle.writelines(lines)
    print(f"vt_table: {len(lines)} cells with a higher-Vt twin")


if __name__ == "__main__":
    main()
