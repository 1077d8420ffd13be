#!/usr/bin/env python3
"""Gap between a layout stage's setup slack and sign-off's, per endpoint.

--endpoints writes the endpoints of sign-off's timing tables (MODE/SS/sta.tsv
under --signoff) for flow/scripts/endpoint_slack.tcl; --stage then reads that
script's table and reports, over the endpoints within --window ns of zero in
sign-off, how far the stage's slack lies above sign-off's (the stage being
optimistic), as the largest figure and by percentile. A missing table, a
line that does not parse or no endpoint in the window ends with an error.
"""
import argparse
import statistics
import sys
from pathlib import Path

MODES = ("func", "capture", "mbist")


def signoff_slacks(folder):
    slacks = {}
    for mode in MODES:
        path = Path(folder) / mode / "SS" / "sta.tsv"
        if not path.exists():
            sys.exit(f"slack_gap: no {path}")
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[:3] == ["slack", "max", "setup"]:
                end, value = fields[5], float(fields[4])
                slacks[end] = min(value, slacks.get(end, value))
    if not slacks:
        sys.exit(f"slack_gap: no setup slack in {folder}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the start layout")
    parser.add_argument("--endpoints", help="write the endpoint list here")
    parser.add_argument("--stage", help="the stage's table from endpoint_slack.tcl (ps)")
    parser.add_argument("--window", type=float, default=0.15, help="ns of sign-off slack")
    arguments = parser.parse_args()
    slacks = signoff_slacks(arguments.signoff)
    if arguments.endpoints:
        Path(arguments.endpoints).write_text("".join(f"{end}\n" for end in sorted(slacks)))
        print(f"slack_gap: {len(slacks)} endpoints written")
    if not arguments.stage:
        return
    gaps = []
    missing = 0
    if not Path(arguments.stage).exists():
        sys.exit(f"slack_gap: no {arguments.stage}")
    for number, line in enumerate(Path(arguments.stage).read_text().splitlines(), 1):
        try:
            end, value = line.split("\t")
        except ValueError:
            sys.exit(f"slack_gap: {arguments.stage}:{number}: cannot read '{line[:80]}'")
        if value == "NA" or value == "INF":
            missing += 1
            continue
        if end in slacks and slacks[end] < arguments.window:
            gaps.append((float(value) / 1000 - slacks[end], end))
    if not gaps:
        sys.exit("slack_gap: no endpoint in the window")
    gaps.sort(reverse=True)
    values = [gap for gap, _ in gaps]
    print(f"slack_gap: {len(gaps)} endpoints within {arguments.window * 1000:.0f} ps of zero at sign-off, "
          f"{missing} not found by the stage")
    print(f"slack_gap: stage above sign-off by at most {values[0] * 1000:.2f} ps ({gaps[0][1]}), "
          f"99th percentile {values[len(values) // 100] * 1000:.2f} ps, median {statistics.median(values) * 1000:.2f} ps")


if __name__ == "__main__":
    main()
