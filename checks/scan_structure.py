#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and holds them to the specification's scan rules."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from netlist import Library, Netlist, NetlistError, plain
from outcome import fail, verdict

NAME = "SCAN STRUCTURE"
CHAINS = 24
SPREAD = 0.02
CLOCKS = ("clk", "reg_clk", "tck")
FIRST_STAGE = re.compile(r"^(?P<unit>.*_sync)\.stage(?P<index>\[\d+\])?(?P<rest>[^\[\w].*|)$")
RESET_STAGE = re.compile(r"reset_sync\.(stage|synced)\b")


class Tracer:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.kinds = {name: library.kind(master) for name, (master, _) in netlist.instances.items()}

    def pin_bit(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin) or []
        return bits[0] if len(bits) == 1 else None

    def clock_root(self, instance):
        """The clock port behind a register's clock pin, through buffers, inverters and clock gates."""
        bit = self.pin_bit(instance, "CLK")
        for _ in range(64):
            driver = self.netlist.drivers.get(bit)
            if driver is None:
                return f"undriven net {bit}"
            source, pin = driver
            if source == "port":
                return pin
            if source == "assign":
                bit = pin
                continue
            master = self.netlist.instances[source][0]
            follower = self.library.follower(master)
            if self.kinds.get(source) == "clock_gate":
                bit = self.pin_bit(source, "CLK")
            elif follower:
                bit = self.pin_bit(source, follower[0])
            else:
                return f"logic {plain(source)}"
        return "a loop"

    def scan_sinks(self, bit):
        """Scan inputs, lockup latch inputs and scan outputs that a net reaches through buffers and inverters."""
        sinks = []
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            stack += self.netlist.aliases.get(bit, [])
            for instance, pin in self.netlist.loads.get(bit, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        sinks.append(("port", pin))
                    continue
                kind = self.kinds.get(instance)
                if kind == "scan_flop" and pin == "SI" or kind == "latch" and pin == "D":
                    sinks.append((instance, pin))
                    continue
                follower = self.library.follower(self.netlist.instances[instance][0])
                if follower and pin == follower[0]:
                    output = self.pin_bit(instance, follower[1])
                    if output:
                        stack.append(output)
        return sinks

    def chain(self, index, limit):
        """Elements from scan_in[index] to the scan output that ends the chain, and a fault if it breaks."""
        elements = []
        visited = set()
        bit = f"scan_in[{index}]"
        for _ in range(limit):
            sinks = self.scan_sinks(bit)
            if not sinks:
                return elements, None, f"ends without a scan output after {len(elements)} elements"
            if len(sinks) > 1:
                names = ", ".join(plain(name) if name != "port" else pin for name, pin in sinks[:3])
                return elements, None, f"forks after {len(elements)} elements into {names}"
            instance, pin = sinks[0]
            if instance == "port":
                return elements, pin, None
            if instance in visited:
                return elements, None, f"loops back to {plain(instance)}"
            visited.add(instance)
            elements.append(instance)
            outputs = sorted(self.library.outputs(self.netlist.instances[instance][0]))
            bit = self.pin_bit(instance, outputs[0]) if len(outputs) == 1 else None
            if bit is None:
                return elements, None, f"{plain(instance)} has no single output"
        return elements, None, "runs past every register"


def read_chain_file(path):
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
        chains.setdefault(int(words[0]), []).append((int(words[1]), plain(words[2]), words[3]))
    return {chain: sorted(elements) for chain, elements in chains.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--chains", required=True, help="chain order file")
    parser.add_argument("--libraries", nargs="+", required=True, help="standard cell Liberty")
    parser.add_argument("--off-chain", nargs="*", default=[], metavar="PATTERN",
                        help="scan flops that must stay off every chain (spare cells), !PATTERN for exceptions")
    arguments = parser.parse_args()

    try:
        library = Library(arguments.libraries)
        netlist = Netlist(arguments.netlist, "coriander")
        netlist.connect(library)
    except NetlistError as error:
        fail(NAME, str(error))
    tracer = Tracer(netlist, library)
    kinds = tracer.kinds
    scan_flops = {name for name, kind in kinds.items() if kind == "scan_flop"}
    if not scan_flops:
        fail(NAME, "no scan flops in the netlist")

    failures = []

    def check(ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            failures.append(name)

    # chains
    chains = {}
    broken = []
    for index in range(CHAINS):
        elements, end, fault = tracer.chain(index, len(kinds) + 1)
        if fault is None and end != f"scan_out[{index}]":
            fault = f"ends on {end}"
        if fault:
            broken.append(f"chain {index} {fault}")
        chains[index] = elements
    check(not broken, "scan/chains", f"{CHAINS - len(broken)} of {CHAINS} chains run from scan_in to scan_out of the same index"
          + (f" ({'; '.join(broken[:3])})" if broken else ""))

    on_chain = [name for elements in chains.values() for name in elements if kinds[name] == "scan_flop"]
    # a pattern with a leading ! takes flops back out, such as a spare flop that an ECO used
    patterns = [word for text in arguments.off_chain for word in text.split()]
    taken = [pattern for pattern in patterns if not pattern.startswith("!")]
    given_back = [pattern[1:] for pattern in patterns if pattern.startswith("!")]
    spares = {name for name in scan_flops
              if any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in taken)
              and not any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in given_back)}
    stitched = sorted(spares & set(on_chain))
    if arguments.off_chain:
        check(not stitched, "scan/off_chain", f"{len(spares)} spare scan flops, {len(stitched)} of them on a chain"
              + (f" ({[plain(name) for name in stitched[:3]]})" if stitched else ""))
    left_out = sorted(scan_flops - set(on_chain) - spares)
    check(not left_out and len(on_chain) == len(set(on_chain)), "scan/coverage",
          f"{len(set(on_chain))} of {len(scan_flops - spares)} scan flops on a chain"
          + (f", left out {[plain(name) for name in left_out[:3]]}" if left_out else ""))
    plain_flops = sorted(name for name, kind in kinds.items() if kind == "flop")
    unexpected = [plain(name) for name in plain_flops if not RESET_STAGE.search(plain(name))]
    check(not unexpected, "scan/non_scan_flops",
          f"{len(plain_flops)} flops without scan, {len(plain_flops) - len(unexpected)} of them reset synchronizer stages"
          + (f", others {unexpected[:3]}" if unexpected else ""))

    # balance
    lengths = [sum(kinds[name] == "scan_flop" for name in chains[index]) for index in range(CHAINS)]
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    check(spread <= SPREAD, "scan/balance", f"{min(lengths)} to {max(lengths)} flops a chain, spread {100 * spread:.2f}%, at most {100 * SPREAD:.0f}%")

    # clock domains and lockup latches
    roots = {name: tracer.clock_root(name) for elements in chains.values() for name in elements}
    untraced = [f"{plain(name)} ({root})" for name, root in roots.items() if root not in CLOCKS]
    check(not untraced, "scan/clocks", f"{len(roots) - len(untraced)} of {len(roots)} chain elements clocked from {', '.join(CLOCKS)}"
          + (f", not traced {untraced[:3]}" if untraced else ""))

    def transparent_low(latch):
        values = library.cells[netlist.instances[latch][0]]["latch"][1]
        return values.get("enable", "").replace(" ", "") in ("!CLK", "CLK'")

    crossings = 0
    missing = []
    for index, elements in chains.items():
        last_flop = None
        latches = []
        for name in elements:
            if kinds[name] == "latch":
                latches.append(name)
                continue
            if last_flop is not None and roots[name] != roots[last_flop]:
                crossings += 1
                if not any(roots[latch] == roots[last_flop] and transparent_low(latch) for latch in latches):
                    missing.append(f"chain {index} {roots[last_flop]} to {roots[name]} at {plain(name)}")
            last_flop = name
            latches = []
    latch_count = sum(kinds[name] == "latch" for elements in chains.values() for name in elements)
    check(not missing, "scan/lockup", f"{crossings - len(missing)} of {crossings} clock-domain crossings have a lockup latch "
          f"on the launching clock ({latch_count} latches on the chains)" + (f", missing {missing[:3]}" if missing else ""))

    # synchronizer first stages
    stages = 0
    misplaced = []
    for index, elements in chains.items():
        for position, name in enumerate(elements):
            match = FIRST_STAGE.match(plain(name))
            if not match:
                continue
            stages += 1
            # Synthesis names each flop after its register and its own cell
            # kind, so the two stages can end differently.
            partner = f"{match['unit']}.q{match['index'] or ''}"
            following = plain(elements[position + 1]) if position + 1 < len(elements) else None
            if following is None:
                misplaced.append(f"chain {index} ends on {plain(name)}")
            elif not (following == partner or (following.startswith(partner) and re.match(r"[^\[\w]", following[len(partner)]))):
                misplaced.append(f"chain {index} passes from {plain(name)} to {following}")
    check(stages > 0 and not misplaced, "scan/synchronizers",
          f"{stages - len(misplaced)} of {stages} synchronizer first stages feed only their own second stage"
          + (f" ({'; '.join(misplaced[:3])})" if misplaced else "") + ("" if stages else ", none found by name"))

    # chain order file
    listed = read_chain_file(arguments.chains)
    plain_kinds = {plain(name): kind for name, kind in kinds.items()}
    differences = []
    if sorted(listed) != list(range(CHAINS)):
        differences.append(f"the file names chains {sorted(listed)[:4]}...")
    for index in range(CHAINS):
        traced = [(plain(name), roots.get(name)) for name in chains[index] if kinds[name] == "scan_flop"]
        kept = [(name, clock) for _, name, clock in listed.get(index, []) if plain_kinds.get(name) != "latch"]
        if kept != traced:
            where = next((position for position, pair in enumerate(zip(kept, traced)) if pair[0] != pair[1]), min(len(kept), len(traced)))
            file_entry = kept[where] if where < len(kept) else ("nothing", "")
            netlist_entry = traced[where] if where < len(traced) else ("nothing", "")
            differences.append(f"chain {index} position {where}: file {' '.join(file_entry)}, netlist {' '.join(netlist_entry)}")
    check(not differences, "scan/chain_file", f"{CHAINS - len(differences)} of {CHAINS} chains as the chain order file lists them"
          + (f" ({'; '.join(differences[:2])})" if differences else ""))

    return verdict(NAME, failures, f"{CHAINS} chains, {len(set(on_chain))} flops, spread {100 * spread:.2f}%, {crossings} crossings")


if __name__ == "__main__":
    sys.exit(main())
