#!/usr/bin/env python3
"""Functional ECO patch: the new netlist's changed register cones, built into a routed netlist."""

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import json
import os
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
BUFFERS = ('BUF', 'HB1', 'HB2', 'HB3', 'HB4')


# LIBERTY
def read_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {'dir': {}, 'func': {}, 'clock': False}
                    pin = None
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if cell is not None and re.match(r'\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', line):
                    cells[cell]['clock'] = True
                if cell is None or pin is None:
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match:
                    cells[cell]['dir'][pin] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match:
                    cells[cell]['func'][pin] = match.group(1)
                if re.match(r'\s*clock\s*:\s*true', line):
                    cells[cell]['clock'] = True
    return cells


def compile_function(text):
    if text.strip() in ('0', '1'):
        return compile(str(MASK) if text.strip() == '1' else '0', text, 'eval')
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    return compile(expression, text, 'eval')


# VERILOG NETLIST
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


DECLARATIONS = {}


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    body = text[text.index(');') + 2:]
    ports = {}
    buses = {}
    insts = {}
    for statement in re.split(r';(?=\s)', body):
        statement = statement.strip()
        if not statement or statement.startswith('endmodule'):
            continue
        match = re.match(r'(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)', statement)
        if match:
            DECLARATIONS.setdefault(path, []).append(statement + ';')
            name = unescape(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                buses[name] = (high, low)
                bits = [f'{name}[{i}]' for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            if match.group(1) != 'wire':
                for bit in bits:
                    ports[bit] = match.group(1)
            continue
        if statement.startswith('assign'):
            raise SystemExit(f'eco_patch: FAIL, {path} holds an assign statement: {statement[:100]}')
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, flags=re.S)
        if not match:
            raise SystemExit(f'eco_patch: FAIL, unparsed statement in {path}: {statement[:100]}')
        cell, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin_match in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)', connections):
            pin, net = pin_match.group(1), pin_match.group(2).strip()
            if net.startswith('{'):
                parts = [part for part in net[1:-1].split(',') if part.strip()]
                for index, part in enumerate(parts):
                    pins[f'{pin}[{len(parts) - 1 - index}]'] = unescape(part)
            elif net in buses:
                high, low = buses[net]
                for bit in range(min(high, low), max(high, low) + 1):
                    pins[f'{pin}[{bit - min(high, low)}]'] = f'{net}[{bit}]'
            elif net:
                pins[pin] = unescape(net)
        insts[name] = (cell, pins)
    return ports, insts


# RANDOM STATE
# Half of the patterns are uniform. In the other half every register bit takes the pattern of its bit
# index, with a few flipped, so that fields of different registers are often equal and comparisons in
# the logic see both outcomes.
def pattern(key, index, shared):
    digest = hashlib.md5(key.encode()).digest()
    generator = random.Random(digest)
    uniform = generator.getrandbits(WIDTH // 2)
    flips = generator.getrandbits(WIDTH // 2) & generator.getrandbits(WIDTH // 2) & generator.getrandbits(WIDTH // 2)
    correlated = shared[index % len(shared)] ^ flips
    return uniform | (correlated << (WIDTH // 2))


class Netlist:
    def __init__(self, path, cells, constants, shared):
        self.cells = cells
        self.constants = constants
        self.shared = shared
        self.ports, self.insts = parse_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.insts.items():
            if cell not in cells:
                if pins:
                    raise SystemExit(f'eco_patch: FAIL, no Liberty view of {cell} ({name})')
                continue
            for pin, net in pins.items():
                if self.direction(cell, pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}
        self.reads = {}
        self.shapes = {}

    def direction(self, cell, pin):
        directions = self.cells[cell]['dir']
        found = directions.get(pin) or directions.get(pin.split('[')[0])
        if found is None:
            raise SystemExit(f'eco_patch: FAIL, no direction for {cell}/{pin}')
        return found

    def combinational(self, cell):
        info = self.cells.get(cell)
        if info is None or cell.startswith('fakeram') or info['clock']:
            return False
        outputs = [pin for pin, way in info['dir'].items() if way == 'output']
        return bool(outputs) and all(pin in info['func'] for pin in outputs)

    def buffer(self, cell):
        return self.combinational(cell) and cell.split('x')[0] in BUFFERS

    def inputs(self, inst):
        cell, pins = self.insts[inst]
        return {pin: net for pin, net in pins.items() if self.direction(cell, pin) != 'output'}

    def source_value(self, net):
        match = re.match(r"1'b([01])$", net)
        if match:
            return MASK if match.group(1) == '1' else 0
        if net in self.constants:
            return MASK if self.constants[net] else 0
        if net not in self.driver:
            return forced(pattern('port:' + net, bit_index(net), self.shared), WITNESS_PORTS.get(net))
        inst, pin = self.driver[net]
        value = pattern('cell:' + inst + '/' + pin, bit_index(inst), self.shared)
        state = WITNESS_STATES.get(inst)
        if state is not None and pin == 'QN':
            return forced(value, {bit: 1 - level for bit, level in state.items()})
        return forced(value, state)

    def value(self, net):
        # Each net's value over every pattern, and a Bloom mask of the registers and ports that it reads
        values = self.values
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in self.driver or not self.combinational(self.insts[self.driver[current][0]][0]):
                values[current] = self.source_value(current)
                self.reads[current] = source_mask(current, self.driver)
                stack.pop()
                continue
            inst, _ = self.driver[current]
            cell, pins = self.insts[inst]
            inputs = self.inputs(inst)
            missing = [other for other in inputs.values() if other not in values]
            if missing:
                stack.extend(missing)
                continue
            info = self.cells[cell]
            if 'code' not in info:
                info['code'] = {pin: compile_function(text) for pin, text in info['func'].items()}
            arguments = {pin: values[other] for pin, other in inputs.items()}
            reads = 0
            for other in inputs.values():
                reads |= self.reads[other]
            for pin, other in pins.items():
                if self.direction(cell, pin) == 'output':
                    values[other] = eval(info['code'][pin], {}, {'v': arguments}) & MASK
                    self.reads[other] = reads
            stack.pop()
        return values[net]

    def shape(self, net):
        # A hash of the cone's structure down to registers and ports, through buffers and across sizes
        shapes = self.shapes
        stack = [net]
        while stack:
            current = stack[-1]
            if current in shapes:
                stack.pop()
                continue
            if re.match(r"1'b", current):
                shapes[current] = hash(('constant', current))
            elif current not in self.driver:
                shapes[current] = hash(('port', current))
            elif not self.combinational(self.insts[self.driver[current][0]][0]):
                shapes[current] = hash(('cell',) + self.driver[current])
            else:
                inst, pin = self.driver[current]
                inputs = self.inputs(inst)
                missing = [other for other in inputs.values() if other not in shapes]
                if missing:
                    stack.extend(missing)
                    continue
                cell = self.insts[inst][0]
                if self.buffer(cell):
                    shapes[current] = shapes[next(iter(inputs.values()))]
                else:
                    function = self.cells[cell]['func'][pin]
                    shapes[current] = hash((function, tuple(sorted((name, shapes[other])
                                                                   for name, other in inputs.items()))))
            stack.pop()
        return shapes[net]

    def key(self, net):
        value = self.value(net)
        return value, self.reads[net]

    def sinks(self):
        found = {}
        for name, (cell, pins) in self.insts.items():
            if cell not in self.cells or self.combinational(cell):
                continue
            for pin, net in pins.items():
                if self.direction(cell, pin) != 'output':
                    found[name + '/' + pin] = net
        for port, way in self.ports.items():
            if way == 'output':
                found['port:' + port] = port
        return found

    def root(self, net):
        # Up through buffers to the net that a logic cell or a source drives
        while net in self.driver:
            inst, _ = self.driver[net]
            if not self.buffer(self.insts[inst][0]):
                break
            net = next(iter(self.inputs(inst).values()))
        return net


# Counterexamples of an equivalence check, each given one pattern bit: register states and port values
WITNESS_STATES = {}
WITNESS_REPEAT = 8
WITNESS_PORTS = {}


def read_witnesses(paths):
    # Each counterexample takes several pattern bits, since the registers that it leaves out stay random
    bit = 0
    for path in paths:
        for witness in json.load(open(path)):
            for repeat in range(WITNESS_REPEAT):
                for name, level in witness.get('registers', {}).items():
                    WITNESS_STATES.setdefault(name, {})[bit] = level
                for name, level in witness.get('ports', {}).items():
                    WITNESS_PORTS.setdefault(name, {})[bit] = level
                bit += 1
                if bit >= WIDTH // 2:
                    return bit
    return bit


def forced(value, bits):
    if bits:
        for bit, level in bits.items():
            value = value | (1 << bit) if level else value & ~(1 << bit)
    return value


def source_mask(net, driver):
    if re.match(r"1'b", net):
        return 0
    name = 'cell:' + driver[net][0] if net in driver else 'port:' + net
    digest = hashlib.md5(name.encode()).digest()
    mask = 0
    for index in range(3):
        mask |= 1 << (int.from_bytes(digest[4 * index:4 * index + 4], 'little') % 4096)
    return mask


def bit_index(name):
    match = re.search(r'\[(\d+)\][^\[]*$', name)
    return int(match.group(1)) if match else 0


def load_design(args):
    cells = read_cells(args.liberty)
    constants = {}
    for item in args.hold:
        port, level = item.split('=')
        constants[port] = level == '1'
    generator = random.Random(7)
    shared = [generator.getrandbits(WIDTH // 2) for _ in range(256)]
    return cells, constants, shared


# CHANGED SINKS
IGNORED = []


def ignored(key):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in IGNORED)


def changed_sinks(start, new):
    start_sinks = start.sinks()
    new_sinks = new.sinks()
    missing = sorted(set(new_sinks) - set(start_sinks))
    if missing:
        raise SystemExit(f'eco_patch: FAIL, {len(missing)} register or port pins of the new netlist are not in '
                         f'the start, such as {missing[0]}: new registers need their own stage')
    changed = [key for key, net in new_sinks.items()
               if not ignored(key) and new.value(net) != start.value(start_sinks[key])]
    return start_sinks, new_sinks, sorted(changed)


# PATCH
class Patch:
    def __init__(self, start, new):
        self.start = start
        self.new = new
        self.reused = {}         # start cell kept and rewired -> new cell
        self.create = {}         # new cell -> name of its copy
        self.created_cell = {}   # name of a copy -> new cell
        self.net_of = {}         # new net -> start net or created net
        self.connect = []        # (start or created cell, pin, net)
        self.created_nets = []
        self.pending = []
        self.exact_of = {}
        self.exact = set()

    def plan(self, changed, start_sinks, new_sinks):
        start = self.start
        changed_set = set(changed)
        # Start nets that feed an unchanged sink keep their function, so their cells stay as they are
        self.fixed = fan_in(start, [net for key, net in start_sinks.items() if key not in changed_set])
        self.equivalent = defaultdict(list)
        self.same_shape = defaultdict(list)
        for net in sorted(set(start.driver) | set(start.loads)):
            self.equivalent[start.key(net)].append(net)
            if self.exact:
                self.same_shape[start.shape(net)].append(net)
        sys.setrecursionlimit(1000000)
        for key in changed:
            if key not in self.exact:
                self.pair(new_sinks[key], start.root(start_sinks[key]))
        # Cells downstream of a rewired cell change their function, so their nets cannot stand in
        outputs = [net for inst in self.reused for pin, net in start.insts[inst][1].items()
                   if start.direction(start.insts[inst][0], pin) == 'output']
        self.affected = fan_out(start, outputs)
        for inst, pin, new_net in self.pending:
            current = start.insts[inst][1][pin]
            if new_net in self.net_of and self.net_of[new_net] == start.root(current):
                continue
            if new_net not in self.net_of and current not in self.affected \
                    and start.key(current) == self.new.key(new_net):
                continue
            self.connect.append((inst, pin, self.build(new_net)))
        for key in changed:
            if key.startswith('port:'):
                raise SystemExit(f'eco_patch: FAIL, output port {key[5:]} changes, which this stage does not patch')
            if key in self.exact:
                target = self.build_exact(new_sinks[key])
            else:
                target = self.build(new_sinks[key])
            if start.root(start_sinks[key]) != target:
                inst, pin = key.rsplit('/', 1)
                self.connect.append((inst, pin, target))

    def pair(self, new_net, start_net):
        # The new cone is matched against the start's from the sink down: a start cell of the same function
        # in the same place is kept, and only its inputs are rewired.
        start, new = self.start, self.new
        if new_net in self.net_of or new.key(new_net) in self.equivalent:
            return
        if new_net not in new.driver or start_net not in start.driver:
            return
        new_inst, new_pin = new.driver[new_net]
        start_inst, start_pin = start.driver[start_net]
        new_cell, start_cell = new.insts[new_inst][0], start.insts[start_inst][0]
        if not new.combinational(new_cell) or not start.combinational(start_cell):
            return
        if new_inst in self.reused.values() or start_inst in self.reused or start_net in self.fixed:
            return
        if (new_pin != start_pin
                or new.cells[new_cell]['func'].get(new_pin) != start.cells[start_cell]['func'].get(start_pin)
                or set(new.inputs(new_inst)) != set(start.inputs(start_inst))):
            return
        self.reused[start_inst] = new_inst
        self.net_of[new_net] = start_net
        start_inputs = start.inputs(start_inst)
        new_inputs = new.inputs(new_inst)
        order = self.best_order(new_cell, new_pin, new_inputs, start_inputs)
        for pin, net in new_inputs.items():
            self.pair(net, start.root(start_inputs[order[pin]]))
            self.pending.append((start_inst, order[pin], net))

    def best_order(self, cell, output, new_inputs, start_inputs):
        # Synthesis may order a cell's interchangeable inputs differently: the order that keeps the most
        # start connections is taken.
        start, new = self.start, self.new
        best, best_score = None, -1
        for order in swaps(new.cells[cell], output):
            score = 0
            for pin, net in new_inputs.items():
                current = start_inputs[order[pin]]
                if new.key(net) == start.key(current):
                    score += 2
                elif net in new.driver and start.root(current) in start.driver:
                    new_inst, new_pin = new.driver[net]
                    start_inst, start_pin = start.driver[start.root(current)]
                    if (new.cells[new.insts[new_inst][0]]['func'].get(new_pin)
                            == start.cells[start.insts[start_inst][0]]['func'].get(start_pin)):
                        score += 1
            if score > best_score:
                best, best_score = order, score
        return best

    def build(self, new_net):
        # The start net for a new net: an equivalent one, the output of a kept cell, or a new copy
        start, new = self.start, self.new
        if new_net in self.net_of:
            return self.net_of[new_net]
        for net in self.equivalent.get(new.key(new_net), []):
            if net not in self.affected:
                self.net_of[new_net] = net
                return net
        if new_net not in new.driver or not new.combinational(new.insts[new.driver[new_net][0]][0]):
            raise SystemExit(f'eco_patch: FAIL, {new_net} has no equivalent in the start and no logic to copy')
        new_inst, _ = new.driver[new_net]
        name = f'eco_{len(self.create)}'
        self.create[new_inst] = name
        self.created_cell[name] = new_inst
        cell, pins = new.insts[new_inst]
        for pin, net in pins.items():
            if new.direction(cell, pin) == 'output':
                created = f'eco_net_{len(self.created_nets)}'
                self.created_nets.append(created)
                self.net_of[net] = created
        for pin, net in pins.items():
            target = self.net_of[net] if new.direction(cell, pin) == 'output' else self.build(net)
            self.connect.append((name, pin, target))
        return self.net_of[new_net]

    def build_exact(self, new_net):
        # The whole new cone down to registers and ports, for pins where a matched net proved wrong
        start, new = self.start, self.new
        if new_net in self.exact_of:
            return self.exact_of[new_net]
        if re.match(r"1'b", new_net):
            return new_net
        if new_net not in new.driver:
            if new_net not in start.ports:
                raise SystemExit(f'eco_patch: FAIL, input {new_net} of the new netlist is not a port of the start')
            self.exact_of[new_net] = new_net
            return new_net
        new_inst, new_pin = new.driver[new_net]
        cell, pins = new.insts[new_inst]
        for net in self.same_shape.get(new.shape(new_net), []):
            if net not in self.affected:
                self.exact_of[new_net] = net
                return net
        if not new.combinational(cell):
            if new_inst not in start.insts:
                raise SystemExit(f'eco_patch: FAIL, {new_inst} of the new netlist is not in the start')
            found = start.insts[new_inst][1].get(new_pin)
            if found is None:
                raise SystemExit(f'eco_patch: FAIL, {new_inst}/{new_pin} is not connected in the start')
            self.exact_of[new_net] = found
            return found
        name = f'eco_{len(self.create)}'
        self.create[(new_inst, 'exact')] = name
        self.created_cell[name] = new_inst
        for pin, net in pins.items():
            if new.direction(cell, pin) == 'output':
                created = f'eco_net_{len(self.created_nets)}'
                self.created_nets.append(created)
                self.exact_of[net] = created
        for pin, net in pins.items():
            target = self.exact_of[net] if new.direction(cell, pin) == 'output' else self.build_exact(net)
            self.connect.append((name, pin, target))
        return self.exact_of[new_net]

    def is_input(self, inst, pin):
        if inst in self.created_cell:
            cell = self.new.insts[self.created_cell[inst]][0]
            return self.new.direction(cell, pin) != 'output'
        return self.start.direction(self.start.insts[inst][0], pin) != 'output'

    def transplant(self, removed):
        # Where every pin below a start buffer moves to one net, the buffer's input moves in their place,
        # so that the buffer trees that the layout built for the old net serve the new one.
        start = self.start
        target_of = {}
        for index, (inst, pin, net) in enumerate(self.connect):
            if inst in start.insts and self.is_input(inst, pin):
                target_of[(inst, pin)] = (net, index)
        leaves = {}

        def below(buffer):
            if buffer in leaves:
                return leaves[buffer]
            found = []
            output = next(net for pin, net in start.insts[buffer][1].items()
                          if start.direction(start.insts[buffer][0], pin) == 'output')
            for inst, pin in start.loads.get(output, []):
                if inst in removed:
                    continue
                if start.buffer(start.insts[inst][0]):
                    found.extend(below(inst))
                else:
                    found.append((inst, pin))
            if output in start.ports:
                found.append(('port', output))
            leaves[buffer] = found
            return found

        dropped = set()
        moved = []

        def visit(net):
            for inst, pin in start.loads.get(net, []):
                if not start.buffer(start.insts[inst][0]):
                    continue
                pins = below(inst)
                targets = {target_of.get(item, (None,))[0] for item in pins}
                if pins and len(targets) == 1 and None not in targets:
                    target = targets.pop()
                    dropped.update(target_of[item][1] for item in pins)
                    moved.append((inst, next(iter(start.inputs(inst))), target))
                else:
                    output = next(other for other_pin, other in start.insts[inst][1].items()
                                  if start.direction(start.insts[inst][0], other_pin) == 'output')
                    visit(output)

        roots = sorted({start.root(start.insts[inst][1][pin]) for (inst, pin) in target_of})
        for root in roots:
            visit(root)
        self.connect = [item for index, item in enumerate(self.connect) if index not in dropped] + moved
        self.transplanted = len(moved)
        return len(moved), len(dropped)

    def sweep(self):
        # Cells whose outputs reach no load once the patch is in
        start = self.start
        loads = defaultdict(set)
        net_at = {}
        for net, items in start.loads.items():
            for inst, pin in items:
                loads[net].add((inst, pin))
                net_at[(inst, pin)] = net
        for inst, pin, net in self.connect:
            if not self.is_input(inst, pin):
                continue
            old = net_at.get((inst, pin))
            if old is not None:
                loads[old].discard((inst, pin))
            net_at[(inst, pin)] = net
            loads[net].add((inst, pin))
        removed = set()
        again = True
        while again:
            again = False
            for inst, (cell, pins) in start.insts.items():
                if inst in removed or not start.combinational(cell):
                    continue
                outputs = [net for pin, net in pins.items() if start.direction(cell, pin) == 'output']
                if all(not loads[net] and net not in start.ports for net in outputs):
                    removed.add(inst)
                    again = True
                    for pin in pins:
                        if start.direction(cell, pin) != 'output':
                            loads[net_at[(inst, pin)]].discard((inst, pin))
        self.removed = removed
        return removed


def swaps(info, output):
    # Orders of a cell's inputs that leave its function unchanged, the plain order first
    if 'swaps' not in info:
        info['swaps'] = {}
    if output in info['swaps']:
        return info['swaps'][output]
    pins = sorted(pin for pin, way in info['dir'].items() if way != 'output')
    code = compile_function(info['func'][output])
    size = 1 << len(pins)
    columns = {pin: sum(1 << row for row in range(size) if row >> index & 1) for index, pin in enumerate(pins)}
    table = eval(code, {}, {'v': columns}) & ((1 << size) - 1)
    found = []
    for permutation in itertools.permutations(pins):
        order = dict(zip(pins, permutation))
        moved = {order[pin]: columns[pin] for pin in pins}
        if eval(code, {}, {'v': moved}) & ((1 << size) - 1) == table:
            found.append(order)
    found.sort(key=lambda order: sum(pin != order[pin] for pin in pins))
    info['swaps'][output] = found
    return found


def fan_in(netlist, nets):
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.driver:
            inst, _ = netlist.driver[net]
            if netlist.combinational(netlist.insts[inst][0]):
                stack.extend(netlist.inputs(inst).values())
    return seen


def fan_out(netlist, nets):
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, _ in netlist.loads.get(net, []):
            cell, pins = netlist.insts[inst]
            if netlist.combinational(cell):
                stack.extend(other for pin, other in pins.items() if netlist.direction(cell, pin) == 'output')
    return seen


# OUTPUT
def tcl_list(items):
    return ' '.join('{' + ' '.join('{' + str(part) + '}' for part in item) + '}' if isinstance(item, tuple)
                    else '{' + item + '}' for item in items)


def write_patch(patch, path):
    new = patch.new
    cells = [(name, new.insts[inst][0]) for name, inst in patch.created_cell.items()]
    with open(path, 'w') as handle:
        handle.write('# Generated by flow/scripts/eco_patch.py\n')
        handle.write(f'set eco_nets {{{tcl_list(patch.created_nets)}}}\n')
        handle.write(f'set eco_cells {{{tcl_list(cells)}}}\n')
        handle.write(f'set eco_connect {{{tcl_list(patch.connect)}}}\n')
        handle.write(f'set eco_remove {{{tcl_list(sorted(patch.removed))}}}\n')


def write_netlist(patch, start_path, path):
    # The start's text with cells removed, pins moved and copies added, for an equivalence check
    start = patch.start
    moved = defaultdict(dict)
    for inst, pin, net in patch.connect:
        moved[inst][pin] = net
    text = open(start_path).read()
    head = text[:text.index(');') + 2]
    lines = [head]
    lines.extend('  ' + statement for statement in DECLARATIONS[start_path])
    lines.extend(f'  wire {net};' for net in patch.created_nets)
    for inst, (cell, pins) in start.insts.items():
        if inst in patch.removed:
            continue
        pins = dict(pins)
        pins.update(moved.get(inst, {}))
        lines.append(instance_text(cell, inst, pins))
    for name, new_inst in patch.created_cell.items():
        lines.append(instance_text(patch.new.insts[new_inst][0], name, moved[name]))
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def escape(name):
    if re.match(r'^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$', name):
        return name
    return '\\' + name + ' '


def instance_text(cell, inst, pins):
    buses = defaultdict(dict)
    plain = []
    for pin, net in pins.items():
        match = re.match(r'(\w+)\[(\d+)\]$', pin)
        if match:
            buses[match.group(1)][int(match.group(2))] = net
        else:
            plain.append(f'.{pin}({escape(net)})')
    for pin, bits in buses.items():
        parts = [escape(bits[index]) if index in bits else "1'b0" for index in range(max(bits), -1, -1)]
        plain.append(f'.{pin}({{{", ".join(parts)}}})')
    return f'  {cell} {escape(inst)} ({", ".join(plain)});'


def compare(reference, netlist, what):
    reference_sinks = reference.sinks()
    sinks = netlist.sinks()
    differing = []
    for key, net in reference_sinks.items():
        if ignored(key):
            continue
        if key not in sinks:
            differing.append(key + ' (missing)')
        elif reference.value(net) != netlist.value(sinks[key]):
            differing.append(key)
    for key in differing[:20]:
        print(f'eco_patch: {what} differs at {key}')
    return differing


def drop_port(port, source, target):
    # The port leaves the header and becomes a wire, for a comparison that must not judge it
    text = open(source).read()
    end = text.index(');')
    head = re.sub(r',\s*' + re.escape(port) + r'\b', '', text[:end])
    head = re.sub(r'\b' + re.escape(port) + r'\s*,\s*', '', head)
    body, count = re.subn(r'(\n\s*)output(\s+(\[\d+:\d+\]\s+)?' + re.escape(port) + r'\s*;)', r'\1wire\2', text[end:])
    if count != 1:
        raise SystemExit(f'eco_patch: FAIL, output {port} not declared once in {source}')
    open(target, 'w').write(head + body)


def break_cells(prefix, source, target):
    # The first copied AND cell becomes an OR of the same inputs
    text = open(source).read()
    match = re.search(r'(\n\s*)AND(\d+x\w+)(\s+\\?' + re.escape(prefix) + r'\d+\s*\()', text)
    if not match:
        raise SystemExit(f'eco_patch: FAIL, no AND cell named {prefix}* in {source}')
    text = text[:match.start()] + match.group(1) + 'OR' + match.group(2) + match.group(3) + text[match.end():]
    open(target, 'w').write(text)
    name = match.group(3).strip(' (\\')
    print(f'eco_patch: {name} changed from AND{match.group(2)} to OR{match.group(2)} on purpose')


def main():
    if len(sys.argv) == 5 and sys.argv[1] == '--drop-port':
        drop_port(*sys.argv[2:])
        return
    if len(sys.argv) == 5 and sys.argv[1] == '--break-cell':
        break_cells(*sys.argv[2:])
        return
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='routed netlist of the start database')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--hold', nargs='*', default=[], help='PORT=0|1 held in the start (scan)')
    parser.add_argument('--ignore', nargs='*', default=[], help='pins left out, such as port:scan_out*')
    parser.add_argument('--witness', nargs='*', default=[], help='counterexamples to add to the patterns')
    parser.add_argument('--netlist', help='the start netlist with the patch in, to write')
    parser.add_argument('--changed', nargs='*', default=[],
                        help='files of pins found changed by an equivalence check: 1 patched as changed, 2 copied whole')
    parser.add_argument('--patch', help='patch to write')
    parser.add_argument('--summary', help='figures to write')
    parser.add_argument('--check', help='netlist of the patched database, compared with --new')
    args = parser.parse_args()
    IGNORED.extend(args.ignore)
    witnesses = read_witnesses(args.witness)
    if witnesses:
        print(f'eco_patch: {witnesses} counterexamples added to the patterns')
    cells, constants, shared = load_design(args)
    new = Netlist(args.new, cells, constants, shared)

    if args.check:
        patched = Netlist(args.check, cells, constants, shared)
        differing = compare(new, patched, 'register cone')
        # A second set of patterns, independent of the one that the patch was made with
        generator = random.Random(11)
        other = [generator.getrandbits(WIDTH // 2) for _ in range(256)]
        differing += compare(Netlist(args.new, cells, constants, other),
                             Netlist(args.check, cells, constants, other), 'register cone (second patterns)')
        if differing:
            print(f'eco_patch: FAIL, {len(differing)} register or port pins of the patched database differ '
                  f'from the new netlist')
            sys.exit(1)
        print(f'eco_patch: PASS, every register and port pin of the patched database equals the new netlist '
              f'over {WIDTH} patterns twice')
        return

    start = Netlist(args.start, cells, constants, shared)
    start_sinks, new_sinks, changed = changed_sinks(start, new)
    patch = Patch(start, new)
    forced = set()
    for path in args.changed:
        for key, level in json.load(open(path)).items():
            if key not in new_sinks:
                raise SystemExit(f'eco_patch: FAIL, {key} of {path} is not a register or port pin of the new netlist')
            forced.add(key)
            if level >= 2:
                patch.exact.add(key)
    changed = sorted(set(changed) | forced)
    patch.plan(changed, start_sinks, new_sinks)
    patch.transplant(patch.sweep())
    patch.sweep()
    figures = {
        'changed_pins': len(changed),
        'changed_registers': len({key.rsplit('/', 1)[0] for key in changed}),
        'cells_kept_rewired': len({inst for inst, _, _ in patch.connect if inst in patch.reused}),
        'cells_added': len(patch.created_cell),
        'pins_copied_whole': len(patch.exact),
        'cells_removed': len(patch.removed),
        'buffer_trees_moved': patch.transplanted,
        'connections': len(patch.connect),
        'start_cells': sum(1 for cell, pins in start.insts.values() if pins),
    }
    print('eco_patch: ' + ', '.join(f'{key} {value}' for key, value in figures.items()))
    for key in changed[:40]:
        print(f'eco_patch: changed {key}')
    if args.patch:
        write_patch(patch, args.patch)
    if args.netlist:
        write_netlist(patch, args.start, args.netlist)
    if args.summary:
        with open(args.summary, 'w') as handle:
            json.dump({'figures': figures, 'changed': changed}, handle, indent=1)


if __name__ == '__main__':
    # The same patch on every run: Python's string hashing would otherwise order the sets anew
    if os.environ.get('PYTHONHASHSEED') != '0':
        os.execve(sys.executable, [sys.executable] + sys.argv, dict(os.environ, PYTHONHASHSEED='0'))
    main()
