#!/usr/bin/env python3
"""Holds the control outputs to known values after reset, from an unknown and from random start states."""

import argparse
import shlex
import sys
from pathlib import Path

from outcome import fail, verdict
from simulation import SimulationError, run

NAME = "RESET X"
SIGNALS = ["ren_ready", "prd_valid[1]", "prd_valid[0]", "prd_tracked[1]", "prd_tracked[0]", "prd_use[1]", "prd_use[0]",
           "lsu_squash[1]", "lsu_squash[0]", "reg_ack", "tdo"]


def trace_of(lines):
    trace = []
    finished = False
    for line in lines:
        words = line.split()
        if words[:1] == ["trace"]:
            bits = "".join(words[2:])
            if len(words) != 9 or int(words[1]) != len(trace) or len(bits) != len(SIGNALS):
                fail(NAME, f"trace line not understood: {line}")
            trace.append(bits)
        elif words == ["done"]:
            finished = True
    if not finished or not trace:
        fail(NAME, "the testbench stopped before the end of its trace")
    return trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="name of the design in the report (rtl, netlist)")
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--random-start", required=True,
                        help="simulator options for a random start state, with {seed} and {module} to fill in")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--work", required=True, help="folder for the runs")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sources = [Path(path).resolve() for path in (arguments.testbench, *arguments.sources)]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(NAME, f"missing input {missing[0]}")

    runs = {"from_x": []}
    for seed in arguments.seeds:
        runs[f"random_{seed}"] = shlex.split(arguments.random_start.format(seed=seed, module="coriander"))
    traces = {}
    for run_name, options in runs.items():
        try:
            lines = run(arguments.simulator, ["--top", "reset_x_tb", *options, *sources], work, f"{run_name}.log")
        except SimulationError as error:
            fail(NAME, f"{arguments.design} {run_name}: {error}")
        traces[run_name] = trace_of(lines)

    failures = []
    reference = traces["from_x"]
    for run_name, trace in traces.items():
        name = f"reset_x/{arguments.design}/{run_name}"
        if len(trace) != len(reference):
            fail(NAME, f"{run_name} traced {len(trace)} cycles, the run from X {len(reference)}")
        unknown = [(cycle, index) for cycle, bits in enumerate(trace) for index, bit in enumerate(bits) if bit not in "01"]
        if unknown:
            cycle, index = unknown[0]
            signals = sorted({SIGNALS[index] for _, index in unknown})
            print(f"FAIL {name}: {', '.join(signals)} unknown, first {SIGNALS[index]} at cycle {cycle} after rst_n rises")
            failures.append(name)
            continue

        # a random start must give the trace of every other start, and of the run from X where that is known
        difference = None
        for other_name, other in traces.items():
            if other_name == run_name:
                continue
            for cycle, (bits, other_bits) in enumerate(zip(trace, other)):
                changed = [SIGNALS[index] for index, (bit, other_bit) in enumerate(zip(bits, other_bits))
                           if bit != other_bit and other_bit in "01"]
                if changed:
                    difference = (cycle, other_name, changed)
                    break
            if difference:
                break
        if difference:
            cycle, other_name, changed = difference
            print(f"FAIL {name}: {', '.join(changed)} {'differs' if len(changed) == 1 else 'differ'} from the run {other_name} at cycle {cycle} after rst_n rises")
            failures.append(name)
            continue
        print(f"PASS {name}: {len(SIGNALS)} control bits known in all {len(trace)} cycles after rst_n rises"
              + ("" if run_name == "from_x" else ", as in every other run"))

    # the run must have reached traffic, or an idle block would pass
    seen = {signal: any(bits[index] == "1" for bits in reference) for index, signal in enumerate(SIGNALS)}
    exercised = seen["ren_ready"] and (seen["prd_valid[0]"] or seen["prd_valid[1]"]) and seen["reg_ack"]
    print(f"{'PASS' if exercised else 'FAIL'} reset_x/{arguments.design}/traffic: ren_ready {'rose' if seen['ren_ready'] else 'stayed low'}, "
          f"{'a' if seen['prd_valid[0]'] or seen['prd_valid[1]'] else 'no'} prediction, reg_ack {'rose' if seen['reg_ack'] else 'stayed low'}")
    if not exercised:
        failures.append("traffic")
    return verdict(NAME, failures, f"{arguments.design}, {len(runs)} runs of {len(reference)} cycles")


if __name__ == "__main__":
    sys.exit(main())
