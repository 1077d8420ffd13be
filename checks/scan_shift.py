#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a stitched netlist and reads it back."""

import argparse
import random
import sys
from pathlib import Path

from netlist import Library, Netlist, NetlistError, plain
from outcome import fail, verdict
from simulation import SimulationError, run

NAME = "SCAN SHIFT"
CHAINS = 24
MARGIN_CYCLES = 32


def read_chains(path, netlist, library):
    """The chain order file: chain, position, instance and clock on each line."""
    by_plain = {plain(name): name for name in netlist.instances}
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(NAME, f"missing chain file {path} ({error.strerror})")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            fail(NAME, f"{path}:{number}: not 'chain position instance clock': {line.strip()}")
        chain, position, instance = int(words[0]), int(words[1]), plain(words[2])
        name = by_plain.get(instance)
        if name is None:
            fail(NAME, f"{path}:{number}: instance {instance} is not in the netlist")
        kind = library.kind(netlist.instances[name][0])
        if kind not in ("scan_flop", "latch"):
            fail(NAME, f"{path}:{number}: {instance} is a {kind}, not a scan flop or a lockup latch")
        chains.setdefault(chain, []).append((position, name, kind))
    if sorted(chains) != list(range(CHAINS)):
        fail(NAME, f"chain file names chains {sorted(chains)[:5]}..., wanted 0 to {CHAINS - 1}")
    for chain, elements in chains.items():
        elements.sort()
        positions = [position for position, _, _ in elements]
        if positions != list(range(positions[0], positions[0] + len(positions))) or positions[0] not in (0, 1):
            fail(NAME, f"chain {chain}: positions are not consecutive from 0 or 1")
    return chains


def expected(elements, netlist, library, pattern):
    """Cycle model of one chain in the testbench's order of events: read, rising edge, falling edge."""
    kinds = []
    for _, name, kind in elements:
        master = netlist.instances[name][0]
        kinds.append("latch" if kind == "latch" else "fall" if library.falling(master) else "rise")
    state = [None] * len(kinds)

    def upstream(index, cycle):
        return pattern[cycle] if index == 0 else state[index - 1]

    def flip(value):
        return None if value is None else 1 - value

    def open_latches(cycle):
        for index, kind in enumerate(kinds):
            if kind == "latch":
                state[index] = upstream(index, cycle)

    trace = []
    for cycle in range(len(pattern)):
        open_latches(cycle)
        trace.append(state[-1])
        before = list(state)
        for index, kind in enumerate(kinds):
            if kind == "rise":
                state[index] = flip(pattern[cycle] if index == 0 else before[index - 1])
        before = list(state)
        for index, kind in enumerate(kinds):
            if kind == "fall":
                state[index] = flip(pattern[cycle] if index == 0 else before[index - 1])
        open_latches(cycle)
    return trace, list(state)


def delay_of(trace, pattern):
    """The smallest delay and inversion under which the trace repeats the pattern, or None."""
    for delay in range(1, len(pattern) - 8):
        for inversion in (0, 1):
            if all(trace[cycle] == pattern[cycle - delay] ^ inversion for cycle in range(delay, len(pattern))):
                return delay, inversion
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--chains", required=True, help="chain order file")
    parser.add_argument("--libraries", nargs="+", required=True, help="standard cell Liberty")
    parser.add_argument("--models", required=True, help="cell models made from the Liberty")
    parser.add_argument("--macros", nargs="+", required=True, help="macro models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sources = [Path(path).resolve() for path in (arguments.testbench, arguments.models, *arguments.macros, arguments.netlist)]
    try:
        library = Library(arguments.libraries)
        netlist = Netlist(arguments.netlist, "coriander")
    except NetlistError as error:
        fail(NAME, str(error))
    chains = read_chains(arguments.chains, netlist, library)

    # pattern and expected values
    longest = max(len(elements) for elements in chains.values())
    cycles = longest + MARGIN_CYCLES
    draw = random.Random(arguments.seed)
    patterns = {chain: [draw.randint(0, 1) for _ in range(cycles)] for chain in range(CHAINS)}
    words = [sum(patterns[chain][cycle] << chain for chain in range(CHAINS)) for cycle in range(cycles)]
    (work / "pattern.hex").write_text("".join(f"{word:06x}\n" for word in words))
    models = {chain: expected(chains[chain], netlist, library, patterns[chain]) for chain in range(CHAINS)}

    peeks = []
    for chain in range(CHAINS):
        for index, (position, name, kind) in enumerate(chains[chain]):
            pin = "Q" if kind == "latch" else "QN"
            peeks.append(f'$fdisplay(result, "peek {chain} {index} %b", dut.{name} .{pin});\n')
    (work / "scan_peek.svh").write_text("".join(peeks))

    # simulation
    result_file = work / "result.txt"
    result_file.unlink(missing_ok=True)
    try:
        run(arguments.simulator,
            ["--top", "scan_shift_tb", f"+incdir+{work}", *sources,
             f"+cycles={cycles}", f"+pattern={work / 'pattern.hex'}", f"+result={result_file}"],
            work, "scan_shift.log")
    except SimulationError as error:
        fail(NAME, str(error))

    # results
    outputs = {}
    states = {}
    finished = False
    try:
        lines = result_file.read_text().splitlines()
    except OSError:
        fail(NAME, "the testbench wrote no result")
    for line in lines:
        words = line.split()
        if words[:1] == ["out"] and len(words) == 3 and len(words[2]) == CHAINS:
            outputs[int(words[1])] = words[2]
        elif words[:1] == ["peek"] and len(words) == 4:
            states[(int(words[1]), int(words[2]))] = words[3]
        elif words == ["done"]:
            finished = True
        else:
            fail(NAME, f"result line not understood: {line}")
    if not finished or sorted(outputs) != list(range(cycles)):
        fail(NAME, f"the result stops early ({len(outputs)} of {cycles} cycles)")

    failures = []
    flops = 0
    for chain in range(CHAINS):
        trace_model, state_model = models[chain]
        pattern = patterns[chain]
        seen = [outputs[cycle][CHAINS - 1 - chain] for cycle in range(cycles)]
        known = [None if bit not in "01" else int(bit) for bit in seen]
        wanted = delay_of(trace_model, pattern)
        found = delay_of(known, pattern)
        elements = chains[chain]
        flops += sum(kind != "latch" for _, _, kind in elements)
        wrong = [index for index, value in enumerate(state_model)
                 if states.get((chain, index)) != str(value)]
        ok = wanted is not None and found == wanted and not wrong
        if found is None:
            measured = "no delay matches the pattern"
        else:
            measured = f"length {found[0]}, {'inverted' if found[1] else 'true'}"
        if wanted is None:
            wanted_text = "the file gives no delay"
        else:
            wanted_text = f"file {wanted[0]}, {'inverted' if wanted[1] else 'true'}"
        text = f"{measured} ({wanted_text}), {len(elements) - len(wrong)} of {len(elements)} positions read back"
        if wrong:
            position, name, _ = elements[wrong[0]]
            text += f", first wrong position {position} ({plain(name)}: {states.get((chain, wrong[0]))}, wanted {state_model[wrong[0]]})"
        print(f"{'PASS' if ok else 'FAIL'} scan/chain_{chain:02d}: {text}")
        if not ok:
            failures.append(chain)
    return verdict(NAME, failures, f"{CHAINS - len(failures)} of {CHAINS} chains, {flops} flops, {cycles} shift cycles")


if __name__ == "__main__":
    sys.exit(main())
