#!/usr/bin/env python3
import argparse
import collections
import gzip
import itertools
import json
import re
import sys

import numpy as np

WORDS = 128
VECTORS = WORDS * 64
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
DONT_USE = re.compile(r'x1p|xp\d|DFF|SDF|DHL|DLL|ICG|TIE|HB\d|CKINV|FAx|HAx|MAJ')
VARIABLES = ('a_exp_ones', 'a_fraction', 'b_exp_ones', 'b_fraction', 'take')


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r'\barea\s*:\s*([\d.]+)', body)
            pins = {}
            pin_starts = list(re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
            for pin_index, pin in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'(?<![\w])function\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = {
                'pins': pins,
                'sequential': bool(re.search(r'\n\s*(ff|latch|clock_gating_integrated_cell)\b', body)),
                'area': float(area.group(1)) if area else 0.0,
            }
    return cells


def compile_function(function):
    expression = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'pins["\1"]', expression)
    return eval('lambda pins: ' + expression)


# NETLIST
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        connections = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s,]+)\s*\)', body):
            connections[pin.group(1)] = plain(pin.group(2))
        instances[plain(name)] = (master, connections)
    return Netlist(instances, cells)


class Netlist:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.index()

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            return 'input'
        return cell['pins'].get(pin, ('input', None))[0]

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if self.direction(master, pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_register(self, name):
        master = self.instances[name][0]
        return master not in self.cells or self.cells[master]['sequential']

    def value_registers(self, unit):
        prefix = unit + '.value_q['
        found = sorted(name for name in self.instances if name.startswith(prefix))
        if len(found) != 32:
            raise SystemExit(f'{unit}: {len(found)} value_q registers, 32 expected')
        return found

    def fanout(self, nets, within):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads[net]:
                if name not in within:
                    continue
                master, connections = self.instances[name]
                stack += [n for p, n in connections.items() if self.direction(master, p) == 'output']
        return seen

    def cone(self, nets):
        seen, cells, cuts = set(), set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                cuts.add(net)
                continue
            name, pin = self.driver[net]
            if self.is_register(name):
                cuts.add(net)
                continue
            cells.add(name)
            master, connections = self.instances[name]
            for input_pin, input_net in connections.items():
                if self.direction(master, input_pin) == 'input':
                    stack.append(input_net)
        return cells, cuts


# SIMULATION
class Stimulus:
    """Operand pairs with the special values of FP32 at a high rate, and random register states."""

    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.a = self.operands()
        self.b = self.operands()
        near = (self.rng.integers(0, 6, VECTORS) == 0)
        flip = np.uint64(1) << self.rng.integers(0, 31, VECTORS).astype(np.uint64)
        self.b = np.where(near, self.a ^ flip, self.b)
        self.b = np.where(self.rng.integers(0, 16, VECTORS) == 0, self.a, self.b)
        fp_codes = self.rng.integers(2, 4, VECTORS)
        self.op = np.where(self.rng.integers(0, 2, VECTORS) == 0, fp_codes,
                           self.rng.integers(0, 16, VECTORS)).astype(np.uint64)
        self.states = {}

    def operands(self):
        kind = self.rng.integers(0, 10, VECTORS)
        sign = self.rng.integers(0, 2, VECTORS).astype(np.uint64) << np.uint64(31)
        exponent = self.rng.integers(1, 255, VECTORS).astype(np.uint64) << np.uint64(23)
        fraction = self.rng.integers(0, 1 << 23, VECTORS).astype(np.uint64)
        ones = np.uint64(0xFF << 23)
        value = sign | exponent | fraction
        value = np.where(kind == 0, sign | ones | np.uint64(1 << 22) | (fraction & np.uint64(0x3FFFFF)), value)
        value = np.where(kind == 1, sign | ones | np.maximum(fraction & np.uint64(0x3FFFFF), np.uint64(1)), value)
        value = np.where(kind == 2, sign | ones, value)
        value = np.where(kind == 3, sign, value)
        value = np.where(kind == 4, sign | np.maximum(fraction, np.uint64(1)), value)
        value = np.where(kind == 5, sign | ones | np.uint64(1), value)
        return value.astype(np.uint64)

    @staticmethod
    def pack(bits):
        bits = bits.astype(np.uint64).reshape(WORDS, 64)
        return np.bitwise_or.reduce(bits << np.arange(64, dtype=np.uint64), axis=1)

    def register(self, unit, name):
        match = re.match(re.escape(unit) + r'\.(a_q|b_q|op_q)\[(\d+)\]', name)
        if match:
            field = {'a_q': self.a, 'b_q': self.b, 'op_q': self.op}[match.group(1)]
            return self.pack((field >> np.uint64(int(match.group(2)))) & np.uint64(1))
        base = re.sub(r'\$.*$', '', name)
        if base not in self.states:
            self.states[base] = self.pack(self.rng.integers(0, 2, VECTORS))
        return self.states[base]


def simulate(netlist, unit, nets, stimulus):
    values = {"1'b0": np.zeros(WORDS, np.uint64), "1'b1": np.full(WORDS, ONES)}
    functions = {}
    sys.setrecursionlimit(200000)

    def value(net):
        if net in values:
            return values[net]
        if net not in netlist.driver:
            raise SystemExit(f'{unit}: net {net} has no driver in the cone')
        name, pin = netlist.driver[net]
        master, connections = netlist.instances[name]
        if netlist.is_register(name):
            function = netlist.cells[master]['pins'][pin][1]
            state = stimulus.register(unit, name)
            values[net] = ~state if function == 'IQN' else state
            return values[net]
        key = (master, pin)
        if key not in functions:
            functions[key] = compile_function(netlist.cells[master]['pins'][pin][1])
        inputs = {p: value(n) for p, n in connections.items() if netlist.direction(master, p) == 'input'}
        values[net] = functions[key](inputs)
        return values[net]

    for net in nets:
        value(net)
    return values


# SIGNALS OF THE SELECT
def select_signals(stimulus):
    def field(value, shift, mask):
        return (value >> np.uint64(shift)) & np.uint64(mask)

    def flushed(value):
        return np.where(field(value, 23, 0xFF) == 0, value & np.uint64(1 << 31), value)

    a, b = stimulus.a, stimulus.b
    a_flushed, b_flushed = flushed(a), flushed(b)
    a_sign, b_sign = a_flushed >> np.uint64(31), b_flushed >> np.uint64(31)
    a_magnitude = a_flushed & np.uint64(0x7FFFFFFF)
    b_magnitude = b_flushed & np.uint64(0x7FFFFFFF)
    a_less = np.where(a_sign > b_sign, True, np.where(a_sign < b_sign, False,
                      np.where(a_sign == 0, a_magnitude < b_magnitude, a_magnitude > b_magnitude)))
    take = np.where(stimulus.op == 3, ~a_less, a_less)
    signals = {
        'a_exp_ones': field(a, 23, 0xFF) == 0xFF,
        'a_fraction': field(a, 0, 0x7FFFFF) != 0,
        'b_exp_ones': field(b, 23, 0xFF) == 0xFF,
        'b_fraction': field(b, 0, 0x7FFFFF) != 0,
        'take': take,
    }
    return {name: Stimulus.pack(bits) for name, bits in signals.items()}


# TRUTH TABLES OVER THE SELECT'S VARIABLES
def variable_table(index):
    return sum(1 << row for row in range(32) if (row >> index) & 1)


TABLE = {name: variable_table(index) for index, name in enumerate(VARIABLES)}
FULL = (1 << 32) - 1
A_NAN = TABLE['a_exp_ones'] & TABLE['a_fraction']
B_NAN = TABLE['b_exp_ones'] & TABLE['b_fraction']
ANY_NAN = A_NAN | B_NAN
BOTH_NAN = A_NAN & B_NAN
TAKE = TABLE['take']


def signature_table(signature, signals):
    """The truth table over the select's variables of a net's signature, if it is a function of them."""
    keys = [signals[name] for name in VARIABLES]
    rows = np.zeros(VECTORS, dtype=np.int64)
    for index, key in enumerate(keys):
        bits = np.unpackbits(key.view(np.uint8), bitorder='little').astype(np.int64)
        rows |= bits << index
    bits = np.unpackbits(signature.view(np.uint8), bitorder='little')
    table = 0
    for row in range(32):
        chosen = bits[rows == row]
        if len(chosen) == 0:
            continue
        if chosen.min() != chosen.max():
            return None
        if chosen[0]:
            table |= 1 << row
    return table


class CellChoice:
    """Single cells of the kit by function, the smallest drive of each family that layout may use."""

    def __init__(self, cells):
        families = {}
        for name, cell in cells.items():
            if not name.endswith('_ASAP7_75t_L') or cell['sequential'] or DONT_USE.search(name):
                continue
            outputs = [p for p, (d, f) in cell['pins'].items() if d == 'output']
            inputs = [p for p, (d, f) in cell['pins'].items() if d == 'input']
            if len(outputs) != 1 or not inputs or cell['pins'][outputs[0]][1] is None:
                continue
            family = re.sub(r'x\d+f?_ASAP7_75t_L$', '', name)
            if family not in families or cell['area'] < families[family][1]['area']:
                families[family] = (name, cell, outputs[0], sorted(inputs))
        self.cells = cells
        self.choices = []
        for name, cell, output, inputs in families.values():
            function = compile_function(cell['pins'][output][1])
            self.choices.append((cell['area'], name, output, inputs, function))
        self.choices.sort()
        self.by_speed = sorted(self.choices, key=lambda c: (len(c[3]), c[0]))

    def fast(self, name):
        """The SLVT flavour of a cell, for the cells on the order pick's path."""
        other = name.replace('_ASAP7_75t_L', '_ASAP7_75t_SL')
        return other if other in self.cells else name

    def best(self, target, care, candidates, required=None, mask=FULL, fast=False):
        """The first single cell, smallest or of fewest inputs, whose output equals target where care is set."""
        for area, name, output, inputs, function in (self.by_speed if fast else self.choices):
            for chosen in itertools.permutations(range(len(candidates)), len(inputs)):
                if required is not None and required not in chosen:
                    continue
                table = function(dict(zip(inputs, [candidates[i][1] for i in chosen]))) & mask
                if (table ^ target) & care == 0:
                    pins = dict(zip(inputs, [candidates[i][0] for i in chosen]))
                    return Made(self.fast(name) if fast else name, output, pins, area)
        return None


class Made:
    def __init__(self, master, output, pins, area):
        self.master = master
        self.output = output
        self.pins = pins
        self.area = area


# CHANGE OF ONE UNIT
def roots(netlist, nets, tables, wanted):
    """Nets of the wanted functions whose driver reads none of them: the points to move."""
    chosen = [net for net in nets if tables.get(net) in wanted]
    found = []
    for net in chosen:
        name, pin = netlist.driver[net]
        master, connections = netlist.instances[name]
        feeds = [n for p, n in connections.items() if netlist.direction(master, p) == 'input']
        if not any(tables.get(n) in wanted for n in feeds):
            found.append(net)
    return sorted(found)


def bits(signature):
    return np.unpackbits(signature.view(np.uint8), bitorder='little').astype(np.int64)


def output_net(netlist, name):
    master, connections = netlist.instances[name]
    return [n for p, n in connections.items() if netlist.direction(master, p) == 'output'][0]


def unabsorb(netlist, unit, point, cells, values, choice, fast, serial):
    """Cells that read the inputs of a point's driver and take them only as the point's function,
    as the layout's repair leaves them when it merges a gate into its load. Each is mapped again
    onto the point itself, so that the change at the point reaches it."""
    driver = netlist.driver[point][0]
    master, connections = netlist.instances[driver]
    feeds = {n for p, n in connections.items() if netlist.direction(master, p) == 'input'}
    complements = [n for n, v in values.items() if n in netlist.driver and np.array_equal(v, ~values[point])]
    remaps = []
    for name in sorted({load for net in feeds for load, pin in netlist.loads[net]}):
        if name == driver or name not in cells:
            continue
        load_master, load_connections = netlist.instances[name]
        outputs = [p for p in load_connections if netlist.direction(load_master, p) == 'output']
        others = sorted({n for p, n in load_connections.items()
                         if netlist.direction(load_master, p) == 'input' and n not in feeds})
        if len(outputs) != 1 or len(others) > 4:
            continue
        rows = bits(values[point])
        for index, net in enumerate(others):
            rows = rows | (bits(values[net]) << (index + 1))
        outcome = bits(values[load_connections[outputs[0]]])
        target, care = 0, 0
        consistent = True
        for row in np.unique(rows):
            chosen = outcome[rows == row]
            if chosen.min() != chosen.max():
                consistent = False
                break
            care |= 1 << int(row)
            target |= int(chosen[0]) << int(row)
        if not consistent:
            continue
        size = 1 << (len(others) + 1)
        mask = (1 << size) - 1
        variable = [sum(1 << row for row in range(size) if (row >> i) & 1) for i in range(len(others) + 1)]
        candidates = [(point, variable[0])] + [(n, variable[0] ^ mask) for n in complements[:1]]
        candidates += [(net, variable[i + 1]) for i, net in enumerate(others)]
        made = None
        for required in range(1 + len(complements[:1])):
            found = choice.best(target & mask, care & mask, candidates, required=required, mask=mask, fast=fast)
            if found and (made is None or len(found.pins) < len(made.pins)):
                made = found
        if made is None:
            raise SystemExit(f'{unit}: {name} reads the inputs of {point} and no cell maps it onto {point}')
        remaps.append((name, f'{unit}.eco_remap_{serial + len(remaps)}', made))
    return remaps


def remap_edits(netlist, remaps):
    edits = []
    for old, new, made in remaps:
        net = output_net(netlist, old)
        edits.append(('remove', old))
        edits += cell_edits(new, made, net)
    return edits


def cell_edits(name, made, net, new_net=False):
    """A new cell on its net; a new net takes the name of its function and its cell that name
    with '_driver', since a netlist can't give a cell and a net one name."""
    if new_net:
        name = net + '_driver'
    edits = [('net', net)] if new_net else []
    edits.append(('cell', name, made.master))
    for pin, input_net in made.pins.items():
        edits.append(('connect', name, pin, input_net))
    edits.append(('connect', name, made.output, net))
    return edits


# The lane's synthesis keeps the operator unit as a module but flattens the min and max select into
# it, so the select's gates carry numbered names. They are found by function: the cone of each
# unit's stage 2 value register is simulated on operands rich in NaNs, infinities, zeros and
# subnormals, and its nets are matched against the select's signals. The frozen select forces the
# canonical NaN on either NaN flag and otherwise picks by the order. The change moves two points:
# the NaN force takes both flags, and the pick takes the numeric operand when one flag is set.
FLAG_NAMES = {A_NAN: 'a_is_nan', FULL ^ A_NAN: 'a_not_nan', B_NAN: 'b_is_nan', FULL ^ B_NAN: 'b_not_nan'}


def change_unit(netlist, unit, stimulus, choice, log):
    registers = netlist.value_registers(unit)
    ends = [netlist.instances[r][1]['D'] for r in registers]
    cells, cuts = netlist.cone(ends)
    values = simulate(netlist, unit, ends, stimulus)
    signals = select_signals(stimulus)
    tables = {}
    for net, signature in values.items():
        if net.startswith("1'b"):
            continue
        table = signature_table(signature, signals)
        if table is not None and table not in (0, FULL):
            tables[net] = table
    nets = [net for net in tables if net in netlist.driver and netlist.driver[net][0] in cells]
    log.append(f'{unit}: cone of {len(cells)} cells from {len(cuts)} register outputs')

    force_roots = roots(netlist, nets, tables, {ANY_NAN, FULL ^ ANY_NAN})
    take_roots = roots(netlist, nets, tables, {TAKE, FULL ^ TAKE})
    if len(force_roots) != 1 or len(take_roots) != 1:
        raise SystemExit(f'{unit}: NaN force nets {force_roots} and order pick nets {take_roots}; one each expected')
    force_net, take_net = force_roots[0], take_roots[0]

    # MERGED GATES
    remaps = unabsorb(netlist, unit, take_net, cells, values, choice, True, 0)
    remaps += unabsorb(netlist, unit, force_net, cells, values, choice, False, len(remaps))
    start = netlist
    if remaps:
        netlist = edited(netlist, remap_edits(netlist, remaps))
        cells, cuts = netlist.cone(ends)
        log.append(f'{unit}: mapped {len(remaps)} merged gates onto the points: ' +
                   ', '.join(f'{old} as {new} ({made.master})' for old, new, made in remaps))

    # INPUTS OF THE CHANGE
    # Nets of the operands' exponents and fractions alone, outside the fanout of both points, one
    # net for each function, those that feed the old NaN force first.
    fanout = netlist.fanout([force_net, take_net], cells)
    preferred = set(netlist.instances[netlist.driver[force_net][0]][1].values())
    leaves = {}
    for net in sorted(nets, key=lambda n: (n not in preferred, n)):
        table = tables[net]
        if net in fanout or table >> 16 != table & 0xFFFF or table in (ANY_NAN, FULL ^ ANY_NAN):
            continue
        leaves.setdefault(table, net)
    leaf_candidates = [(net, table) for table, net in leaves.items()]

    # TARGETS
    # The pick is free where both operands are NaNs, since the force then decides. Inverters on
    # the old pick are replaced by a cell that gives the new pick's complement, which keeps the
    # path to their loads one stage short.
    positive = tables[take_net] == TAKE
    force_target = BOTH_NAN if tables[force_net] == ANY_NAN else FULL ^ BOTH_NAN
    take_new = (FULL ^ A_NAN) & (B_NAN | TAKE)
    pick_target = take_new if positive else FULL ^ take_new
    pick_care = FULL ^ BOTH_NAN
    pick_input = (take_net, TAKE if positive else FULL ^ TAKE)
    inverters = [name for name, pin in sorted(netlist.loads[take_net])
                 if netlist.instances[name][0] in choice.cells
                 and choice.cells[netlist.instances[name][0]]['pins'].get('Y', (None, None))[1] == '!A']

    helpers = []
    for flag in FLAG_NAMES:
        if flag not in leaves:
            made = choice.best(flag, FULL, leaf_candidates)
            if made:
                helpers.append((flag, made))
    best = None
    for count in range(len(helpers) + 1):
        for subset in itertools.combinations(helpers, count):
            candidates = leaf_candidates + [(f'helper{i}', flag) for i, (flag, made) in enumerate(subset)]
            force = choice.best(force_target, FULL, candidates)
            pick = choice.best(pick_target, pick_care, candidates + [pick_input], required=len(candidates), fast=True)
            complement = None
            if inverters:
                complement = choice.best(FULL ^ pick_target, pick_care, candidates + [pick_input],
                                         required=len(candidates), fast=True)
            if not force or not pick or (inverters and not complement):
                continue
            made = [m for m in (force, pick, complement) if m]
            used = sorted({n for m in made for n in m.pins.values() if n.startswith('helper')})
            key = (max(len(m.pins) for m in (pick, complement) if m), len(used) + len(made),
                   sum(subset[int(n[6:])][1].area for n in used) + sum(m.area for m in made))
            if best is None or key < best[0]:
                best = (key, subset, force, pick, complement, used)
    if best is None:
        raise SystemExit(f'{unit}: no change of one cell for each point was found')
    key, subset, force, pick, complement, used = best

    # EDITS
    # Loads of a point that lead to other registers than the value register keep the old
    # function (the FP add's NaN, infinity and zero flags share the NaN detection); a cell that
    # leads to both kinds is copied for the value register's side.
    editor = Editor(netlist, registers)
    prefix = unit + '.u_minmax.u_select.eco_'
    names = {f'helper{i}': prefix + FLAG_NAMES[flag] for i, (flag, made) in enumerate(subset)}
    for made in (force, pick, complement):
        if made:
            made.pins = {pin: names.get(net, net) for pin, net in made.pins.items()}
    for helper in used:
        editor.add(names[helper] + '_driver', subset[int(helper[6:])][1], names[helper])
    force_name = prefix + ('both_nan' if force_target == BOTH_NAN else 'not_both_nan')
    force_loads = editor.loads_of(force_net)
    editor.add(force_name + '_driver', force, force_name)
    editor.split(force_net, force_name, force_loads, prefix)
    pick_name = prefix + ('take_a' if positive else 'take_b')
    pick_loads = [load for load in editor.loads_of(take_net) if load[0] not in inverters]
    editor.add(pick_name + '_driver', pick, pick_name)
    if complement:
        complement_name = prefix + ('take_b' if positive else 'take_a')
        kept = output_net(netlist, inverters[0])
        if any(not editor.value_only(net) for net in [kept] + [output_net(netlist, i) for i in inverters[1:]]):
            raise SystemExit(f'{unit}: an inverter on the order pick leads to other registers')
        editor.remove(inverters[0])
        editor.add(complement_name + '_driver', complement, kept, new_net=False)
        for inverter in inverters[1:]:
            for load, pin in editor.loads_of(output_net(netlist, inverter)):
                editor.connect(load, pin, kept)
    editor.split(take_net, pick_name, pick_loads, prefix)
    editor.sweep()

    change = Change()
    change.unit, change.force_net, change.take_net, change.remaps = unit, force_net, take_net, remaps
    change.new_force_net = force_name
    change.edits = remap_edits(start, remaps) + editor.edits
    change.result = edited(netlist, editor.edits)
    change.registers = sorted(set(registers) | editor.reached(force_net) | editor.reached(take_net))
    return change


class Change:
    pass


class Editor:
    """Edits of a netlist, kept as a list for the layout session, with the loads kept up to date."""

    def __init__(self, netlist, value_registers):
        self.netlist = netlist
        self.value_registers = set(value_registers)
        self.masters = {}
        self.connections = {}
        self.loads = collections.defaultdict(set)
        for net, loads in netlist.loads.items():
            self.loads[net] = set(loads)
        self.driver = dict(netlist.driver)
        self.removed = set()
        self.emptied = []
        self.edits = []
        self.reach = {}
        self.copies = 0

    def master(self, name):
        return self.masters.get(name) or self.netlist.instances[name][0]

    def pins(self, name):
        if name not in self.connections:
            self.connections[name] = dict(self.netlist.instances[name][1])
        return self.connections[name]

    def direction(self, name, pin):
        return self.netlist.direction(self.master(name), pin)

    def loads_of(self, net):
        return sorted(self.loads[net])

    def connect(self, name, pin, net):
        pins = self.pins(name)
        old = pins.get(pin)
        if old is not None:
            if self.direction(name, pin) == 'output':
                self.driver.pop(old, None)
            else:
                self.loads[old].discard((name, pin))
                if not self.loads[old]:
                    self.emptied.append(old)
        pins[pin] = net
        if self.direction(name, pin) == 'output':
            self.driver[net] = (name, pin)
        else:
            self.loads[net].add((name, pin))
        self.edits.append(('connect', name, pin, net))

    def add(self, name, made, net, new_net=True):
        if new_net:
            self.edits.append(('net', net))
        self.masters[name] = made.master
        self.connections[name] = {}
        self.edits.append(('cell', name, made.master))
        for pin, input_net in made.pins.items():
            self.connect(name, pin, input_net)
        self.connect(name, made.output, net)

    def remove(self, name):
        for pin, net in self.pins(name).items():
            if self.direction(name, pin) == 'output':
                self.driver.pop(net, None)
            else:
                self.loads[net].discard((name, pin))
                if not self.loads[net]:
                    self.emptied.append(net)
        self.removed.add(name)
        self.edits.append(('remove', name))

    def reached(self, net):
        """Registers that a net of the frozen netlist reaches through logic."""
        if net in self.reach:
            return self.reach[net]
        found, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.netlist.loads[current]:
                if self.netlist.is_register(name):
                    found.add(name)
                    continue
                master, connections = self.netlist.instances[name]
                stack += [n for p, n in connections.items() if self.netlist.direction(master, p) == 'output']
        self.reach[net] = found
        return found

    def value_only(self, net):
        return self.reached(net) <= self.value_registers

    def split(self, old, new, loads, prefix):
        """Moves the loads of old that lead only to value registers onto new, and copies the cells
        that lead to both kinds onto new."""
        for name, pin in loads:
            if self.netlist.is_register(name):
                if name in self.value_registers:
                    self.connect(name, pin, new)
                continue
            outputs = [n for p, n in self.pins(name).items() if self.direction(name, p) == 'output']
            reached = set().union(*[self.reached(n) for n in outputs])
            if reached <= self.value_registers:
                self.connect(name, pin, new)
            elif reached & self.value_registers:
                if len(outputs) != 1:
                    raise SystemExit(f'{name} leads to value and other registers and has several outputs')
                copy_net = f'{prefix}copy_{self.copies}'
                self.copies += 1
                pins = {p: (new if n == old else n) for p, n in self.pins(name).items() if self.direction(name, p) == 'input'}
                output_pin = [p for p in self.pins(name) if self.direction(name, p) == 'output'][0]
                output_loads = self.loads_of(outputs[0])
                self.add(copy_net + '_driver', Made(self.master(name), output_pin, pins, 0.0), copy_net)
                self.split(outputs[0], copy_net, output_loads, prefix)

    def sweep(self):
        """Cells left without loads by the edits, and their nets."""
        while self.emptied:
            net = self.emptied.pop()
            if self.loads[net] or net not in self.driver:
                continue
            name, pin = self.driver[net]
            if name in self.masters or self.netlist.is_register(name) or name in self.removed:
                continue
            outputs = [n for p, n in self.pins(name).items() if self.direction(name, p) == 'output']
            if any(self.loads[n] for n in outputs):
                continue
            self.remove(name)
            for output in outputs:
                self.edits.append(('drop_net', output))


def edited(netlist, edits):
    instances = {name: (master, dict(connections)) for name, (master, connections) in netlist.instances.items()}
    for edit in edits:
        if edit[0] == 'cell':
            instances[edit[1]] = (edit[2], {})
        elif edit[0] == 'connect':
            instances[edit[1]][1][edit[2]] = edit[3]
        elif edit[0] == 'remove':
            del instances[edit[1]]
    return Netlist(instances, netlist.cells)


# CHECK AGAINST THE RESYNTHESIZED RTL
def compare(changed, reference, unit, registers, stimulus):
    """Registers whose next state differs from the resynthesized netlist's on the stimulus."""
    missing = [r for r in registers if r not in reference.instances]
    if missing:
        raise SystemExit(f'{unit}: registers {missing[:4]} are not in the resynthesized netlist')
    ends = [changed.instances[r][1]['D'] for r in registers]
    reference_ends = [reference.instances[r][1]['D'] for r in registers]
    ours = simulate(changed, unit, ends, stimulus)
    theirs = simulate(reference, unit, reference_ends, stimulus)
    return [r for r, a, b in zip(registers, ends, reference_ends) if not np.array_equal(ours[a], theirs[b])]


# TCL
def quote(name):
    return '{' + name + '}'


def write_tcl(path, edits):
    with open(path, 'w') as handle:
        for edit in edits:
            kind, arguments = edit[0], edit[1:]
            handle.write(' '.join(['eco_' + kind] + [quote(a) for a in arguments]) + '\n')


def main():
    parser = argparse.ArgumentParser(description="Netlist change of the late FP32 min and max rule in each operator unit of a routed lane")
    parser.add_argument('netlist', help='netlist written from the routed database')
    parser.add_argument('reference', help='netlist synthesized from the patched RTL')
    parser.add_argument('tcl', help='edits for the layout session')
    parser.add_argument('report', help='JSON record of the change')
    parser.add_argument('--points', help='Tcl file that names the two points of each unit')
    parser.add_argument('--units', nargs='+', default=['u_op0', 'u_op1', 'u_op2', 'u_op3'])
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    netlist = read_netlist(arguments.netlist, cells)
    reference = read_netlist(arguments.reference, cells)
    choice = CellChoice(cells)
    log, record, edits = [], {'units': {}}, []
    for unit in arguments.units:
        stimulus = Stimulus(arguments.seed)
        change = change_unit(netlist, unit, stimulus, choice, log)
        misses = compare(change.result, reference, unit, change.registers, Stimulus(arguments.seed + 1))
        frozen_misses = compare(netlist, reference, unit, change.registers, Stimulus(arguments.seed + 1))
        if misses:
            raise SystemExit(f'{unit}: registers {misses[:4]} differ from the resynthesized netlist')
        if not frozen_misses:
            raise SystemExit(f'{unit}: the frozen netlist already equals the resynthesized one')
        added = [(e[1], e[2]) for e in change.edits if e[0] == 'cell']
        removed = [e[1] for e in change.edits if e[0] == 'remove']
        record['units'][unit] = {
            'nan_force_net': change.force_net,
            'order_pick_net': change.take_net,
            'new_nan_force_net': change.new_force_net,
            'remapped': [{'old': old, 'new': new, 'master': made.master} for old, new, made in change.remaps],
            'cells_added': [{'name': name, 'master': master} for name, master in added],
            'cells_removed': removed,
            'registers_compared': change.registers,
            'registers_changed': frozen_misses,
        }
        log.append(f'{unit}: NaN force {change.force_net}, order pick {change.take_net}, '
                   f'{len(added)} cells added, {len(removed)} removed; of the {len(change.registers)} registers '
                   f'that the points reach, {len(frozen_misses)} differed from the resynthesized netlist before '
                   f'the change and none after')
        edits += change.edits
    write_tcl(arguments.tcl, edits)
    if arguments.points:
        with open(arguments.points, 'w') as handle:
            for unit, entry in record['units'].items():
                handle.write(f"set eco_points({unit}) {{force {{{entry['nan_force_net']}}} "
                             f"pick {{{entry['order_pick_net']}}} new_force {{{entry['new_nan_force_net']}}}}}\n")
    record['log'] = log
    with open(arguments.report, 'w') as handle:
        json.dump(record, handle, indent=2)
    print('\n'.join(log))


if __name__ == '__main__':
    main()
