#!/usr/bin/env python3
"""Holds a Liberty timing model of the block to the flat timing of its routed layout at the same corner."""

import argparse
import bisect
import re
import sys
from pathlib import Path

from outcome import fail, verdict

NAME = "TIMING MODEL"
SHOWN = 20
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02

# Which figures each corner's model is held to: the slow model serves setup
# and the latest output delays at the top, the fast one hold and the
# earliest, the typical one both. Input constraints are compared at every
# corner.
KINDS = {
    "slow": ("setup", "hold", "late"),
    "fast": ("setup", "hold", "early"),
    "typical": ("setup", "hold", "late", "early"),
}
CONSTRAINTS = {
    "setup_rising": ("setup", "rising"), "setup_falling": ("setup", "falling"),
    "recovery_rising": ("setup", "rising"), "recovery_falling": ("setup", "falling"),
    "hold_rising": ("hold", "rising"), "hold_falling": ("hold", "falling"),
    "removal_rising": ("hold", "rising"), "removal_falling": ("hold", "falling"),
}
DELAYS = {"rising_edge": "rising", "falling_edge": "falling"}
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}


class ReadError(Exception):
    pass


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise ReadError(f"missing input {path} ({error.strerror})")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    lines = [0]
    for match in re.finditer("\n", text):
        lines.append(match.start())
    tokens = [(match.group(), match.start()) for match in TOKEN.finditer(text)]

    def where(index):
        offset = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        return f"{path}:{bisect.bisect_left(lines, offset)}"

    def expect(index, value):
        if index >= len(tokens) or tokens[index][0] != value:
            raise ReadError(f"{where(index)}: '{value}' expected")

    def parse_body(index, group):
        while True:
            if index >= len(tokens):
                raise ReadError(f"{path}: ends inside group {group.kind}")
            word = tokens[index][0]
            if word == "}":
                return index + 1
            if word in "(){}:;,":
                raise ReadError(f"{where(index)}: '{word}' where a name was expected")
            index += 1
            if tokens[index][0] == ":":
                index += 1
                value = []
                while tokens[index][0] != ";":
                    if tokens[index][0] in "{}":
                        raise ReadError(f"{where(index)}: attribute {word} is not closed")
                    value.append(tokens[index][0].strip('"'))
                    index += 1
                group.attributes[word] = " ".join(value)
                index += 1
            elif tokens[index][0] == "(":
                index += 1
                arguments = []
                while tokens[index][0] != ")":
                    if tokens[index][0] != ",":
                        arguments.append(tokens[index][0].strip('"'))
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index][0] == "{":
                    child = Group(word, arguments)
                    index = parse_body(index + 1, child)
                    group.groups.append(child)
                else:
                    group.complex.setdefault(word, []).append(arguments)
                    if index < len(tokens) and tokens[index][0] == ";":
                        index += 1
            else:
                raise ReadError(f"{where(index)}: '{tokens[index][0]}' cannot follow {word}")

    try:
        if tokens[0][0] != "library":
            raise ReadError(f"{path}: does not start with a library group")
        expect(1, "(")
        closing = 2
        while tokens[closing][0] != ")":
            closing += 1
        expect(closing + 1, "{")
        library = Group("library", [tokens[2][0].strip('"')])
        parse_body(closing + 2, library)
    except IndexError:
        raise ReadError(f"{path}: ends inside a statement")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]
    except ValueError:
        raise ReadError(f"{where}: '{text}' is not a list of numbers")


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.arguments[0] if group.arguments else "scalar")
        if group.arguments and group.arguments[0] != "scalar" and template is None:
            raise ReadError(f"{where}: table template {group.arguments[0]} is not defined")
        self.variables = []
        self.axes = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                break
            axis = group.complex.get(f"index_{number}") or (template.complex.get(f"index_{number}") if template else None)
            if not axis:
                raise ReadError(f"{where}: table {group.kind} has no index_{number}")
            self.variables.append(variable)
            self.axes.append(numbers(" ".join(axis[0]), where))
        rows = group.complex.get("values")
        if not rows:
            raise ReadError(f"{where}: table {group.kind} has no values")
        self.values = [numbers(row, where) for row in rows[0]]
        if len(self.axes) == 2:
            if len(self.values) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in self.values):
                raise ReadError(f"{where}: table {group.kind} does not match its indices")
        elif len(self.axes) == 1:
            self.values = [value for row in self.values for value in row]
            if len(self.values) != len(self.axes[0]):
                raise ReadError(f"{where}: table {group.kind} does not match its index")
        elif len(self.axes) > 2:
            raise ReadError(f"{where}: table {group.kind} has three indices")
        else:
            self.values = [value for row in self.values for value in row][:1]
            if not self.values:
                raise ReadError(f"{where}: table {group.kind} has an empty value")

    def at(self, point):
        """Value at the point (variable: value), linear between and beyond the indices."""
        if not self.axes:
            return self.values[0]
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise ReadError(f"the model's tables use {variable}, which the comparison does not set")
            coordinates.append(point[variable])
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values, coordinates[0])
        column = [interpolate(self.axes[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.axes[0], column, coordinates[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = max(1, min(len(axis) - 1, bisect.bisect_left(axis, x)))
    x0, x1 = axis[index - 1], axis[index]
    y0, y1 = values[index - 1], values[index]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def model_arcs(path, clock_slew, data_slew, load):
    """Figures of the model at the comparison point, by (kind, port, clock, edge, transition), and its pins."""
    library = read_liberty(path)
    time_unit = TIME_UNITS.get(library.attributes.get("time_unit", "").replace(" ", ""))
    if time_unit is None:
        raise ReadError(f"{path}: time_unit '{library.attributes.get('time_unit')}' cannot be read")
    load_unit = library.complex.get("capacitive_load_unit")
    if not load_unit or len(load_unit[0]) != 2 or load_unit[0][1].lower() not in LOAD_UNITS:
        raise ReadError(f"{path}: capacitive_load_unit cannot be read")
    load_scale = float(load_unit[0][0]) * LOAD_UNITS[load_unit[0][1].lower()]
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ReadError(f"{path} holds {len(cells)} cells where one is expected")
    cell = cells[0]

    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.arguments[0]] = group
        elif group.kind == "bus":
            for member in group.children("pin"):
                pins[member.arguments[0]] = member
    if not pins:
        raise ReadError(f"{path}: cell {cell.arguments[0]} has no pins")

    point_constraint = {"related_pin_transition": clock_slew / time_unit, "constrained_pin_transition": data_slew / time_unit}
    point_delay = {"input_net_transition": clock_slew / time_unit, "total_output_net_capacitance": load / load_scale}
    arcs = {}
    directions = {}
    for name, pin in pins.items():
        directions[name] = pin.attributes.get("direction")
        delays = {}
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            where = f"{path}: pin {name}, {timing_type} of {related}"
            if timing_type in CONSTRAINTS:
                kind, edge = CONSTRAINTS[timing_type]
                for table_kind, transition in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    for table in timing.children(table_kind):
                        value = Table(table, templates, where).at(point_constraint) * time_unit
                        key = (kind, name, related, edge, transition)
                        arcs[key] = max(arcs.get(key, value), value)
            elif timing_type in DELAYS:
                delays.setdefault((related, DELAYS[timing_type]), []).append((timing, where))
        # The model holds its earliest delays in the timing groups that carry
        # an sdf_cond and its latest in those that do not. A single group
        # serves both.
        for (related, edge), entries in delays.items():
            early = [entry for entry in entries if "sdf_cond" in entry[0].attributes]
            late = [entry for entry in entries if "sdf_cond" not in entry[0].attributes]
            if len(early) > 1 or len(late) > 1 or not late:
                raise ReadError(f"{entries[0][1]}: {len(entries)} delay groups that cannot be told apart as earliest and latest")
            for kind, chosen in (("late", late[0]), ("early", (early or late)[0])):
                timing, where = chosen
                for table_kind, transition in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    for table in timing.children(table_kind):
                        arcs[(kind, name, related, edge, transition)] = Table(table, templates, where).at(point_delay) * time_unit
    return arcs, directions, library.arguments[0]


# flat figures

def flat_figures(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"missing input {path} ({error.strerror})")
    header = {}
    ports = {}
    figures = {}
    libraries = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            words = line[1:].split()
            if len(words) == 2 and words[0] in ("input_slew_ps", "output_load_ff", "constraints"):
                header[words[0]] = words[1]
            elif words[:1] == ["derates"]:
                header["derates"] = words[1:]
            elif words[:1] == ["library"]:
                libraries.append(words[1])
            elif "corner" in words:
                header["corner"] = words[-1]
            continue
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif fields[0] in ("setup", "hold", "late", "early", "bounded_setup", "bounded_hold") and len(fields) == 6:
            try:
                figures[tuple(fields[:5])] = float(fields[5])
            except ValueError:
                raise ReadError(f"{path}:{number}: '{fields[5]}' is not a number")
        else:
            raise ReadError(f"{path}:{number}: the line cannot be read")
    for key in ("corner", "input_slew_ps", "output_load_ff", "derates"):
        if key not in header:
            raise ReadError(f"{path} does not give its {key.replace('_', ' ')}")
    if not ports:
        raise ReadError(f"{path} lists no ports")
    if not figures:
        raise ReadError(f"{path} holds no figures")
    return header, ports, figures, libraries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="Liberty model of the block at one corner")
    parser.add_argument("--flat", required=True, help="figures of flow/scripts/port_timing.tcl at the same corner")
    parser.add_argument("--corner", required=True, choices=sorted(KINDS), help="corner of both inputs")
    arguments = parser.parse_args()

    try:
        header, ports, flat, libraries = flat_figures(arguments.flat)
        if header["corner"] != arguments.corner:
            raise ReadError(f"{arguments.flat} was taken at the {header['corner']} corner, not the {arguments.corner} one")
        slew = float(header["input_slew_ps"])
        load = float(header["output_load_ff"])
        model, directions, library = model_arcs(arguments.lib, slew, slew, load)
    except ReadError as error:
        fail(NAME, str(error))

    failures = []
    shown = {}

    def check(ok, rule, text):
        if ok:
            print(f"PASS {rule}: {text}")
            return
        shown[rule] = shown.get(rule, 0) + 1
        if rule not in failures:
            failures.append(rule)
        if shown[rule] <= SHOWN:
            print(f"FAIL {rule}: {text}")

    print(f"model {library} from {arguments.lib}; flat timing from {arguments.flat} "
          f"({header.get('constraints', 'constraints not named')}, {len(libraries)} libraries)")
    print(f"comparison at {slew:g} ps input and clock slew and {load:g} fF output load; tolerance {TOLERANCE_PS:g} ps "
          f"or {100 * TOLERANCE_SHARE:g}% of the flat figure, whichever is larger")
    derated = ", ".join(header["derates"]) or "none"
    print(f"flat figures with the derates of the constraints: {derated}; the others without them")

    # Since release 1.2 the model carries the standard cells' leakage at its corner.
    try:
        leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;", Path(arguments.lib).read_text(), re.M)
    except OSError as error:
        fail(NAME, f"missing input {arguments.lib} ({error.strerror})")
    check(leakage is not None and float(leakage[1]) > 0, "leakage",
          f"cell_leakage_power {leakage[1] if leakage else 'missing'} in the model")

    for port in sorted(ports):
        if port not in directions:
            check(False, "pins", f"port {port} is no pin of the model")
        elif directions[port] != ports[port]:
            check(False, "pins", f"port {port} is {ports[port]} in the layout and {directions[port]} in the model")
    for pin in sorted(set(directions) - set(ports)):
        check(False, "pins", f"the model's pin {pin} is no port of the layout")
    if "pins" not in failures:
        check(True, "pins", f"{len(ports)} ports with their directions")

    kinds = KINDS[arguments.corner]
    bounded = {(key[0][len("bounded_"):],) + key[1:]: value for key, value in flat.items() if key[0].startswith("bounded_")}
    labels = {"setup": "setup constraint", "hold": "hold constraint", "late": "latest delay", "early": "earliest delay"}
    for kind in kinds:
        rule = f"arcs/{kind}"
        compared = 0
        worst = (0.0, None)
        for key in sorted(key for key in flat if key[0] == kind):
            _, port, clock, edge, transition = key
            name = f"{port} {transition} against the {edge} edge of {clock}"
            if key in bounded:
                continue
            if key not in model:
                check(False, rule, f"{name}: the model has no {labels[kind]}, flat timing gives {flat[key]:.1f} ps")
                continue
            compared += 1
            difference = model[key] - flat[key]
            tolerance = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat[key]))
            if abs(difference) > abs(worst[0]):
                worst = (difference, name)
            if abs(difference) > tolerance:
                check(False, rule, f"{name}: {labels[kind]} {model[key]:.1f} ps in the model and {flat[key]:.1f} ps "
                                   f"in flat timing ({difference:+.1f} ps, tolerance {tolerance:.1f} ps)")
        skipped = sorted(key for key in bounded if key[0] == kind)
        if skipped:
            names = sorted({key[1] for key in skipped})
            print(f"not compared: {len(skipped)} {labels[kind]}s of {', '.join(names)}, whose paths run under a path delay "
                  f"exception that leaves out the clock arrival, which a model cannot hold")
        for key in sorted(key for key in model if key[0] == kind and key not in flat and key not in bounded and key[1] in ports):
            _, port, clock, edge, transition = key
            check(False, rule, f"{port} {transition} against the {edge} edge of {clock}: the model holds a {labels[kind]} "
                               f"of {model[key]:.1f} ps that flat timing does not have")
        if not compared:
            check(False, rule, f"no {labels[kind]} to compare")
        elif rule not in failures:
            check(True, rule, f"{compared} {labels[kind]}s within tolerance, the largest difference {worst[0]:+.2f} ps ({worst[1]})")

    for rule, count in shown.items():
        if count > SHOWN:
            print(f"FAIL {rule}: {count - SHOWN} more failures of this rule")
    total = sum(1 for key in flat if key[0] in kinds)
    return verdict(NAME, failures, f"{arguments.corner} corner, {total} flat figures of {len(ports)} ports")


if __name__ == "__main__":
    sys.exit(main())
