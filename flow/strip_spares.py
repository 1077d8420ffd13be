#!/usr/bin/env python3
"""Copies a flat gate-level netlist without its spare cells and their tie nets.

A spare may only connect to its group's tie net or be left open, and no other
cell may connect to a tie net; anything else stops the copy, since the spare
would then be part of the function.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--prefix", default="spare_x")
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
    except OSError as error:
        sys.exit(f"strip_spares: cannot read {args.netlist} ({error.strerror})")

    statements = text.split(";")
    instance = re.compile(r"^\s*(\S+)\s+\\?(" + re.escape(args.prefix) + r"\S*)\s*\((.*)\)\s*$", re.S)
    kept = []
    spares = 0
    tie_nets = set()
    for statement in statements:
        match = instance.match(statement)
        if not match:
            kept.append(statement)
            continue
        spares += 1
        name = match[2]
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match[3]):
            if not net:
                continue
            if not re.fullmatch(re.escape(args.prefix) + r"\w*_tielo", net):
                sys.exit(f"strip_spares: {name} pin {pin} is on {net}, which is no tie net of a spare group")
            tie_nets.add(net)
    if spares == 0:
        sys.exit(f"strip_spares: no cell named {args.prefix}* in {args.netlist}")

    # declarations of the tie nets go, and no other statement may name one
    result = []
    for statement in kept:
        declared = re.fullmatch(r"\s*wire\s+(\S+)\s*", statement)
        if declared and declared[1] in tie_nets:
            continue
        for net in re.findall(re.escape(args.prefix) + r"\w*", statement):
            sys.exit(f"strip_spares: {net} appears outside the spare cells: {statement.strip()[:120]}")
        result.append(statement)
    Path(args.output).write_text(";".join(result))
    print(f"strip_spares: {spares} spare cells and {len(tie_nets)} tie nets left out of {args.output}")


if __name__ == "__main__":
    main()
