#!/usr/bin/env python3
"""Metal-only ECO edit list: the difference of a resynthesized netlist, mapped onto spare cells.

The release netlist and the netlist synthesized from the patched RTL are
simulated side by side from one random state, registers paired by name.
A register that only the new netlist has takes a spare flop, and its next
state is rebuilt from the release nets that equal the new netlist's nets
where its cone meets them. A register whose next state changed gets one
spare function inserted at the net of its cone that needs the fewest
cells, found by forcing each net of the cone to 0 and to 1. The functions
are mapped onto the spare gates of the nearest groups, the new register is
clocked from the nearest ordinary leaf of the clock tree and spliced into
the nearest scan chain. The patched release netlist is then simulated again
on fresh patterns and must agree with the new one at every endpoint.
"""

import argparse
import itertools
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.setrecursionlimit(100000)

from cones import FULL, Netlist, Simulation, Sources, compare, endpoints, read_liberty, tag_fields  # noqa: E402

# spare functions, by the suffix of the spare's name
GATES = {
    'and2': (('A', 'B'), lambda a, b: a & b),
    'or2': (('A', 'B'), lambda a, b: a | b),
    'nand2': (('A', 'B'), lambda a, b: ~(a & b)),
    'nor2': (('A', 'B'), lambda a, b: ~(a | b)),
    'xor2': (('A', 'B'), lambda a, b: a ^ b),
    'ao22': (('A1', 'A2', 'B1', 'B2'), lambda a1, a2, b1, b2: (a1 & a2) | (b1 & b2)),
    'oa22': (('A1', 'A2', 'B1', 'B2'), lambda a1, a2, b1, b2: (a1 | a2) & (b1 | b2)),
}
OUTPUT_PIN = {'and2': 'Y', 'or2': 'Y', 'nand2': 'Y', 'nor2': 'Y', 'xor2': 'Y', 'ao22': 'Y', 'oa22': 'Y',
              'inv': 'Y', 'buf': 'Y'}

# Each form is one gate, or an AND2 after an AO22, over literals.
FORMS = [(gate,) for gate in GATES] + [('and2', 'ao22')]


class Spares:
    """The spare groups of the release layout, with the place of every spare."""

    def __init__(self, sites, netlist):
        self.place = {}
        self.group = {}
        self.centre = {}
        for line in open(sites):
            fields = line.split()
            if fields and fields[0] == 'group':
                self.centre[fields[1]] = (int(fields[2]) / 1000, int(fields[3]) / 1000)
            elif fields and fields[0] == 'place':
                self.place[fields[1]] = (int(fields[3]) / 1000, int(fields[4]) / 1000)
                self.group[fields[1]] = fields[1].rsplit('_', 1)[0]
        for name in self.place:
            if name not in netlist.instances:
                raise SystemExit(f'metal: spare {name} of the site list is not in the netlist')
        self.used = {}

    def take(self, function, near, purpose):
        free = [name for name in self.place if name.endswith('_' + function) and name not in self.used]
        if not free:
            raise SystemExit(f'metal: no free {function} spare is left for {purpose}')
        best = min(free, key=lambda name: (math.dist(self.place[name], near), name))
        self.used[best] = purpose
        return best


def component_places(path, names):
    """Placement of the named instances, in micrometres, from the DEF."""
    wanted = set(names)
    places = {}
    pattern = re.compile(r'-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    units = 1000
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            match = pattern.match(line.strip())
            if match:
                name = match.group(1).replace('\\', '')
                if name in wanted:
                    places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    missing = wanted - set(places)
    if missing:
        raise SystemExit(f'metal: no placement in the DEF for {sorted(missing)[:3]}')
    return places


# cones

def cone_nets(netlist, net, limit=None):
    """Nets of the logic cone that drives net, nearest first, with their depth."""
    depth = {net: 0}
    order = [net]
    for current in order:
        driver = netlist.driver.get(current)
        if not driver or driver[0] == 'port' or netlist.kind(driver[0]) != 'logic':
            continue
        if limit is not None and depth[current] >= limit:
            continue
        master, pins = netlist.instances[driver[0]]
        for pin in netlist.cells[master]['inputs']:
            source = pins.get(pin)
            if source is not None and source not in depth:
                depth[source] = depth[current] + 1
                order.append(source)
    return order, depth


def forced(netlist, simulation, target, inside, net, value):
    """Value of target with net forced, the rest of the netlist as simulated."""
    memo = {net: value}

    def evaluate(current):
        if current in memo:
            return memo[current]
        driver = netlist.driver.get(current)
        if current not in inside or not driver or driver[0] == 'port' or netlist.kind(driver[0]) != 'logic':
            memo[current] = simulation.value.get(current, 0)
            return memo[current]
        master, pins = netlist.instances[driver[0]]
        arguments, function = netlist.cells[master]['evaluate'][driver[1]]
        memo[current] = function(*[evaluate(pins[argument]) for argument in arguments])
        return memo[current]

    return evaluate(target)


# mapping

class Literal:
    def __init__(self, name, net, inverted, cost, complement=None):
        self.name = name
        self.net = net
        self.inverted = inverted
        self.cost = cost
        self.complement = complement

    def __repr__(self):
        return ('!' if self.inverted else '') + self.name


def literals(variables, complements):
    """Each variable in both polarities: a complement that the release has costs nothing, else an inverter."""
    pool = []
    for name, net in variables:
        pool.append(Literal(name, net, False, complements.get((name, False), (net, 0))[1]))
        complement, cost = complements.get((name, True), (None, 1))
        pool.append(Literal(name, net, True, cost, complement))
    return pool


def table(values, mask):
    return values & mask


def map_function(target, variables, values, mask, complements):
    """The cheapest form of spare gates whose function equals target on the patterns of mask.

    values gives each variable's patterns. Returns (form, literals by slot, cost)."""
    pool = literals(variables, complements)
    value_of = {}
    for literal in pool:
        value = values[literal.name]
        value_of[id(literal)] = (~value & FULL) if literal.inverted else value
    target &= mask
    best = None
    for form in FORMS:
        slots = sum(len(GATES[gate][0]) for gate in form) - (len(form) - 1)
        for chosen in itertools.product(pool, repeat=slots):
            inputs = [value_of[id(literal)] for literal in chosen]
            if len(form) == 1:
                result = GATES[form[0]][1](*inputs)
            else:
                inner = GATES['ao22'][1](*inputs[1:5])
                result = GATES['and2'][1](inputs[0], inner)
            if (result & mask) != target:
                continue
            inverters = {(literal.name, literal.inverted) for literal in chosen if literal.cost}
            cost = len(form) + len(inverters)
            if best is None or cost < best[2]:
                best = (form, chosen, cost)
        if best is not None and best[2] <= len(form):
            break
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--old', required=True, help='netlist of the release layout, spares included')
    parser.add_argument('--new', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the release layout')
    parser.add_argument('--sites', required=True, help='spare site list of the release that placed the spares')
    parser.add_argument('--chains', required=True, help='scan chain order of the release')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--clock', default='clk', help='clock of the new registers')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--reach', type=float, default=100, help='longest distance from a new net\'s driver to a load, um')
    parser.add_argument('--inserted-outputs', nargs='*', default=['scan_out'])
    parser.add_argument('-o', '--output', required=True, help='edit list')
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    spares = Spares(arguments.sites, old)

    def simulate(seed):
        sources = Sources(seed, new, tag_fields(new, seed))
        return Simulation(old, sources), Simulation(new, sources), sources

    old_simulation, new_simulation, sources = simulate(arguments.seed)
    changed = compare(old, new, old_simulation, new_simulation, arguments.inserted_outputs)
    old_points = endpoints(old)
    new_registers = [key[1] for key, _ in changed if key not in old_points and key[0] == 'reg']
    unhandled = [key for key, _ in changed if key not in old_points and key[0] != 'reg']
    if unhandled:
        raise SystemExit(f'metal: new endpoints that are not registers: {unhandled}')
    if len(new_registers) != 1:
        raise SystemExit(f'metal: {len(new_registers)} new registers; the edit list maps exactly one onto a spare flop')
    register = new_registers[0]
    state = sources(('reg', register))
    print(f'metal: new register {register}; {len(changed) - 1} release registers change')

    signature = {}
    for net, value in old_simulation.value.items():
        if net in old.driver and old.driver[net][0] != 'port' and old.driver[net][0].startswith('spare_'):
            continue
        signature.setdefault(value, net)

    lines = []
    edits = []
    new_nets = set()
    inverters = {}
    places_wanted = set()

    def note(text):
        lines.append(text)

    def pin(instance, pin_name, net):
        before = old.instances[instance][1].get(pin_name, '-')
        edits.append((instance, pin_name, before, net))

    def release_frontier(d_net, name):
        """The new netlist's cone of d_net, cut where a net equals a release net or the new register."""
        frontier = []
        order = [d_net]
        cone = set()
        while order:
            net = order.pop()
            value = new_simulation.value[net]
            if value == state or value == (~state & FULL):
                frontier.append(('state', net))
                continue
            if net != d_net and (value in signature or (~value & FULL) in signature):
                frontier.append(('release', net))
                continue
            driver = new.driver.get(net)
            if not driver or driver[0] == 'port' or new.kind(driver[0]) != 'logic':
                raise SystemExit(f'metal: the cone of {name} reaches {net}, which the release does not have')
            if driver[0] in cone:
                continue
            cone.add(driver[0])
            master, pins = new.instances[driver[0]]
            order.extend(pins[pin_name] for pin_name in cells[master]['inputs'] if pin_name in pins)
        return frontier, cone

    # the new register's next state, cut at the release nets
    d_net = dict((key[1], net) for key, net in endpoints(new).items() if key[0] == 'reg')[register]
    frontier, cone = release_frontier(d_net, register)
    variables = []
    for kind, net in sorted(set(frontier)):
        if kind == 'state':
            continue
        value = new_simulation.value[net]
        release = signature.get(value)
        if release is None:
            variables.append((f'~{signature[~value & FULL]}', signature[~value & FULL], True))
        else:
            variables.append((release, release, False))
    if len(variables) > 4:
        raise SystemExit(f'metal: the cone of {register} meets {len(variables)} release nets; at most 4 are mapped')
    print(f'metal: {register}: {len(cone)} new cells between its input and release nets {[v[0] for v in variables]}')

    # exact function of the cone over the frontier, all assignments
    names = [name for name, _, _ in variables] + ['state']
    count = 1 << len(names)
    patterns = {name: sum(1 << index for index in range(count) if index >> position & 1)
                for position, name in enumerate(names)}
    assignment = {}
    for name, release, inverted in variables:
        for kind, net in frontier:
            if kind == 'release':
                value = new_simulation.value[net]
                if signature.get(value) == name or (name.startswith('~') and signature.get(~value & FULL) == release):
                    assignment[net] = patterns[name]
    for kind, net in frontier:
        if kind == 'state':
            assignment[net] = patterns['state'] if new_simulation.value[net] == state else ~patterns['state'] & FULL
    exact = {}

    def cone_value(net):
        if net in assignment:
            return assignment[net]
        if net in exact:
            return exact[net]
        driver = new.driver[net]
        master, pins = new.instances[driver[0]]
        arguments, function = cells[master]['evaluate'][driver[1]]
        exact[net] = function(*[cone_value(pins[argument]) for argument in arguments])
        return exact[net]

    mask = (1 << count) - 1
    target = cone_value(d_net) & mask
    values = {}
    complements = {}
    for name, release, inverted in variables:
        values[name] = patterns[name]
        complements[(name, False)] = (release, 0)
        complement = signature.get(~old_simulation.value[release] & FULL)
        complements[(name, True)] = (complement, 0) if complement else (None, 1)
    values['state'] = patterns['state']
    complements[('state', True)] = ('QN', 0)
    complements[('state', False)] = (None, 1)
    variable_list = [(name, release) for name, release, _ in variables] + [('state', 'QN')]
    mapped = map_function(target, variable_list, values, mask, complements)
    if mapped is None:
        raise SystemExit(f'metal: the next state of {register} has no form of at most two spare gates')
    register_form = mapped

    # the release registers that change: one spare function at the cheapest net of their cone
    rectified = []
    for key, new_net in changed:
        if key not in old_points:
            continue
        name = key[1]
        old_d = old_points[key]
        required = new_simulation.value[new_net]
        order, depth = cone_nets(old, old_d, limit=4)
        inside = set(cone_nets(old, old_d)[0])
        sides = []
        for kind, net in release_frontier(new_net, name)[0]:
            if kind == 'release':
                value = new_simulation.value[net]
                release = signature.get(value) or signature.get(~value & FULL)
                if release not in sides:
                    sides.append(release)
        sides += [net for net in order[:20] if net not in sides]
        found = None
        for net in order:
            if found is not None and depth[net] > depth[found[0]] + 1:
                break
            low = forced(old, old_simulation, old_d, inside, net, 0)
            high = forced(old, old_simulation, old_d, inside, net, FULL)
            care = (low ^ high) & FULL
            if (required & ~care & FULL) != (low & ~care & FULL):
                continue
            wanted = ~(required ^ high) & FULL
            net_value = old_simulation.value[net]
            variables_here = [('x', net), ('state', 'QN')]
            here_values = {'x': net_value, 'state': state}
            here_complements = {('x', False): (net, 0), ('state', True): ('QN', 0), ('state', False): (None, 1)}
            complement = signature.get(~net_value & FULL)
            here_complements[('x', True)] = (complement, 0) if complement else (None, 1)
            result = map_function(wanted, variables_here, here_values, care, here_complements)
            if result is None:
                for side in sides:
                    if side == net:
                        continue
                    side_value = old_simulation.value[side]
                    side_complement = signature.get(~side_value & FULL)
                    trial = dict(here_complements)
                    trial[('s', False)] = (side, 0)
                    trial[('s', True)] = (side_complement, 0) if side_complement else (None, 1)
                    result = map_function(wanted, variables_here[:1] + [('s', side)] + variables_here[1:],
                                          dict(here_values, s=side_value), care, trial)
                    if result is not None:
                        result = result + ({'s': side},)
                        break
            if result is not None:
                cost = result[2]
                if found is None or cost < found[1][2]:
                    found = (net, result)
                if cost <= 1:
                    break
        if found is None:
            raise SystemExit(f'metal: no net of the cone of {name} takes the change with at most two spare gates')
        rectified.append((name, old_d, found))
        print(f'metal: {name}: changed at {found[0]} (depth {depth[found[0]]}) by {found[1][0]}')

    # places
    register_instances = [name for name, _, _ in rectified]
    driver_instances = set()
    for name, old_d, (net, result) in rectified:
        if old.driver[net][0] != 'port':
            driver_instances.add(old.driver[net][0])
    for name, release, inverted in variables:
        if old.driver[release][0] != 'port':
            driver_instances.add(old.driver[release][0])
    places = component_places(arguments.def_file, set(register_instances) | driver_instances)

    # the new register's flop, at the centre of the release nets that feed it
    feeding = [places[old.driver[release][0]] for _, release, _ in variables if old.driver[release][0] != 'port']
    centre = (sum(x for x, _ in feeding) / len(feeding), sum(y for _, y in feeding) / len(feeding))
    flop = spares.take('flop', centre, register)
    group = spares.group[flop]
    state_net = f'metal_{re.sub(r"[^A-Za-z0-9]+", "_", register.split("$")[0]).strip("_")}_n'
    new_nets.add(state_net)
    pin(flop, 'QN', state_net)
    note(f'register {register.split("$")[0]} is {flop}; its QN ({state_net}) is the register inverted')

    def literal_net(literal, near, purpose):
        if literal.name == 'state':
            if literal.inverted:
                return state_net
            key = ('state', False)
        else:
            if not literal.inverted:
                return literal.net
            if literal.complement:
                return literal.complement
            key = (literal.net, True)
        if key not in inverters:
            inverter = spares.take('inv', near, purpose)
            net = f'metal_{inverter}_y'
            source = state_net if key[0] == 'state' else key[0]
            pin(inverter, 'A', source)
            pin(inverter, 'Y', net)
            new_nets.add(net)
            inverters[key] = net
        return inverters[key]

    def build(form, chosen, near, purpose, output_net):
        chosen = list(chosen)
        if len(form) == 1:
            gate = spares.take(form[0], near, purpose)
            for pin_name, literal in zip(GATES[form[0]][0], chosen):
                pin(gate, pin_name, literal_net(literal, near, purpose))
            pin(gate, OUTPUT_PIN[form[0]], output_net)
            return [gate]
        inner = spares.take('ao22', near, purpose)
        inner_net = f'metal_{inner}_y'
        new_nets.add(inner_net)
        for pin_name, literal in zip(GATES['ao22'][0], chosen[1:5]):
            pin(inner, pin_name, literal_net(literal, near, purpose))
        pin(inner, 'Y', inner_net)
        outer = spares.take('and2', near, purpose)
        pin(outer, 'A', literal_net(chosen[0], near, purpose))
        pin(outer, 'B', inner_net)
        pin(outer, 'Y', output_net)
        return [inner, outer]

    flop_place = spares.place[flop]
    next_net = f'metal_{flop}_d'
    new_nets.add(next_net)
    gates = build(register_form[0], register_form[1], flop_place, f'{register} next state', next_net)
    pin(flop, 'D', next_net)
    note(f'{register.split("$")[0]} next state = {"(".join(register_form[0])}{register_form[1]} on {", ".join(gates)}')

    for name, old_d, (net, result) in rectified:
        form, chosen, cost = result[:3]
        side = result[3]['s'] if len(result) > 3 else None
        for literal in chosen:
            if literal.name == 'x':
                literal.net = net
            elif literal.name == 's':
                literal.net = side
        near = places[name]
        gated = f'metal_{re.sub(r"[^A-Za-z0-9]+", "_", name.split("$")[0]).strip("_")}_d'
        new_nets.add(gated)
        moved = [(load, pin_name) for load, pin_name in old.loads[net]]
        if net == old_d:
            moved = [(name, 'D')]
        for load, pin_name in moved:
            pin(load, pin_name, gated)
        gates = build(form, chosen, near, f'{name} next state', gated)
        note(f'{name.split("$")[0]}: {net} -> {"(".join(form)}{list(chosen)} on {", ".join(gates)}, '
             f'{len(moved)} load{"s" if len(moved) != 1 else ""} moved to {gated}')

    # long nets: far loads are driven through spare buffers, none more than reach from its driver
    def place_of(instance):
        if instance in spares.place:
            return spares.place[instance]
        if instance not in places:
            places.update(component_places(arguments.def_file, [instance]))
        return places[instance]

    def drive_far_loads(net, driver):
        source = place_of(driver)
        loads = [index for index, edit in enumerate(edits) if edit[3] == net and edit[1] not in ('Y', 'QN')]
        far = [index for index in loads if math.dist(place_of(edits[index][0]), source) > arguments.reach]
        while far:
            points = [place_of(edits[index][0]) for index in far]
            centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            length = math.dist(source, centre)
            step = min(arguments.reach, length / 2) / length
            aim = (source[0] + (centre[0] - source[0]) * step, source[1] + (centre[1] - source[1]) * step)
            buffer = spares.take('buf', aim, f'{register} far loads')
            buffered = f'metal_{buffer}_y'
            new_nets.add(buffered)
            edits.append((buffer, 'A', old.instances[buffer][1].get('A', '-'), net))
            edits.append((buffer, 'Y', '-', buffered))
            for index in far:
                instance, pin_name, before, _ = edits[index]
                edits[index] = (instance, pin_name, before, buffered)
            note(f'{buffer} drives {len(far)} loads of {net} from {math.dist(source, spares.place[buffer]):.0f} um on')
            source = spares.place[buffer]
            net = buffered
            far = [index for index in far if math.dist(place_of(edits[index][0]), source) > arguments.reach]

    drive_far_loads(state_net, flop)

    # clock: the nearest register on an ordinary leaf of the clock
    gate_leaves = set()
    for net, loads in old.loads.items():
        if net.startswith('clknet_leaf_') and any(old.master(load).startswith('ICG') for load, _ in loads if load != 'port'):
            gate_leaves.add(net)
    ordinary = []
    for instance, (master, pins) in old.instances.items():
        if not master.startswith('SDFH') or instance.startswith('spare_'):
            continue
        net = pins.get('CLK', '')
        if re.match(rf'clknet_leaf_\d+_{re.escape(arguments.clock)}$', net) and net not in gate_leaves:
            ordinary.append(instance)

    # scan: the chain link nearest the flop, between two registers of the clock
    chains = defaultdict(list)
    for line in open(arguments.chains):
        fields = line.split()
        if len(fields) == 4 and not line.startswith('#'):
            chains[int(fields[0])].append((int(fields[1]), fields[2], fields[3]))
    links = []
    for chain, members in chains.items():
        members.sort()
        for (_, first, first_clock), (_, second, second_clock) in zip(members, members[1:]):
            if first_clock != arguments.clock or second_clock != arguments.clock:
                continue
            first_pins = old.instances.get(first, (None, {}))[1]
            second_pins = old.instances.get(second, (None, {}))[1]
            if first_pins.get('QN') and second_pins.get('SI') == first_pins.get('QN'):
                links.append((chain, first, second))
    candidates = set(ordinary[:]) | {first for _, first, _ in links}
    near_places = component_places(arguments.def_file, candidates)
    leaf_register = min(ordinary, key=lambda name: (math.dist(near_places[name], flop_place), name))
    leaf = old.instances[leaf_register][1]['CLK']
    pin(flop, 'CLK', leaf)
    note(f'{flop} clocked from {leaf}, the leaf of the nearest ordinary register {leaf_register.split("$")[0]}')
    chain, first, second = min(links, key=lambda link: (math.dist(near_places[link[1]], flop_place), link))
    scan_in = old.instances[second][1]['SI']
    pin(flop, 'SI', scan_in)
    pin(flop, 'SE', old.instances[second][1]['SE'])
    pin(second, 'SI', state_net)
    note(f'{flop} spliced into chain {chain} after {first.split("$")[0]} and before {second.split("$")[0]}')

    # check: the patched release netlist against the new one on fresh patterns
    for instance, pin_name, before, after in edits:
        master, pins = old.instances[instance]
        pins[pin_name] = after
    rebuilt = Netlist.__new__(Netlist)
    rebuilt.__dict__.update(old.__dict__)
    rebuilt.driver = {}
    rebuilt.loads = defaultdict(list)
    for name, (master, pins) in old.instances.items():
        cell = cells[master]
        for pin_name, net in pins.items():
            base = pin_name.split('[')[0]
            if base in cell['outputs']:
                if net in rebuilt.driver:
                    raise SystemExit(f'metal: {net} has two drivers after the edits')
                rebuilt.driver[net] = (name, pin_name)
            else:
                rebuilt.loads[net].append((name, pin_name))
    for port in old.inputs:
        rebuilt.driver[port] = ('port', port)
    for port in old.outputs:
        rebuilt.loads[port].append(('port', port))
    renamed = dict(rebuilt.instances)
    renamed[register] = renamed.pop(flop)
    rebuilt.instances = renamed
    for net, (name, pin_name) in list(rebuilt.driver.items()):
        if name == flop:
            rebuilt.driver[net] = (register, pin_name)
    for seed in range(arguments.seed + 1, arguments.seed + 5):
        sources = Sources(seed, new, tag_fields(new, seed))
        left = compare(rebuilt, new, Simulation(rebuilt, sources), Simulation(new, sources), arguments.inserted_outputs)
        if left:
            raise SystemExit(f'metal: {len(left)} endpoints still differ with seed {seed}, such as {left[:3]}')
    print('metal: the patched release netlist agrees with the new one at every endpoint on 4 fresh pattern sets')

    with open(arguments.output, 'w') as output:
        output.write(f'# generated by eco/metal_edits.py from {Path(arguments.old).name} of the release layout and '
                     f'{Path(arguments.new).name} of the patched RTL\n')
        for text in lines:
            output.write(f'# {text}\n')
        output.write('# spare INSTANCE FUNCTION, then pin INSTANCE PIN FROM TO: the pin leaves net FROM for net TO\n')
        for name, purpose in sorted(spares.used.items()):
            output.write(f'spare {name} {name.rsplit("_", 1)[1]} {purpose.split("$")[0].replace(" ", "_")}\n')
        for instance, pin_name, before, after in edits:
            output.write(f'pin {instance} {pin_name} {before} {after}\n')
    print(f'metal: {len(spares.used)} spares used, {len(edits)} pins moved, {len(new_nets)} new nets')


if __name__ == '__main__':
    main()
