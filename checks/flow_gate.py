#!/usr/bin/env python3
"""Fails the flow on negative slack or router violations that signoff/pending does not list."""

import argparse
import re
import sys
from pathlib import Path

# own keys in signoff/pending, without a colon
KEYS = {
    "setup_slow": "flow_setup_slack",
    "setup_fast": "flow_setup_slack",
    "hold_slow": "flow_hold_slack",
    "hold_fast": "flow_hold_slack",
    "router": "flow_router_violations",
}


def stop(text):
    print(f"FAIL gate: {text}")
    print("FLOW GATE FAIL (cannot judge)")
    sys.exit(2)


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def figures(log, stage):
    found = None
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith(f"figures: stage={stage} "):
            found = dict(word.split("=", 1) for word in line.split()[1:])
    if found is None:
        stop(f"no figures line for stage {stage} in {log}")
    return found


def violations(report):
    text = Path(report).read_text(errors="replace")
    return len(re.findall(r"^\s*violation type", text, re.M | re.I))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the last stage, with its figures line")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--drc", action="append", default=[], help="router violation reports")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    listed = pending_keys(arguments.pending) if Path(arguments.pending).exists() else set()
    values = figures(arguments.log, arguments.stage)
    failed = []
    for corner in ("slow", "fast"):
        for side in ("setup", "hold"):
            name = f"{side}_wns_{corner}"
            if name not in values:
                stop(f"{name} missing from the figures line")
            worst = float(values[name])
            key = KEYS[f"{side}_{corner}"]
            ok = worst >= 0 or key in listed
            print(f"{'PASS' if ok else 'FAIL'} {side} {corner}: WNS {worst:.1f} ps{'' if worst >= 0 else ', listed as ' + key if key in listed else ''}")
            if not ok:
                failed.append(name)
    for report in arguments.drc:
        if not Path(report).exists():
            stop(f"router report {report} missing")
        count = violations(report)
        ok = count == 0 or KEYS["router"] in listed
        print(f"{'PASS' if ok else 'FAIL'} router: {count} violations in {report}")
        if not ok:
            failed.append(report)
    print("FLOW GATE PASS" if not failed else f"FLOW GATE FAIL ({len(failed)})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
