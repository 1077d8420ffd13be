#!/usr/bin/env python3
"""Functional ECO patch from two gate-level netlists.

The release netlist (the routed database's) and the netlist synthesized from
the patched RTL are simulated side by side from the same random state, with
registers, macros and ports paired by name. Every register, clock gate, macro
input and output port whose next value differs gets the fan-in cone of its
new logic, cut wherever a new net equals a net that the database already has.
Cells that then feed nothing are swept. The result is an edit list for the router, as a Tcl dict.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

PATTERNS = 4096
FULL = (1 << PATTERNS) - 1
MACROS = ('fakeregfile_128x64', 'fakeregfile_64x64')
MACRO_OUTPUTS = ('rdata_out',)


# liberty

def cell_bodies(text):
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            opening = text.find('{', position)
            closing = text.find('}', position)
            if opening != -1 and opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        yield match.group(1), text[match.end():position]


def read_liberty(paths):
    cells = {}
    for path in paths:
        for name, body in cell_bodies(open(path).read()):
            if name in cells:
                continue
            cell = {'inputs': [], 'outputs': {}, 'kind': 'logic'}
            if name in MACROS:
                cell['kind'] = 'macro'
            elif 'clock_gating_integrated_cell' in body:
                cell['kind'] = 'clock_gate'
            elif re.search(r'\n\s*latch\s*\(', body):
                cell['kind'] = 'latch'
            elif re.search(r'\n\s*ff\s*\(', body):
                cell['kind'] = 'flop'
            for pin in re.finditer(r'\n\s*(?:pin|bus)\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', rest)
                if not direction:
                    continue
                if direction.group(1) == 'input':
                    cell['inputs'].append(pin.group(1))
                elif direction.group(1) == 'output':
                    function = re.match(r'[^{}]*?\bfunction\s*:\s*"([^"]*)"', rest, re.S)
                    cell['outputs'][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    for name, cell in cells.items():
        cell['evaluate'] = {}
        if cell['kind'] != 'logic':
            continue
        for pin, function in cell['outputs'].items():
            if function is None:
                raise ValueError(f'{name}/{pin} has no function')
            cell['evaluate'][pin] = compile_function(function, cell['inputs'])
    return cells


def compile_function(text, inputs):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'(?<![A-Za-z0-9_])1(?![A-Za-z0-9_])', 'FULL', expression)
    names = sorted(set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', expression)) - {'FULL'})
    unknown = set(names) - set(inputs)
    if unknown:
        raise ValueError(f'function {text!r} names {sorted(unknown)}')
    return names, eval(f'lambda {", ".join(names)}: ({expression}) & FULL', {'FULL': FULL})


# netlists

def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.instances = {}
        self.inputs = []
        self.outputs = []
        text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
        text = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in text.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ('input', 'output'):
                self.read_ports(statement)
            elif keyword == 'wire':
                continue
            elif keyword == 'assign':
                raise ValueError(f'{path}: assign is not handled: {statement[:80]}')
            else:
                self.read_instance(statement)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                base = pin.split('[')[0]
                if base in cell['outputs']:
                    if net in self.driver:
                        raise ValueError(f'{path}: {net} has two drivers')
                    self.driver[net] = (name, pin)
                elif base in cell['inputs']:
                    self.loads[net].append((name, pin))
                else:
                    raise ValueError(f'{path}: {master} has no pin {pin}')
        for port in self.inputs:
            self.driver[port] = ('port', port)
        for port in self.outputs:
            self.loads[port].append(('port', port))

    def read_ports(self, statement):
        match = re.match(r'(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.+)', statement, re.S)
        for port in match.group(4).split(','):
            port = clean(port)
            if match.group(2):
                high, low = int(match.group(2)), int(match.group(3))
                bits = [f'{port}[{i}]' for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [port]
            (self.inputs if match.group(1) == 'input' else self.outputs).extend(bits)

    def read_instance(self, statement):
        match = re.match(r'([A-Za-z0-9_]+)\s+(\\\S+\s|\S+)\s*\((.*)\)$', statement, re.S)
        if not match:
            raise ValueError(f'{self.path}: cannot read {statement[:120]!r}')
        master, name = match.group(1), clean(match.group(2))
        if master not in self.cells:
            raise ValueError(f'{self.path}: no Liberty cell {master}')
        pins = {}
        for pin in re.finditer(r'\.([A-Za-z0-9_]+)\s*\(([^()]*)\)', match.group(3)):
            expression = pin.group(2).strip()
            if not expression:
                continue
            if expression.startswith('{'):
                nets = [clean(net) for net in expression[1:-1].split(',')]
                for index, net in enumerate(reversed(nets)):
                    pins[f'{pin.group(1)}[{index}]'] = net
            else:
                pins[pin.group(1)] = clean(expression)
        self.instances[name] = (master, pins)

    def kind(self, name):
        return self.cells[self.instances[name][0]]['kind']

    def master(self, name):
        return self.instances[name][0]


# simulation

class Simulation:
    """Bit-parallel simulation of one netlist from named sources."""

    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.value = {}
        cells = netlist.cells
        order = []
        waiting = {}
        ready = []
        for net, (name, pin) in netlist.driver.items():
            if name == 'port':
                self.value[net] = sources(('port', net))
            elif netlist.kind(name) == 'logic' and cells[netlist.master(name)]['evaluate'][pin][0] == []:
                self.value[net] = cells[netlist.master(name)]['evaluate'][pin][1]()
            elif netlist.kind(name) == 'flop':
                self.value[net] = ~sources(('reg', name)) & FULL
            elif netlist.kind(name) != 'logic':
                self.value[net] = sources((netlist.kind(name), f'{name}/{pin}'))
        users = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            if cell['kind'] != 'logic' or not any(cell['evaluate'][pin][0] for pin in cell['evaluate']):
                continue
            missing = {pins[pin] for pin in cell['inputs'] if pin in pins and pins[pin] not in self.value}
            waiting[name] = len(missing)
            for net in missing:
                users[net].append(name)
            if not missing:
                ready.append(name)
        for net in list(users):
            if net not in netlist.driver:
                self.value[net] = sources(('undriven', net))
                for name in users.pop(net):
                    waiting[name] -= 1
                    if waiting[name] == 0:
                        ready.append(name)
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = netlist.instances[name]
            cell = cells[master]
            for pin, (arguments, function) in cell['evaluate'].items():
                net = pins.get(pin)
                if net is None:
                    continue
                self.value[net] = function(*[self.value.get(pins.get(argument), 0) for argument in arguments])
                for user in users.pop(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        stuck = [name for name, count in waiting.items() if count]
        if stuck:
            raise ValueError(f'{netlist.path}: {len(stuck)} cells in a loop or unreached, such as {stuck[:3]}')


def endpoints(netlist):
    """Each net whose value is stored or leaves: register data, clock gate and macro inputs, outputs."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.cells[master]['kind']
        if kind == 'flop':
            points[('reg', name)] = pins['D']
            for pin in ('RESETN', 'SETN'):
                if pin in pins:
                    points[('pin', f'{name}/{pin}')] = pins[pin]
        elif kind == 'clock_gate':
            for pin in ('ENA', 'SE'):
                points[('pin', f'{name}/{pin}')] = pins[pin]
        elif master in MACROS:
            for pin, net in pins.items():
                if pin.split('[')[0] not in MACRO_OUTPUTS:
                    points[('pin', f'{name}/{pin}')] = net
    for port in netlist.outputs:
        points[('port', port)] = port
    return points


# patterns

class Sources:
    """Random values of every source, with the tag compares made to hit or nearly hit.

    A third of the patterns stores the lookup's tag in each tag macro, a
    third stores it with one bit flipped and a third stores random bits.
    The near misses keep a partial compare from passing for a whole one.
    The other sources are drawn at densities of one half, one eighth and
    seven eighths, a third of the patterns each, so that rare conjunctions
    are reached too.
    """

    def __init__(self, seed, new, tag_fields):
        self.random = random.Random(seed)
        self.values = {}
        self.new = new
        self.tag_fields = tag_fields
        third = PATTERNS // 3
        self.sparse = ((1 << third) - 1) << third
        self.dense = FULL >> (2 * third) << (2 * third)

    def draw(self):
        first, second, third = (self.random.getrandbits(PATTERNS) for _ in range(3))
        value = first & ~(self.sparse | self.dense)
        value |= first & second & third & self.sparse
        value |= (first | second | third) & self.dense
        return value & FULL

    def __call__(self, key):
        if key not in self.values:
            kind, name = key
            if kind == 'port' and name in ('scan_en', 'test_mode'):
                self.values[key] = 0
            elif key in self.tag_fields and self.tag_fields[key][0] is None:
                self.values[key] = self.draw() & ~self.tag_fields[key][1] & FULL
            elif key in self.tag_fields:
                register, (equal, flipped), near = self.tag_fields[key]
                stored = self(('reg', register))
                drawn = self.random.getrandbits(PATTERNS) & ~(equal | near) & FULL
                self.values[key] = (stored & equal) | ((stored ^ flipped) & near) | drawn
            else:
                self.values[key] = self.draw()
        return self.values[key]


def tag_fields(netlist, seed):
    """Tag bits of every tag macro tied to the lookup's tag register: equal, one bit off, or random."""
    generator = random.Random(seed)
    fields = {}
    for name in netlist.instances:
        match = re.match(r'g_bank\[(\d)\]\.bank\.g_component\[(\d)\]\.tag_ram\.macro$', name)
        if not match:
            continue
        component = int(match.group(2))
        equal = 0
        near = 0
        flips = [0] * 34
        for pattern in range(PATTERNS):
            kind = generator.randrange(3)
            if kind == 0:
                equal |= 1 << pattern
            elif kind == 1:
                near |= 1 << pattern
                flips[generator.randrange(34)] |= 1 << pattern
        useless_mask = generator.getrandbits(PATTERNS)
        for bit in range(34):
            register = f'g_bank[{match.group(1)}].bank.tag[{component * 34 + bit}]$_DFF_P_'
            if register not in netlist.instances:
                raise ValueError(f'no tag register {register}')
            fields[('macro', f'{name}/rdata_out[{29 + bit}]')] = (register, (equal, flips[bit]), near)
        for bit in (24, 25):
            fields[('macro', f'{name}/rdata_out[{bit}]')] = (None, useless_mask)
    return fields


# edits on the release netlist

class Patch:
    def __init__(self, old, new):
        self.old = old
        self.new = new
        self.cells = []
        self.flops = []
        self.nets = []
        self.reconnect = []
        self.disconnected = []
        self.rectified = []
        self.remove = []
        self.count = 0

    def net(self):
        self.count += 1
        name = f'eco_net_{self.count}'
        self.nets.append(name)
        return name

    def add_cell(self, master, pins):
        name = f'eco_{len(self.cells) + 1}'
        self.cells.append({'name': name, 'master': master, 'pins': pins})
        self.old.instances[name] = (master, dict(pins))
        return name

    def move(self, instance, pin, net):
        self.reconnect.append({'inst': instance, 'pin': pin, 'net': net})
        self.old.instances[instance][1][pin] = net

    def disconnect(self, instance, pin):
        self.disconnected.append({'inst': instance, 'pin': pin})
        del self.old.instances[instance][1][pin]


def reindex(netlist):
    netlist.driver = {port: ('port', port) for port in netlist.inputs}
    netlist.loads = defaultdict(list)
    for port in netlist.outputs:
        netlist.loads[port].append(('port', port))
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        for pin, net in pins.items():
            if pin.split('[')[0] in cell['outputs']:
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))


def escaped(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def add_new_flops(patch):
    """Registers that only the patched RTL has, each with a net for its output."""
    old, new = patch.old, patch.new
    created = {}
    for name, (master, pins) in new.instances.items():
        if new.cells[master]['kind'] != 'flop' or name in old.instances:
            continue
        output = patch.net()
        created[name] = output
        patch.flops.append({'name': name, 'db_name': escaped(name), 'master': master, 'QN': output, 'D': None,
                            'clock_like': clock_neighbour(old, new, name)})
        old.instances[name] = (master, {'CLK': 'eco_unclocked', 'D': 'eco_undriven', 'QN': output})
    return created


def clock_neighbour(old, new, name):
    """A release register of the same unit on the same clock net, whose clock leaf the new one joins."""
    clock = new.instances[name][1]['CLK']
    unit = name.rsplit('.', 1)[0]
    candidates = [other for other, (master, pins) in new.instances.items()
                  if new.cells[master]['kind'] == 'flop' and other in old.instances and pins.get('CLK') == clock]
    same_unit = [other for other in candidates if other.rsplit('.', 1)[0] == unit]
    if not (same_unit or candidates):
        raise ValueError(f'no register shares the clock of {name}')
    return escaped(sorted(same_unit or candidates)[0])


def gate_tag_valid(patch, new_flops):
    """AND each tag macro's valid bit with its component's enable where it enters the bank's compare.

    The wrapper's BIST compare keeps the raw bit. The enable is the inverted
    output of the bank's own copy of the disable bit.
    """
    old = patch.old
    for name in sorted(old.instances):
        match = re.match(r'(g_bank\[\d\]\.bank\.)g_component\[(\d)\]\.tag_ram\.macro$', name)
        if not match:
            continue
        bank, component = match.group(1), int(match.group(2))
        flop = [flop for flop in new_flops if flop.startswith(f'{bank}disabled[{component}]$')]
        if len(flop) != 1:
            raise ValueError(f'no single disable register of {bank} for component {component + 1}: {flop}')
        valid = old.instances[name][1]['rdata_out[63]']
        wrapper = name[:-len('macro')]
        loads = [(instance, pin) for instance, pin in old.loads[valid] if not instance.startswith(wrapper)]
        if not loads:
            raise ValueError(f'{name}: the valid bit reaches no compare')
        gated = patch.net()
        patch.add_cell('AND2x2_ASAP7_75t_SL', {'A': valid, 'B': new_flops[flop[0]], 'Y': gated})
        for instance, pin in loads:
            patch.move(instance, pin, gated)
    reindex(old)


def simulate(old, new, seed):
    fields = tag_fields(new, seed)
    sources = Sources(seed, new, fields)
    return Simulation(old, sources), Simulation(new, sources), sources


# the allocation target

def allocation_targets(netlist, sources, bank, skip_disabled):
    """The one-hot allocation target of a bank on hits that the disable bits mask.

    By the release 1.0 rule a disabled component can still be the target,
    by the 1.1 rule it is skipped.
    """
    hit = []
    useless = []
    enabled = []
    for component in range(6):
        macro = f'g_bank[{bank}].bank.g_component[{component}].tag_ram.macro'
        register = [name for name in netlist.instances if name.startswith(f'g_bank[{bank}].bank.disabled[{component}]$')]
        enable = ~sources(('reg', register[0])) & FULL
        equal = sources(('macro', f'{macro}/rdata_out[63]')) & enable
        for bit in range(34):
            stored = sources(('macro', f'{macro}/rdata_out[{29 + bit}]'))
            looked_up = sources(('reg', f'g_bank[{bank}].bank.tag[{component * 34 + bit}]$_DFF_P_'))
            equal &= ~(stored ^ looked_up) & FULL
        hit.append(equal)
        useful = sources(('macro', f'{macro}/rdata_out[24]')) | sources(('macro', f'{macro}/rdata_out[25]'))
        useless.append(~useful & FULL)
        enabled.append(enable if skip_disabled else FULL)
    above = []
    for component in range(6):
        longer = 0
        for other in range(component, 6):
            longer |= hit[other]
        above.append(~longer & enabled[component] & FULL)
    candidate = [above[component] & useless[component] for component in range(6)]
    any_candidate = 0
    for component in range(6):
        any_candidate |= candidate[component]
    targets = []
    lower_candidate = 0
    lower_above = 0
    for component in range(6):
        first_candidate = candidate[component] & ~lower_candidate
        first_above = above[component] & ~lower_above
        targets.append(((any_candidate & first_candidate) | (~any_candidate & first_above)) & FULL)
        lower_candidate |= candidate[component]
        lower_above |= above[component]
    return targets


def preferred_nets(netlist, simulation):
    """The release net to reuse for each value: one not driven by a buffer where there is a choice."""
    table = {}
    for net, value in simulation.value.items():
        if value in (0, FULL) or net not in netlist.driver:
            continue
        driver = netlist.driver[net][0]
        buffered = driver != 'port' and re.match(r'(BUF|HB)', netlist.master(driver) if driver in netlist.instances else '')
        rank = (1 if buffered else 0, net)
        if value not in table or rank < table[value][0]:
            table[value] = (rank, net)
    return {value: net for value, (rank, net) in table.items()}


class Cones:
    """Cells of the patched netlist brought into the release netlist, cut where a release net has the same value."""

    def __init__(self, patch, old_simulation, new_simulation, new_flops):
        self.patch = patch
        self.new_simulation = new_simulation
        self.reuse = preferred_nets(patch.old, old_simulation)
        self.mapping = {}
        for name, output in new_flops.items():
            self.mapping[patch.new.instances[name][1]['QN']] = output

    def resolve(self, net, drive=None):
        """The release net that carries a patched net, with the cells that make it; drive names a net to make it on."""
        old, new, mapping = self.patch.old, self.patch.new, self.mapping
        if net in mapping:
            return mapping[net]
        driver, pin = new.driver[net]
        value = self.new_simulation.value[net]
        kind = new.cells[new.master(driver)]['kind'] if driver != 'port' else 'port'
        if kind == 'port':
            mapping[net] = net
        elif kind in ('flop', 'macro'):
            mapping[net] = old.instances[driver][1][pin]
        elif value in self.reuse and drive is None:
            mapping[net] = self.reuse[value]
        else:
            master, pins = new.instances[driver]
            cell = new.cells[master]
            connections = {}
            for input_pin in cell['inputs']:
                if input_pin in pins:
                    connections[input_pin] = self.resolve(pins[input_pin])
            for output_pin in cell['outputs']:
                if output_pin in pins:
                    created = drive if pins[output_pin] == net and drive else self.patch.net()
                    mapping[pins[output_pin]] = created
                    connections[output_pin] = created
            self.patch.add_cell(master, connections)
        return mapping[net]


def rectify_targets(patch, cones, old_simulation, new_simulation, sources):
    """Drive the release netlist's allocation target nets from the patched target logic.

    The one-hot target of each bank is a net of its own in both netlists, in
    both polarities, and feeds the field selects. Each release net that
    carries it (or its complement) and is not just a buffer or inverter of
    another such net gets the patched net of the same polarity as driver;
    equal roots are merged. The selects behind them then stay as they are.
    """
    old, new = patch.old, patch.new
    old_values = defaultdict(list)
    for net, value in old_simulation.value.items():
        old_values[value].append(net)
    new_values = {}
    for net, value in new_simulation.value.items():
        if new.driver.get(net, ('port',))[0] != 'port' and new.cells[new.master(new.driver[net][0])]['kind'] == 'logic':
            new_values.setdefault(value, net)
    for bank in (0, 1):
        released = allocation_targets(old, sources, bank, False)
        patched = allocation_targets(new, sources, bank, True)
        for component in range(6):
            carriers = {}
            for polarity, value in (('direct', released[component]), ('inverted', ~released[component] & FULL)):
                for net in old_values.get(value, []):
                    if net in old.driver and old.driver[net][0] != 'port':
                        carriers[net] = polarity
            if not carriers:
                raise ValueError(f'bank {bank}: no release net carries the target of component {component + 1}')
            for polarity, value in (('direct', patched[component]), ('inverted', ~patched[component] & FULL)):
                roots = []
                for net, carried in sorted(carriers.items()):
                    if carried != polarity:
                        continue
                    driver = old.driver[net][0]
                    inputs = [old.instances[driver][1].get(pin) for pin in old.cells[old.master(driver)]['inputs']]
                    if not any(net_in in carriers for net_in in inputs):
                        roots.append(net)
                if not roots:
                    continue
                if value not in new_values:
                    raise ValueError(f'bank {bank}: no patched net carries the {polarity} target of component {component + 1}')
                primary = roots[0]
                for root in roots[1:]:
                    for instance, pin in list(old.loads[root]):
                        patch.move(instance, pin, primary)
                    patch.disconnect(*old.driver[root])
                patch.disconnect(*old.driver[primary])
                reindex(old)
                cones.resolve(new_values[value], drive=primary)
                patch.rectified.append(primary)
                reindex(old)


def bring_cones(patch, cones, new_flops, changed):
    old = patch.old
    for key, net in changed:
        kind, name = key
        if kind == 'reg' and name in new_flops:
            flop = next(flop for flop in patch.flops if flop['name'] == name)
            flop['D'] = cones.resolve(net)
            old.instances[name][1]['D'] = flop['D']
        elif kind == 'reg':
            patch.move(name, 'D', cones.resolve(net))
        elif kind == 'pin':
            instance, pin = name.split('/', 1)
            patch.move(instance, pin, cones.resolve(net))
        else:
            raise ValueError(f'output port {name} changes, which this patch does not handle')
    reindex(old)


def sweep(patch):
    """Remove release cells that feed nothing once the patch is in, repeatedly."""
    old = patch.old
    while True:
        dead = []
        for name, (master, pins) in old.instances.items():
            cell = old.cells[master]
            if cell['kind'] != 'logic' or name.startswith('eco_'):
                continue
            outputs = [net for pin, net in pins.items() if pin in cell['outputs']]
            if all(not old.loads.get(net) for net in outputs):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            del old.instances[name]
            patch.remove.append(escaped(name))
        reindex(old)


def compare(old, new, old_simulation, new_simulation, ignore):
    old_points = endpoints(old)
    changed = []
    for key, net in sorted(endpoints(new).items()):
        if key[0] == 'port' and key[1].split('[')[0] in ignore:
            continue
        if key not in old_points:
            changed.append((key, net))
        elif old_simulation.value.get(old_points[key]) != new_simulation.value[net]:
            changed.append((key, net))
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--old', required=True, help='netlist of the release database')
    parser.add_argument('--new', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--inserted-outputs', nargs='*', default=[],
                        help='outputs that the layout drives and the RTL ties low (scan)')
    parser.add_argument('-o', '--output', required=True, help='edit list (Tcl dict)')
    parser.add_argument('--removed', help='names of the release cells that the patch removes, one a line')
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    patch = Patch(old, new)

    new_flops = add_new_flops(patch)
    gate_tag_valid(patch, new_flops)
    old_simulation, new_simulation, sources = simulate(old, new, arguments.seed)
    cones = Cones(patch, old_simulation, new_simulation, new_flops)
    rectify_targets(patch, cones, old_simulation, new_simulation, sources)
    print(f'eco: {len(patch.rectified)} allocation target nets driven anew')

    old_simulation, new_simulation, sources = simulate(old, new, arguments.seed)
    changed = compare(old, new, old_simulation, new_simulation, arguments.inserted_outputs)
    print(f'eco: {len(new_flops)} new registers, {len(changed)} endpoints change after the valid gates and targets')
    for key, net in changed:
        print(f'eco: changed {key[0]} {key[1]}')
    cones = Cones(patch, old_simulation, new_simulation, new_flops)
    bring_cones(patch, cones, new_flops, changed)
    sweep(patch)

    # the patched release netlist must now agree everywhere, on fresh patterns
    for seed in range(arguments.seed + 1, arguments.seed + 7):
        old_simulation, new_simulation, sources = simulate(old, new, seed)
        left = compare(old, new, old_simulation, new_simulation, arguments.inserted_outputs)
        if left:
            raise SystemExit(f'eco: {len(left)} endpoints still differ with seed {seed}, such as {left[:3]}')

    print(f'eco: {len(patch.cells)} cells and {len(patch.flops)} registers added, {len(patch.remove)} removed, '
          f'{len(patch.reconnect)} pins moved')
    edits = {'flops': patch.flops, 'cells': patch.cells, 'nets': patch.nets,
             'disconnect': [dict(item, inst=escaped(item['inst'])) for item in patch.disconnected],
             'reconnect': [dict(item, inst=escaped(item['inst'])) for item in patch.reconnect],
             'rectified': patch.rectified,
             'remove': patch.remove}
    with open(arguments.output, 'w') as output:
        output.write(tcl_value(edits) + '\n')
    if arguments.removed:
        with open(arguments.removed, 'w') as output:
            output.write(''.join(name.replace('\\', '') + '\n' for name in sorted(patch.remove)))


def tcl_value(value):
    """A Tcl dict or list literal, so that the router reads the edits without a JSON package.

    Every name is braced, which keeps the backslashes of escaped names.
    """
    if isinstance(value, dict):
        return '{' + ' '.join(f'{tcl_value(key)} {tcl_value(item)}' for key, item in value.items()) + '}'
    if isinstance(value, list):
        return '{' + ' '.join(tcl_value(item) for item in value) + '}'
    text = str(value)
    if '{' in text or '}' in text:
        raise ValueError(f'name with a brace: {text}')
    return '{' + text + '}'

if __name__ == '__main__':
    main()
