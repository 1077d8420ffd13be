#!/usr/bin/env python3
"""Measures the spare cell groups of a routed DEF and their reach over the logic."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from outcome import fail, verdict

NAME = "SPARE CELLS"
VT = re.compile(r"_ASAP7_75t_(L|SL|R)$")
SPARE = re.compile(r"^spare_(x\d{3}_y\d{3})_([a-z0-9]+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")
SUPPLY_PINS = {"VDD", "VSS"}
REGION_GAP_UM = 50.0
SHOWN = 5


def read(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        fail(NAME, f"missing input {path} ({error.strerror})")


def plain(name):
    return name.replace("\\", "")


class Cell:
    def __init__(self, body):
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        self.size = (float(size[1]), float(size[2])) if size else None
        kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
        self.block = bool(kind) and kind[1] == "BLOCK"
        self.inputs, self.outputs, self.signals = [], [], []
        for pin, text in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            if pin in SUPPLY_PINS:
                continue
            self.signals.append(pin)
            direction = re.search(r"^\s*DIRECTION\s+(\w+)", text, re.M)
            if direction and direction[1] == "INPUT":
                self.inputs.append(pin)
            elif direction and direction[1] == "OUTPUT":
                self.outputs.append(pin)


def lef_cells(paths):
    cells = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", read(path), re.M | re.S):
            cells[name] = Cell(body)
    if not cells:
        fail(NAME, "no cell in the LEF")
    return cells


def section(text, keyword, path):
    start = re.search(rf"^{keyword}\s+(\d+)\s*;", text, re.M)
    end = text.find(f"\nEND {keyword}", start.end()) if start else -1
    if end < 0:
        fail(NAME, f"{path} has no {keyword} section")
    statements = [statement.strip() for statement in text[start.end():end].split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(start[1]):
        fail(NAME, f"{path} lists {len(statements)} {keyword} entries where its header says {start[1]}")
    return statements


def read_def(path):
    text = read(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(NAME, f"{path} has no UNITS DISTANCE MICRONS")
    scale = float(units[1])

    components = {}
    for statement in section(text, "COMPONENTS", path):
        head = re.match(r"-\s+(\S+)\s+(\S+)\s", statement)
        placement = PLACEMENT.findall(statement)
        if not head or len(placement) != 1:
            fail(NAME, f"{path}: cannot read component '{statement[:100]}'")
        status, x, y, orientation = placement[0]
        components[plain(head[1])] = (head[2], status, int(x) / scale, int(y) / scale, orientation)

    # connections only, the routing after the first option is skipped
    nets = {}
    supplies = set()
    for keyword in ("SPECIALNETS", "NETS"):
        for statement in section(text, keyword, path):
            head = re.match(r"-\s+(\S+)(.*)", re.split(r"\s\+\s", statement, maxsplit=1)[0], re.S)
            if not head or CONNECTION.sub("", head[2]).strip():
                fail(NAME, f"{path}: cannot read {keyword} entry '{statement[:100]}'")
            pins = [(plain(instance), pin) for instance, pin in CONNECTION.findall(head[2])]
            if keyword == "SPECIALNETS":
                supplies.add(plain(head[1]))
            nets.setdefault(plain(head[1]), []).extend(pins)
    return components, nets, supplies


def read_chains(path):
    chained = set()
    for number, line in enumerate(read(path).splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(NAME, f"{path}:{number}: cannot read '{line[:100]}'")
        chained.add(plain(fields[2]))
    if not chained:
        fail(NAME, f"{path} lists no scan flop")
    return chained


def read_edits(path):
    """Used spares and their functions, and the pin moves as (instance, pin): (from net, to net)."""
    used, moves = {}, {}
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "spare" and len(fields) >= 4:
            used[plain(fields[1])] = fields[2]
        elif fields[0] == "pin" and len(fields) == 5:
            moves[(plain(fields[1]), fields[2])] = (plain(fields[3]), plain(fields[4]))
        else:
            fail(NAME, f"{path}:{number}: cannot read '{line[:100]}'")
    if not used:
        fail(NAME, f"{path} names no used spare")
    return used, moves


def pairs(text, option):
    found = {}
    for word in text.split():
        function, _, base = word.partition("=")
        if not function or not base:
            fail(NAME, f"{option} '{word}' is not FUNCTION=CELL")
        found[function] = base
    if not found:
        fail(NAME, f"{option} names no cell")
    return found


def macro_regions(macros):
    """Macros in x order, split wherever the gap between them exceeds REGION_GAP_UM."""
    regions = []
    for low, high, name in sorted(macros):
        if regions and low - regions[-1][1] <= REGION_GAP_UM:
            regions[-1][1] = max(regions[-1][1], high)
            regions[-1][2].append(name)
        else:
            regions.append([low, high, [name]])
    for region in regions:
        leading = dict.fromkeys(name.split(".")[0] for name in region[2])
        region[2] = " + ".join(leading)
    return regions


def region_of(x, regions):
    if not regions or x < regions[0][0]:
        return "west strip"
    for low, high, name in regions:
        if x <= high:
            return f"{name} channels" if x >= low else "centre"
    return "east strip"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="standard cell and macro LEF")
    parser.add_argument("--chains", required=True, help="scan chain order file")
    parser.add_argument("--group", required=True, help='functions of a group and their cells, "inv=INVx1 buf=BUFx2 ..."')
    parser.add_argument("--tie", required=True, help='function and cell of the tie, "tie=TIELOx1"')
    parser.add_argument("--distance", type=float, required=True, help="um from a logic cell to the nearest full group")
    parser.add_argument("--spread", type=float, required=True, help="um from a member to its group centre")
    parser.add_argument("--edits", help="edit list of a metal ECO: used spares and the pins it moves")
    arguments = parser.parse_args()

    expected = pairs(arguments.group, "--group")
    tie_function, tie_base = next(iter(pairs(arguments.tie, "--tie").items()))
    expected[tie_function] = tie_base
    cells = lef_cells(arguments.lef)
    components, nets, supplies = read_def(arguments.def_file)
    chained = read_chains(arguments.chains)
    used, moves = read_edits(arguments.edits) if arguments.edits else ({}, {})

    for name, (master, *_) in components.items():
        if master not in cells or not cells[master].size:
            fail(NAME, f"no LEF size for {master} ({name})")
    macros = {name for name, (master, *_) in components.items() if cells[master].block or master.startswith("fakeregfile")}

    def centre(name):
        master, _, x, y, orientation = components[name]
        width, height = cells[master].size
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    # groups by grid tag
    groups = {}
    misnamed = []
    for name in components:
        match = SPARE.match(name)
        if match:
            groups.setdefault(match[1], {})[match[2]] = name
        elif name.startswith("spare_"):
            misnamed.append(name)
    if not groups:
        fail(NAME, "no spare group in the DEF")
    spares = {name: tag for tag, members in groups.items() for name in members.values()}

    faults = []
    middles = {}
    full = {}
    worst_spread = 0.0
    for tag, members in sorted(groups.items()):
        wrong = [f"no {function}" for function in expected if function not in members]
        for function, name in members.items():
            master = components[name][0]
            if function not in expected:
                wrong.append(f"extra {name}")
            elif VT.sub("", master) != expected[function] or not VT.search(master):
                wrong.append(f"{name} is {master}")
        points = [centre(name) for name in members.values()]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        middles[tag] = middle
        if not wrong and not any(name in used for name in members.values()):
            full[tag] = middle
        spread = max(abs(x - middle[0]) + abs(y - middle[1]) for x, y in points)
        worst_spread = max(worst_spread, spread)
        if spread > arguments.spread:
            wrong.append(f"members {spread:.2f} um from the centre")
        if wrong:
            faults.append(f"{tag}: {', '.join(wrong)}")

    # ties, inputs and outputs
    on_nets = {}
    moved = {instance for instance, _ in moves}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in spares or instance in moved:
                on_nets.setdefault((instance, pin), []).append(net)
    ties = {tag: members.get(tie_function) for tag, members in groups.items()}
    tie_nets = {}
    tie_faults = []
    for tag, members in sorted(groups.items()):
        tie = ties[tag]
        tie_pins = cells[components[tie][0]].outputs if tie else []
        found = on_nets.get((tie, tie_pins[0]), []) if len(tie_pins) == 1 else []
        if len(found) != 1 or found[0] in supplies:
            tie_faults.append(f"{tag}: tie {tie or 'missing'} drives {' '.join(found) or 'no net'}")
            continue
        tie_nets[tag] = found[0]
        wanted = {(tie, tie_pins[0])} | {(name, pin) for name in members.values() for pin in cells[components[name][0]].inputs
                                         if (name, pin) not in moves}
        foreign = sorted(set(nets[found[0]]) - wanted)
        if foreign:
            tie_faults.append(f"{tag}: tie net {found[0]} also reaches {', '.join(map(' '.join, foreign))}")
    output_faults = []
    for name, tag in sorted(spares.items()):
        cell = cells[components[name][0]]
        for pin in cell.inputs:
            if (name, pin) in moves:
                continue
            found = on_nets.get((name, pin), [])
            if found != [tie_nets.get(tag)]:
                where = " ".join(f"{net} (supply)" if net in supplies else net for net in found)
                tie_faults.append(f"{name} {pin} on {where or 'no net'}, not on the tie net")
        for pin in cell.outputs if name != ties[tag] else []:
            if (name, pin) in moves:
                continue
            for net in on_nets.get((name, pin), []):
                others = [connection for connection in nets[net] if connection != (name, pin)]
                if others:
                    output_faults.append(f"{name} {pin} drives {net} ({len(others)} other pins)")

    # connections of the edit list
    edit_faults = []
    for name, function in sorted(used.items()):
        if name not in spares:
            edit_faults.append(f"used spare {name} is no spare of the DEF")
        elif SPARE.match(name)[2] != function:
            edit_faults.append(f"used spare {name} listed as {function}")
        elif not any(instance == name for instance, _ in moves):
            edit_faults.append(f"used spare {name} has no pin moved")
    for (instance, pin), (_, target) in sorted(moves.items()):
        found = on_nets.get((instance, pin), [])
        if instance not in components:
            edit_faults.append(f"{instance} of the edit list is not in the DEF")
        elif instance in spares and instance not in used:
            edit_faults.append(f"{instance} {pin} is moved, but the spare is not listed as used")
        elif found != ([] if target == "-" else [target]):
            edit_faults.append(f"{instance} {pin} on {' '.join(found) or 'no net'}, not on {target}")

    # logic coverage
    logic = [name for name, (master, *_) in components.items()
             if (not name.startswith("spare_") or name in used) and name not in macros and cells[master].signals]
    if not logic:
        fail(NAME, "no logic cell in the DEF")
    centres = list(full.values())
    worst, worst_cell = 0.0, None
    uncovered = []
    for name in logic:
        x, y = centre(name)
        nearest = min((abs(x - gx) + abs(y - gy) for gx, gy in centres), default=float("inf"))
        if nearest > worst:
            worst, worst_cell = nearest, name
        if nearest > arguments.distance:
            uncovered.append(f"{name} {nearest:.2f} um")

    # counts
    regions = macro_regions([(components[name][2], 2 * centre(name)[0] - components[name][2], name) for name in macros])
    functions = Counter(SPARE.match(name)[2] for name in spares)
    flavours = Counter((VT.search(components[name][0]) or [None, "other"])[1] for name in spares)
    places = Counter(region_of(x, regions) for x, _ in sorted(middles.values()))
    print(f"spare groups: {len(groups)}, {len(full)} full, {len(spares)} cells, members at most {worst_spread:.2f} um from their centre")
    print("functions: " + ", ".join(f"{function} {functions[function]}" for function in expected))
    print("flavours: " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items())))
    print("macro regions: " + ", ".join(f"{name} {low:.2f}-{high:.2f} um" for low, high, name in regions))
    print("groups by region, west to east: " + ", ".join(f"{place} {count}" for place, count in places.items()))
    print(f"logic: {len(logic)} cells, farthest {worst:.2f} um from a full group ({worst_cell})")
    if arguments.edits:
        partly = {tag: members for tag, members in groups.items() if any(name in used for name in members.values())}
        print(f"used: {len(used)} spares in {len(partly)} groups, {len(moves)} pins moved, {len(full)} full groups left")
        for tag, members in sorted(partly.items()):
            free = [function for function in expected if function != tie_function and members.get(function) not in used]
            print(f"partly used {tag}: {' '.join(free)} free")

    failures = []

    def check(found, name, text):
        print(f"{'FAIL' if found else 'PASS'} {name}: {text}")
        for line in found[:SHOWN]:
            print(f"  {line}")
        if len(found) > SHOWN:
            print(f"  and {len(found) - SHOWN} more")
        if found:
            failures.append(name)

    check(faults, "spares/groups", f"{len(faults)} of {len(groups)} groups incomplete, with extra members or over {arguments.spread:g} um")
    check(misnamed, "spares/names", f"{len(misnamed)} spare_* cells outside the spare_x<X>_y<Y>_<function> pattern")
    check(tie_faults, "spares/ties", f"{len(tie_faults)} tie and input faults")
    check(output_faults, "spares/outputs", f"{len(output_faults)} spare outputs reaching other pins")
    unfixed = [f"{name} {components[name][1]}" for name in spares if components[name][1] != "FIXED"]
    check(unfixed, "spares/fixed", f"{len(unfixed)} spares not FIXED")
    stitched = sorted(name for name in chained if (name in spares or name.startswith("spare_")) and name not in used)
    if not arguments.edits:
        check(stitched, "spares/chains", f"{len(stitched)} spares among the {len(chained)} flops of {arguments.chains}")
        check(uncovered, "spares/coverage",
              f"{len(uncovered)} of {len(logic)} logic cells over {arguments.distance:g} um from a full group, farthest {worst:.2f} um")
        return verdict(NAME, failures, f"{len(full)} full groups of {len(groups)}, {len(logic)} logic cells within {worst:.2f} um")

    # The used flops are registers now and must be scanned. A used group no
    # longer counts for coverage, so the distance is reported, not judged.
    flops = sorted(name for name, function in used.items() if function == "flop")
    unchained = [f"{name} is on no chain" for name in flops if name not in chained]
    check(stitched + unchained, "spares/chains", f"{len(stitched)} unused spares among the {len(chained)} flops of {arguments.chains}, "
          f"{len(flops) - len(unchained)} of {len(flops)} used spare flops on a chain")
    check(edit_faults, "spares/edits", f"{len(edit_faults)} faults in {len(used)} used spares and {len(moves)} pin moves of {arguments.edits}")
    print(f"left: {len(full)} full groups, {len(uncovered)} of {len(logic)} logic cells over {arguments.distance:g} um from one, "
          f"farthest {worst:.2f} um ({worst_cell})")
    return verdict(NAME, failures, f"{len(full)} full groups of {len(groups)} left, logic within {worst:.2f} um of one")


if __name__ == "__main__":
    sys.exit(main())
