#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets of the specification."""

import argparse
import os
import re
import sys
from pathlib import Path

PIN_SIDES = [
    (r"^(ren_|prd_)", "north"),
    (r"^lsu_", "south"),
    (r"^rob_", "west"),
    (r"^(reg_req|reg_write|reg_addr|reg_wdata|reg_ack|reg_rdata)", "east"),
    (r"^(tck|tms|tdi|tdo)$", "east"),
    (r"^(scan_|test_mode$)", "east"),
    (r"^clk$", "south"),
]
ASPECT = 5.0
ASPECT_TOLERANCE = 0.05
# the outline fixed at RTL freeze, and the die area goal of the specification
DIE_UM = (405.27, 84.51)
CORE_UM = (2.16, 2.16, 403.11, 82.35)
DIE_AREA_MAX_UM2 = 34250
OUTLINE_TOLERANCE_UM = 0.001
# A later netlist may differ from the frozen one by a few hundred cells, which
# moves the utilization of the fixed core by a few tenths of a point.
UTILIZATION_TARGET = 63.0
UTILIZATION_TOLERANCE = 1.5
PLACED_UTILIZATION_MAX = 75.0
CHANNEL_MIN_UM = 3.0
PIN_PORT_DISTANCE_UM = 10.0
CHAIN_COUNT = 24
CHAIN_SPREAD = 0.02


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.items.append(name)


def settings(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*)$", line)
        if match:
            found[match[1]] = match[2].strip()
    return found


def lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "RECT" and name and pin and pin not in ("VDD", "VSS"):
                pins.setdefault(name, []).append(float(words[1]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, pins


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / scale, float(y) / scale, int(count), float(step) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    components = []
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", section[1], re.M):
        components.append((name, master, status, float(x) / scale, float(y) / scale, orient))
    masters = re.findall(r"^\s*- \S+ (\S+)", section[1], re.M)
    unplaced = len(re.findall(r"^\s*- \S+ \S+ *;", section[1], re.M))
    pins = {}
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in re.split(r"\n\s*- ", block[1]):
        name = entry.split()[0] if entry.split() else ""
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        if name and place:
            pins[name.replace("\\", "")] = (float(place[1]) / scale, float(place[2]) / scale)
    wires = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", wires[1])) if wires else set()
    return die, rows, components, masters, unplaced, pins, layers


def side_of(point, die):
    x, y = point
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan, before any repair")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--chains", help="the chain order file; without it the chains are reported as not stitched and fail")
    parser.add_argument("--allow-unstitched", action="store_true", help="report missing chains without failing (before scan stitching)")
    arguments = parser.parse_args()

    failures = Failures()
    config = settings(arguments.config)
    platform = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef"))
    sizes, macro_pins = lef_sizes(sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(platform.glob("fakeregfile_*.lef")))

    # routing layers
    failures.check(config.get("MIN_ROUTING_LAYER") == "M2" and config.get("MAX_ROUTING_LAYER") == "M7", "layers/settings",
                   f"signal layers {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}, wanted M2 to M7")

    for stage, path in (("floorplan", arguments.floorplan), ("placed", arguments.placed)):
        die, rows, components, masters, unplaced, pins, layers = read_def(path)
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + 0.27)
        width, height = core[2] - core[0], core[3] - core[1]
        missing = sorted({master for master in masters if master not in sizes})
        failures.check(not missing, f"{stage}/views", f"{len(missing)} masters without a LEF size {missing[:5]}")
        area = sum(sizes[master][0] * sizes[master][1] for master in masters
                   if master in sizes and not master.startswith(("FILLER", "DECAP")))
        utilization = 100.0 * area / (width * height)
        if stage == "floorplan":
            failures.check(abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE, "outline/aspect",
                           f"core {width:.2f} x {height:.2f} um, {width / height:.2f}:1, wanted {ASPECT:.0f}:1")
            die_size = (die[2] - die[0], die[3] - die[1])
            failures.check(die[0] == 0 and die[1] == 0 and all(abs(a - b) <= OUTLINE_TOLERANCE_UM for a, b in zip(die_size, DIE_UM))
                           and die_size[0] * die_size[1] <= DIE_AREA_MAX_UM2, "outline/die",
                           f"die {die_size[0]:.3f} x {die_size[1]:.3f} um ({die_size[0] * die_size[1]:.0f} um2), "
                           f"wanted {DIE_UM[0]} x {DIE_UM[1]} um and at most {DIE_AREA_MAX_UM2} um2")
            failures.check(all(abs(a - b) <= OUTLINE_TOLERANCE_UM for a, b in zip(core, CORE_UM)), "outline/core",
                           f"core ({core[0]:.3f} {core[1]:.3f}) to ({core[2]:.3f} {core[3]:.3f}) um, wanted {CORE_UM}")
            fixed = [float(value) for value in config.get("DIE_AREA", "").split()] == [0.0, 0.0, *DIE_UM] and \
                [float(value) for value in config.get("CORE_AREA", "").split()] == list(CORE_UM)
            failures.check(fixed, "outline/settings",
                           f"DIE_AREA '{config.get('DIE_AREA')}' and CORE_AREA '{config.get('CORE_AREA')}', wanted the fixed outline")
            target = float(config.get("CORE_UTILIZATION", "0"))
            failures.check(target == UTILIZATION_TARGET and abs(utilization - target) <= UTILIZATION_TOLERANCE, "outline/utilization",
                           f"{utilization:.1f}% of the core at the floorplan (cells, taps and macros), "
                           f"wanted {UTILIZATION_TARGET:.0f}% within {UTILIZATION_TOLERANCE} points")
        else:
            failures.check(utilization <= PLACED_UTILIZATION_MAX, "placed/utilization",
                           f"{utilization:.1f}% after placement, at most {PLACED_UTILIZATION_MAX:.0f}%")
            failures.check(unplaced == 0, "placed/unplaced", f"{unplaced} components without a place")

        # pins
        wrong = []
        unknown = []
        for name, point in pins.items():
            wanted = next((side for pattern, side in PIN_SIDES if re.search(pattern, name)), None)
            if wanted is None:
                if not re.match(r"^(rst_n|reg_rst_n|reg_clk|VDD|VSS)$", name):
                    unknown.append(name)
                continue
            if side_of(point, die) != wanted:
                wrong.append(f"{name} on {side_of(point, die)}")
        failures.check(not wrong, f"{stage}/pin_sides", f"{len(wrong)} pins off their edge {wrong[:5]}")
        failures.check(not unknown, f"{stage}/pin_names", f"{len(unknown)} pins that no rule places {unknown[:5]}")

        # macros: inside the core, pins facing a channel, no cell in the halo
        macros = [(name, master, x, y, orient) for name, master, _, x, y, orient in components if master.startswith("fakeregfile")]
        failures.check(len(macros) == 28, f"{stage}/macro_count", f"{len(macros)} macros, wanted 28")
        boxes = []
        for name, master, x, y, orient in macros:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            boxes.append((name, orient, x, y, x + w, y + h, master))
        outside = [name for name, _, x0, y0, x1, y1, _ in boxes if x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3]
        failures.check(not outside, f"{stage}/macro_inside", f"{len(outside)} macros outside the core")
        rotated = [name for name, orient, *_ in boxes if orient not in ("N", "S", "FN", "FS")]
        failures.check(not rotated, f"{stage}/macro_orientation", f"{len(rotated)} macros turned by 90 degrees {rotated[:3]}")
        blocked = []
        for name, orient, x0, y0, x1, y1, master in boxes:
            pin_x = min(macro_pins[master]) if macro_pins.get(master) else 0.0
            facing_west = (pin_x < sizes[master][0] / 2) == (orient in ("N", "FS"))
            edge = x0 if facing_west else x1
            gap = min([abs(edge - (o[4] if facing_west else o[2])) for o in boxes
                       if o[0] != name and o[3] < y1 and o[5] > y0 and ((o[4] <= edge + 1e-3) if facing_west else (o[2] >= edge - 1e-3))]
                      + [abs(edge - (core[0] if facing_west else core[2]))])
            if gap < CHANNEL_MIN_UM:
                blocked.append(f"{name} ({gap:.1f} um)")
        failures.check(not blocked, f"{stage}/macro_pins_face_channel", f"{len(blocked)} macros whose pin edge has under {CHANNEL_MIN_UM} um {blocked[:3]}")
        halo = float(config.get("MACRO_PLACE_HALO", "0 0").split()[0])
        intruders = 0
        for name, master, _, x, y, orient in components:
            if master.startswith("fakeregfile") or master not in sizes or master.startswith("TAPCELL"):
                continue
            w, h = sizes[master]
            for _, _, x0, y0, x1, y1, _ in boxes:
                if x < x1 + halo - 1e-3 and x + w > x0 - halo + 1e-3 and y < y1 + halo - 1e-3 and y + h > y0 - halo + 1e-3:
                    intruders += 1
                    break
        failures.check(intruders == 0, f"{stage}/macro_keepout", f"{intruders} cells inside a {halo} um macro halo")

        if layers:
            failures.check(not [layer for layer in layers if int(layer[1:]) > 7], f"{stage}/wires_top_layer", f"signal wires on {sorted(layers)}")

    # scan chains
    if arguments.chains:
        chains = [line.split() for line in Path(arguments.chains).read_text().splitlines() if line.strip() and not line.startswith("#")]
        lengths = {}
        for words in chains:
            lengths[words[0]] = lengths.get(words[0], 0) + 1
        failures.check(len(lengths) == CHAIN_COUNT, "scan/chains", f"{len(lengths)} chains, wanted {CHAIN_COUNT}")
        if lengths:
            spread = (max(lengths.values()) - min(lengths.values())) / max(lengths.values())
            failures.check(spread <= CHAIN_SPREAD, "scan/balance", f"lengths {min(lengths.values())} to {max(lengths.values())}, spread {100 * spread:.2f}%")
    elif arguments.allow_unstitched:
        print("NOTE scan/chains: not judged, the chains are not stitched at this stage")
    else:
        failures.check(False, "scan/chains", "no chain order file given")

    print(f"{'FLOORPLAN TARGETS PASS' if not failures.items else 'FLOORPLAN TARGETS FAIL'} ({len(failures.items)} failed)")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
