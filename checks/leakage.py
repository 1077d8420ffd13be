#!/usr/bin/env python3
"""Standard-cell leakage of a release against an earlier one.

Reads the instance tables of flow/scripts/leakage.tcl (instance, master,
leakage in watts from the timer's power report) for the earlier release and
the new one, at the corner that the bound applies to and, for the record, at
others. Standard cells are those of the kit's three flavours; the macros are
left out, since the specification gives their power apart. Sums by flavour,
and fails where the new release's standard-cell leakage at the bound's corner
exceeds the given share of the earlier one's, where a table is missing,
empty or has a line that does not parse, or where the two tables do not hold
the same instances.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from outcome import fail, verdict

NAME = "LEAKAGE"
VT = re.compile(r"_ASAP7_75t_(L|SL|R)$")
FLAVOURS = ("SL", "L", "R")


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(NAME, f"missing input {path} ({error.strerror})")
    rows = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        try:
            name, master, leakage = fields
            value = float(leakage)
        except ValueError:
            fail(NAME, f"{path}:{number}: cannot read '{line[:80]}'")
        rows[name] = (master, value)
    if not rows:
        fail(NAME, f"{path} holds no instance")
    return rows


def by_flavour(rows):
    sums = {flavour: [0, 0.0] for flavour in FLAVOURS}
    macros = 0.0
    for master, value in rows.values():
        match = VT.search(master)
        if match:
            sums[match[1]][0] += 1
            sums[match[1]][1] += value
        else:
            macros += value
    if not sum(count for count, _ in sums.values()):
        fail(NAME, "no standard cell in the table")
    return sums, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", nargs="+", required=True, metavar="CORNER=TABLE", help="earlier release, per corner")
    parser.add_argument("--after", nargs="+", required=True, metavar="CORNER=TABLE", help="new release, per corner")
    parser.add_argument("--corner", required=True, help="the corner of the bound")
    parser.add_argument("--max-ratio", type=float, required=True, help="bound on after / before at that corner")
    parser.add_argument("--added", nargs="*", default=[], metavar="PATTERN",
                        help="names of instances that only the new release may hold")
    arguments = parser.parse_args()

    def tables(pairs):
        found = {}
        for pair in pairs:
            if "=" not in pair:
                fail(NAME, f"'{pair}' is not CORNER=TABLE")
            corner, path = pair.split("=", 1)
            found[corner] = read_table(path)
        return found

    before = tables(arguments.before)
    after = tables(arguments.after)
    if arguments.corner not in before or arguments.corner not in after:
        fail(NAME, f"no table at the corner {arguments.corner} for both releases")
    failures = []
    figure = ""
    for corner in sorted(set(before) & set(after)):
        added = sorted(name for name in set(after[corner]) - set(before[corner])
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.added))
        only = sorted((set(before[corner]) ^ set(after[corner])) - set(added))
        if only:
            failures.append(f"{corner}: the releases differ in {len(only)} instances, first {only[0]}")
            continue
        if added:
            print(f"{corner}: {len(added)} instances added in the new release, counted in its leakage")
        old, old_macros = by_flavour(before[corner])
        new, new_macros = by_flavour(after[corner])
        old_total = sum(value for _, value in old.values())
        new_total = sum(value for _, value in new.values())
        ratio = new_total / old_total if old_total > 0 else float("inf")
        print(f"{corner}: standard cells {old_total * 1e3:.4f} mW before, {new_total * 1e3:.4f} mW after, "
              f"{100 * ratio:.1f}%; macros {old_macros * 1e3:.4f} and {new_macros * 1e3:.4f} mW, not counted")
        for flavour in FLAVOURS:
            print(f"{corner}:   {flavour:>2}: {old[flavour][0]:6d} cells {old[flavour][1] * 1e3:.4f} mW before, "
                  f"{new[flavour][0]:6d} cells {new[flavour][1] * 1e3:.4f} mW after")
        if corner == arguments.corner:
            figure = f"{corner} {new_total * 1e3:.4f} mW, {100 * ratio:.1f}% of {old_total * 1e3:.4f} mW"
            if ratio > arguments.max_ratio:
                failures.append(f"{corner}: {100 * ratio:.1f}% of the earlier leakage, above {100 * arguments.max_ratio:.0f}%")
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(verdict(NAME, failures, figure or "no figure"))


if __name__ == "__main__":
    main()
