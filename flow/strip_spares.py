#!/usr/bin/env python3
"""Copies a flat gate-level netlist without its spare cells and their tie nets.

A spare may only connect to its group's tie net or be left open, and no other
cell may connect to a tie net; anything else stops the copy, since the spare
would then be part of the function.

With the edit list of a metal ECO, the spares that it names as used stay in
the copy with their connections, and only the others must be unconnected.
With --hold, the used spare flops go as well and their output nets are tied
to the constants of a register at the given value.
"""

import argparse
import re
import sys
from pathlib import Path


def stop(text):
    sys.exit(f"strip_spares: {text}")


def read_used(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        stop(f"cannot read {path} ({error.strerror})")
    used = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or (fields[0] == "pin" and len(fields) == 5):
            continue
        if fields[0] != "spare" or len(fields) < 4:
            stop(f"{path}:{number}: cannot read '{line[:100]}'")
        used[fields[1]] = fields[2]
    if not used:
        stop(f"{path} names no used spare")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--prefix", default="spare_x")
    parser.add_argument("--edits", help="edit list whose 'spare' lines name the spares to keep")
    parser.add_argument("--hold", type=int, choices=(0, 1),
                        help="take the used spare flops out too and hold their outputs as for a register at this value")
    args = parser.parse_args()
    if args.hold is not None and not args.edits:
        stop("--hold needs --edits")

    try:
        text = Path(args.netlist).read_text()
    except OSError as error:
        stop(f"cannot read {args.netlist} ({error.strerror})")
    used = read_used(args.edits) if args.edits else {}
    held = {name for name, function in used.items() if function == "flop"} if args.hold is not None else set()
    if args.hold is not None and not held:
        stop(f"{args.edits} names no used spare flop to hold")

    statements = text.split(";")
    instance = re.compile(r"^\s*(\S+)\s+\\?(" + re.escape(args.prefix) + r"\S*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    tie_net = re.compile(re.escape(args.prefix) + r"\w*_tielo")
    found = {}
    for index, statement in enumerate(statements):
        match = instance.match(statement)
        if match:
            found[match[2]] = (index, connection.findall(match[3]))
    if not found:
        stop(f"no cell named {args.prefix}* in {args.netlist}")
    missing = sorted(set(used) - set(found))
    if missing:
        stop(f"used spare {missing[0]} of {args.edits} is not in {args.netlist}")

    # unused spares: tie nets or open only
    tie_nets = set()
    for name, (_, pins) in found.items():
        if name in used:
            continue
        for pin, net in pins:
            if not net:
                continue
            if not tie_net.fullmatch(net):
                stop(f"{name} pin {pin} is on {net}, which is no tie net of a spare group")
            tie_nets.add(net)

    # A used spare may keep inputs on its group's tie net, and the tie cell
    # then stays to drive them.
    kept_ties = {net for name in used if name not in held for _, net in found[name][1] if net in tie_nets}
    kept = set(used) - held | {net[:-len("lo")] for net in kept_ties}
    missing = sorted(net[:-len("lo")] for net in kept_ties if net[:-len("lo")] not in found)
    if missing:
        stop(f"no tie cell {missing[0]} for a used spare")
    removed = {index for name, (index, _) in found.items() if name not in kept}

    # held flops: their output nets become constants
    constants = {}
    for name in sorted(held):
        for pin, net in found[name][1]:
            if pin in ("Q", "QN") and net:
                constants[net] = args.hold ^ (pin == "QN")
            elif pin not in ("CLK", "D", "SE", "SI"):
                stop(f"held flop {name} has a pin {pin} that is not Q, QN, CLK, D, SE or SI")
        if not any(pin in ("Q", "QN") and net for pin, net in found[name][1]):
            stop(f"held flop {name} drives no net")

    # Declarations of the stripped tie nets go, and no other statement may
    # name a stripped spare or its net. Net names that only contain a spare
    # name (metal_spare_x..._y) are the ECO's own.
    named = re.compile(r"(?<![\w$])" + re.escape(args.prefix) + r"\w*")
    kept_statements = {found[name][0] for name in kept}
    result = []
    assigned = set()
    for index, statement in enumerate(statements):
        if index in removed:
            continue
        declared = re.fullmatch(r"\s*wire\s+(\S+)\s*", statement)
        if declared and declared[1] in tie_nets - kept_ties:
            continue
        if index not in kept_statements and not (declared and declared[1] in kept_ties):
            for net in named.findall(statement):
                stop(f"{net} appears outside the spare cells: {statement.strip()[:120]}")
        result.append(statement)
        if declared and declared[1] in constants:
            result.append(f"\n assign {declared[1]} = 1'b{constants[declared[1]]}")
            assigned.add(declared[1])
    if set(constants) - assigned:
        stop(f"held net {sorted(set(constants) - assigned)[0]} has no wire declaration")
    Path(args.output).write_text(";".join(result))
    stripped = len(found) - len(kept) - len(held)
    print(f"strip_spares: {stripped} spare cells and {len(tie_nets - kept_ties)} tie nets left out of {args.output}"
          + (f", {len(kept)} spares kept" if args.edits else "")
          + (f", {len(held)} flops held at {args.hold}" if held else ""))


if __name__ == "__main__":
    main()
