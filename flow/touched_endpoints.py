#!/usr/bin/env python3
"""Sign-off's slack at the register inputs that a metal ECO touched, before and after.

The endpoints are the D and SI pins that the edit list moves, and any others
given. Each slack is the least over the modes in sign-off's timing tables.
"""

import argparse
import sys
from pathlib import Path

MODES = ("func", "capture", "mbist", "shift")
CORNERS = ("SS", "FF")


def slacks(folder, ends):
    found = {}
    for mode in MODES:
        for corner in CORNERS:
            path = Path(folder) / mode / corner / "sta.tsv"
            if not path.exists():
                sys.exit(f"touched_endpoints: no {path}")
            for line in path.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] != "slack" or len(fields) < 6 or fields[5] not in ends:
                    continue
                key = (fields[5], corner, fields[1])
                value = float(fields[4]) * 1000
                found[key] = min(value, found.get(key, value))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--edits", required=True)
    parser.add_argument("--before", required=True, help="sign-off's timing folder of the start layout")
    parser.add_argument("--after", required=True, help="sign-off's timing folder of the changed layout")
    parser.add_argument("--extra", nargs="*", default=[], help="more endpoints, INSTANCE/PIN")
    arguments = parser.parse_args()

    ends = list(arguments.extra)
    for line in Path(arguments.edits).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "pin" and fields[2] in ("D", "SI"):
            ends.append(f"{fields[1]}/{fields[2]}")
    before = slacks(arguments.before, set(ends))
    after = slacks(arguments.after, set(ends))
    print("endpoint\tsetup_ss_before\tsetup_ss_after\thold_ff_before\thold_ff_after")
    for end in ends:
        row = [end]
        for corner, side in (("SS", "max"), ("FF", "min")):
            for table in (before, after):
                value = table.get((end, corner, side))
                row.append("-" if value is None else f"{value:.1f}")
        if row[2] == "-" or row[4] == "-":
            sys.exit(f"touched_endpoints: sign-off did not time {end} after the change")
        print("\t".join(row))


if __name__ == "__main__":
    main()
