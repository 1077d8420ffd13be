#!/usr/bin/env python3
"""Cell mix of the routed block and the delay that a spare cell's wires add at the slow corner."""

import argparse
import re
import sys
from collections import Counter

KIT_CELL = re.compile(r"^(.+)_ASAP7_75t_(L|SL|R)$")
BASE = re.compile(r"^(.+?)(x(?:\d|p\d)\w*)$")
GROUPS = (
    ("inverters", r"INV|CKINV"),
    ("buffers", r"BUF|HB\d"),
    ("NAND", r"NAND\d"),
    ("NOR", r"NOR\d"),
    ("AND", r"AND\d"),
    ("OR", r"OR\d"),
    ("XOR/XNOR", r"XN?OR\d"),
    ("AO/AOI", r"AOI?\d|A2O1A1"),
    ("OA/OAI", r"OAI?\d|O2A1O1"),
    ("flops", r"DFF|SDF|ASYNC_DFF"),
    ("ties", r"TIE"),
    ("others", r""),
)
TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"\\]+')


def stop(text):
    sys.exit(f"spare_plan: {text}")


def open_file(path):
    try:
        return open(path, errors="replace")
    except OSError as error:
        stop(f"cannot read {path} ({error.strerror})")


def print_table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    for row in [header] + rows:
        cells = [str(value).ljust(width) if k == 0 else str(value).rjust(width) for k, (value, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())


def lef_kinds(paths):
    kinds = {}
    for path in paths:
        with open_file(path) as source:
            text = source.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not kind:
                stop(f"{name} in {path} has no CLASS")
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S)
            uses = [re.search(r"^\s*USE\s+(\w+)", pin, re.M) for _, pin in pins]
            signal = any(not use or use[1] in ("SIGNAL", "CLOCK") for use in uses)
            kinds[name] = "macro" if kind[1] == "BLOCK" else "logic" if signal else "physical"
    return kinds


def def_masters(path):
    masters = Counter()
    declared = None
    with open_file(path) as source:
        for line in source:
            if declared is None:
                found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                declared = int(found[1]) if found else None
            elif line.startswith("END COMPONENTS"):
                break
            elif found := re.match(r"\s*-\s+(\S+)\s+(\S+)", line):
                masters[found[2]] += 1
    if declared is None:
        stop(f"{path} has no COMPONENTS section")
    if sum(masters.values()) != declared:
        stop(f"read {sum(masters.values())} components of the {declared} that {path} declares")
    return masters


def usage(arguments):
    kinds = lef_kinds(arguments.lef)
    masters = def_masters(arguments.def_file)
    excluded = Counter()
    bases = Counter()
    drives = {name: Counter() for name, _ in GROUPS}
    for master, count in masters.items():
        if master not in kinds:
            stop(f"no LEF defines {master}")
        if kinds[master] != "logic":
            excluded[kinds[master]] += count
            continue
        cell = KIT_CELL.match(master)
        base = cell and BASE.match(cell[1])
        if not base:
            stop(f"cannot split {master} into function and drive")
        group = next(name for name, pattern in GROUPS if re.match(pattern, base[1]))
        drives[group][base[2]] += count
        bases[cell[1]] += count
    total = sum(bases.values())

    print(f"cell mix of {arguments.def_file}")
    print(f"lef: {' '.join(arguments.lef)}")
    print(f"components {sum(masters.values())}: logic {total}, macros {excluded['macro']}, taps, fillers and decaps {excluded['physical']}")
    print()
    rows = []
    for group, counts in drives.items():
        drive, most = counts.most_common(1)[0] if counts else ("-", 0)
        rows.append([group, sum(counts.values()), f"{100 * sum(counts.values()) / total:.1f}%", drive, most])
    rows.append(["total", total, "100.0%", "", ""])
    print_table(["function", "cells", "share", "top drive", "cells"], rows)
    print()
    print_table(["base", "cells", "share"], [[base, count, f"{100 * count / total:.1f}%"] for base, count in bases.most_common(12)])


def parse_group(tokens, index):
    node = {"attributes": {}, "groups": []}
    while tokens[index] != "}":
        name, mark = tokens[index:index + 2]
        if mark == ":":
            node["attributes"][name] = tokens[index + 2].strip('"')
            index += 3
        elif mark == "(":
            close = tokens.index(")", index)
            values = [token.strip('"') for token in tokens[index + 2:close] if token != ","]
            index = close + 1
            if tokens[index] == "{":
                child, index = parse_group(tokens, index + 1)
                node["groups"].append((name, values, child))
            else:
                node["attributes"][name] = values
        else:
            stop(f"cannot parse the Liberty statement at '{' '.join(tokens[index:index + 4])}'")
        index += tokens[index] == ";"
    return node, index + 1


def read_liberty(paths, wanted):
    cells = {}
    headers = set()
    for path in paths:
        with open_file(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text, re.M))
        head = text[:starts[0].start()] if starts else text

        # units and templates
        library = re.search(r"library\s*\(\s*\S+?_(SS|TT|FF|SF|FS)_\S*?\s*\)", head)
        time = re.search(r'time_unit\s*:\s*"([\d.]+)\s*(fs|ps|ns)"', head)
        load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)", head, re.I)
        condition = re.search(r"default_operating_conditions\s*:\s*(\S+?)\s*;", head)
        if not library or not time or not load or not condition:
            stop(f"{path} lacks a process corner in the library name, time_unit, capacitive_load_unit or default_operating_conditions")
        headers.add(f"{library[1]} ({condition[1]})")
        units = (float(time[1]) * {"fs": 1e-3, "ps": 1, "ns": 1e3}[time[2]], float(load[1]) * {"ff": 1, "pf": 1e3}[load[2].lower()])
        templates = {}
        for name, body in re.findall(r"lu_table_template\s*\(\s*(\S+?)\s*\)\s*\{(.*?)\}", head, re.S):
            templates[name] = (re.findall(r"variable_\d\s*:\s*(\w+)", body), dict(re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', body)))

        for number, start in enumerate(starts):
            if start[1] in wanted and start[1] not in cells:
                end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
                cells[start[1]] = (parse_group(TOKEN.findall(text[start.end():end]), 0)[0], units, templates)
    if len(headers) != 1:
        stop(f"the Liberty files mix the corners {', '.join(sorted(headers))}")
    missing = sorted(wanted - set(cells))
    if missing:
        stop(f"no Liberty file has {' '.join(missing)}")
    return cells, headers.pop()


def table_value(group, templates, slew, load, where):
    table = group[2]["attributes"]
    variables, indexes = templates.get(group[1][0] if group[1] else "", (None, None))
    if not variables or "values" not in table:
        stop(f"{where}: no template or values")
    axes = []
    for k in range(1, len(variables) + 1):
        index = table.get(f"index_{k}", [indexes.get(f"index_{k}", "")])[0]
        axes.append([float(value) for value in index.split(",") if value.strip()])
    rows = [[float(value) for value in row.split(",")] for row in table["values"]]
    point = [{"input_net_transition": slew, "total_output_net_capacitance": load}.get(variable) for variable in variables]
    if None in point or len(axes) != 2 or min(len(axis) for axis in axes) < 2 or len(rows) != len(axes[0]):
        stop(f"{where}: not a table of input transition and load")

    # off the grid the end segments are extended, as static timing does
    spans = []
    for axis, value in zip(axes, point):
        k = 0
        while k < len(axis) - 2 and value > axis[k + 1]:
            k += 1
        spans.append((k, (value - axis[k]) / (axis[k + 1] - axis[k])))
    (i, x), (j, y) = spans
    return (rows[i][j] * (1 - x) * (1 - y) + rows[i + 1][j] * x * (1 - y)
            + rows[i][j + 1] * (1 - x) * y + rows[i + 1][j + 1] * x * y)


def cell_arcs(name, cell):
    groups = cell[0]["groups"]
    pins = [(names, child["attributes"], child["groups"]) for kind, names, child in groups if kind == "pin"]
    outputs = [pin for pin in pins if pin[1].get("direction") == "output"]

    # a flop is timed from its clock to QN
    types = ("combinational",)
    if any(kind == "ff" for kind, _, _ in groups):
        outputs = [pin for pin in outputs if "QN" in pin[0]]
        types = ("rising_edge", "falling_edge")
    if len(outputs) != 1:
        stop(f"{name} has {len(outputs)} outputs to time, not one")
    arcs = []
    for kind, _, timing in outputs[0][2]:
        if kind == "timing" and timing["attributes"].get("timing_type", "combinational") in types:
            tables = {group[0]: group for group in timing["groups"]}
            related = timing["attributes"].get("related_pin")
            if "cell_rise" not in tables or "cell_fall" not in tables:
                stop(f"{name}: the arc from {related} lacks cell_rise or cell_fall")
            arcs.append((related, tables["cell_rise"], tables["cell_fall"]))
    if not arcs:
        stop(f"{name} has no {' or '.join(types)} arc to {outputs[0][0][0]}")

    inputs = [attributes.get("capacitance") for names, attributes, _ in pins if attributes.get("direction") == "input" for _ in names]
    if None in inputs:
        stop(f"{name} has an input pin without capacitance")
    return arcs, [float(value) * cell[1][1] for value in inputs]


def cell_delay(name, cell, slew, load):
    time, capacitance = cell[1]
    return max(table_value(table, cell[2], slew / time, load / capacitance, f"{name} arc from {related}") * time
               for related, *tables in cell_arcs(name, cell)[0] for table in tables)


def wire(arguments):
    cells, corner = read_liberty(arguments.lib, set(arguments.cells) | {arguments.driver})
    layers = {}
    with open_file(arguments.rc) as source:
        for line in source:
            layer = re.search(r"^\s*set_layer_rc\s.*-layer\s+(\S+)", line)
            values = re.search(r"-resistance\s+(\S+)", line), re.search(r"-capacitance\s+(\S+)", line)
            if layer and all(values):
                layers[layer[1]] = [float(value[1]) for value in values]
    missing = [layer for layer in arguments.layers if layer not in layers]
    if missing:
        stop(f"{arguments.rc} gives no resistance and capacitance for {' '.join(missing)}")
    resistance, capacitance = (sum(layers[layer][k] for layer in arguments.layers) / len(arguments.layers) for k in (0, 1))
    inputs = [value for name in arguments.cells for value in cell_arcs(name, cells[name])[1]]
    pin = arguments.load if arguments.load is not None else sum(inputs) / len(inputs)

    print(f"wire delay at {corner}")
    print(f"lib: {' '.join(arguments.lib)}")
    print(f"rc: {arguments.rc}, mean of {' '.join(arguments.layers)}: R {resistance:.5f} kohm/um, C {capacitance:.5f} fF/um")
    source = "given" if arguments.load is not None else f"mean of the {len(inputs)} input pins of the cells"
    print(f"input slew {arguments.slew:g} ps, far end pin {pin:.3f} fF ({source}), first leg driven by {arguments.driver}")
    print()

    # every leg ends on the same pin and every input sees the same slew
    def added(name, length):
        alone = cell_delay(name, cells[name], arguments.slew, pin)
        loaded = cell_delay(name, cells[name], arguments.slew, pin + capacitance * length)
        elmore = resistance * length * (capacitance * length / 2 + pin)
        return alone, loaded, elmore, loaded - alone + elmore

    rows = []
    for name in arguments.cells:
        for length in arguments.lengths:
            alone, loaded, elmore, step = added(name, length)
            first = added(arguments.driver, length)[3]
            rows.append([name, f"{length:g}", f"{alone:.2f}", f"{loaded:.2f}", f"{loaded - alone:.2f}", f"{elmore:.3f}",
                         f"{step:.2f}", f"{first:.2f}", f"{first + step:.2f}"])
    print_table(["cell", "L um", "pin ps", "pin+wire ps", "cell step", "elmore ps", "added ps", "first leg", "detour 2L"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(required=True)
    mix = commands.add_parser("usage")
    mix.set_defaults(run=usage)
    mix.add_argument("--def", dest="def_file", required=True)
    mix.add_argument("--lef", nargs="+", required=True)
    delay = commands.add_parser("wire")
    delay.set_defaults(run=wire)
    for option in ("--lib", "--layers", "--cells"):
        delay.add_argument(option, nargs="+", required=True)
    delay.add_argument("--rc", required=True)
    delay.add_argument("--lengths", nargs="+", type=float, required=True)
    delay.add_argument("--slew", type=float, required=True)
    delay.add_argument("--load", type=float)
    delay.add_argument("--driver", default="BUFx2_ASAP7_75t_L")
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
