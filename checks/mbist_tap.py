#!/usr/bin/env python3
"""Runs memory BIST through the TAP and reads its status back."""

import argparse
import re
import sys
from pathlib import Path

from outcome import fail, verdict
from simulation import SimulationError, run

NAME = "MBIST"
MACROS = 28
IDCODE = 0x1C0DE001


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", nargs="+", required=True, help="the design: netlist, cell and macro models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command line")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--limit", type=int, default=2000, help="most core cycles from start to done")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sources = [Path(path).resolve() for path in (arguments.testbench, *arguments.sources)]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(NAME, f"missing input {missing[0]}")
    try:
        lines = run(arguments.simulator, ["--top", "mbist_tap_tb", *sources], work, "mbist.log")
    except SimulationError as error:
        fail(NAME, str(error))

    found = {}
    for line in lines:
        match = re.match(r"^(idcode|done_cycles|not_done|status) (\S+)$", line)
        if match:
            found[match[1]] = match[2]
        elif line == "finished":
            found["finished"] = ""
    if "finished" not in found or "idcode" not in found or "status" not in found:
        fail(NAME, "the testbench stopped before reading the status")

    failures = []

    def check(ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            failures.append(name)

    idcode = found["idcode"]
    check(idcode.lower() == f"{IDCODE:08x}", "mbist/idcode", f"IDCODE read {idcode}, wanted {IDCODE:08x}")

    status = found["status"]
    if len(status) != MACROS + 2 or set(status) - set("01x"):
        fail(NAME, f"status not understood: {status}")
    flags = status[::-1]
    failing = [index for index in range(MACROS) if flags[2 + index] != "0"]
    if "done_cycles" in found:
        cycles = int(found["done_cycles"])
        check(cycles <= arguments.limit, "mbist/cycles",
              f"done seen through the TAP {cycles} core cycles after the start, at most {arguments.limit}")
    else:
        cycles = None
        check(False, "mbist/cycles", f"done not seen within {found.get('not_done', '?')} core cycles of the start")
    check(flags[0] == "1", "mbist/done", f"done bit {flags[0]}")
    check(flags[1] == "0", "mbist/fail", f"fail bit {flags[1]}")
    check(not failing, "mbist/macros", f"{MACROS - len(failing)} of {MACROS} macros pass March C-"
          + (f", failing {failing}" if failing else ""))
    figure = f"{cycles} core cycles" if cycles is not None else "not done"
    return verdict(NAME, failures, f"{figure}, {MACROS - len(failing)} of {MACROS} macros")


if __name__ == "__main__":
    sys.exit(main())
