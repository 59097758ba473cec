#!/usr/bin/env python3
# Functional patch of a routed netlist

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict


# ---------------------------------------------------------------- Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.functions = {}
        self.sequential = None
        self.next_state = None
        self.state_vars = None
        self.clock_gate = False


def liberty_groups(text):
    """Yield (depth, kind, argument, body start, body end) for every group."""
    stack = []
    for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}', text):
        if match.group(0) == '}':
            if stack:
                kind, argument, start, depth = stack.pop()
                yield depth, kind, argument, start, match.start()
        else:
            stack.append((match.group(1), match.group(2).strip().strip('"'), match.end(), len(stack)))


def attribute(body, name):
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";]*)"?\s*;', body)
    return match.group(1).strip() if match else None


def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    current = None
    groups = sorted(liberty_groups(text), key=lambda group: group[3])
    for depth, kind, argument, start, end in groups:
        body = text[start:end]
        if kind == 'cell':
            current = cells.setdefault(argument, Cell(argument))
            current.span = (start, end)
            continue
        if current is None or not (current.span[0] <= start < current.span[1]):
            continue
        if kind in ('pin', 'bus'):
            own = re.sub(r'\w+\s*\([^)]*\)\s*\{[^{}]*\}', '', body)
            direction = attribute(own, 'direction')
            if direction is None:
                continue
            current.directions.setdefault(argument, direction)
            function = attribute(own, 'function')
            if function and direction == 'output' and kind == 'pin':
                current.functions[argument] = function
            if kind == 'bus':
                bus_type = attribute(own, 'bus_type')
                width = None
                if bus_type:
                    type_match = re.search(r'type\s*\(\s*' + re.escape(bus_type) + r'\s*\)\s*\{([^}]*)\}', text)
                    if type_match:
                        width = int(attribute(type_match.group(1), 'bit_width'))
                current.widths[argument] = width
        elif kind in ('ff', 'latch'):
            current.sequential = kind
            current.state_vars = [name.strip() for name in argument.split(',')]
            current.next_state = attribute(body, 'next_state')
        elif kind == 'statetable':
            current.sequential = 'statetable'
        if attribute(body, 'clock_gating_integrated_cell'):
            current.clock_gate = True


def compile_function(text):
    """Turn a Liberty function into a Python expression over pin values held in v[...], with M all ones."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^']|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '(':
            inner = either()
            if take() != ')':
                raise ValueError('unbalanced function: ' + text)
            result = '(' + inner + ')'
        elif token == '!':
            result = '(M ^ ' + primary() + ')'
        elif token == '1':
            result = 'M'
        elif token == '0':
            result = '0'
        else:
            result = 'v[%r]' % token
        while peek() == "'":
            take()
            result = '(M ^ ' + result + ')'
        return result

    def both():
        result = primary()
        while peek() is not None and peek() not in (')', '+', '|', '^'):
            if peek() in ('*', '&'):
                take()
            result = '(' + result + ' & ' + primary() + ')'
        return result

    def exclusive():
        result = both()
        while peek() == '^':
            take()
            result = '(' + result + ' ^ ' + both() + ')'
        return result

    def either():
        result = exclusive()
        while peek() in ('+', '|'):
            take()
            result = '(' + result + ' | ' + exclusive() + ')'
        return result

    expression = either()
    if position[0] != len(tokens):
        raise ValueError('unparsed function: ' + text)
    return expression


# ---------------------------------------------------------------- netlist

class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = {}


def normal(name):
    name = name.strip()
    if name.startswith('\\'):
        return name[1:].strip()
    return name


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|[(){},;.:\[\]]")


def expand(expression, vectors):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith('{'):
        parts = split_top(expression[1:-1])
        bits = []
        for part in parts:
            bits.extend(expand(part, vectors))
        return bits
    constant = re.fullmatch(r"(\d+)'b([01xXzZ]+)", expression)
    if constant:
        return ["1'b" + bit for bit in constant.group(2).rjust(int(constant.group(1)), '0')]
    name = normal(expression)
    select = re.fullmatch(r'([A-Za-z_][A-Za-z0-9_$]*)\[(\d+):(\d+)\]', name)
    if select:
        high, low = int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return ['%s[%d]' % (select.group(1), index) for index in range(high, low + step, step)]
    if name in vectors:
        high, low = vectors[name]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts = []
    depth = 0
    current = ''
    index = 0
    while index < len(text):
        char = text[index]
        if char == '\\':
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end + 1]
            index = end + 1
            continue
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        if char == ',' and depth == 0:
            parts.append(current)
            current = ''
        else:
            current += char
        index += 1
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    netlist = Netlist()
    body = text[text.index(');', text.index('module')) + 2:text.rindex('endmodule')]
    statements = []
    current = []
    index = 0
    # Split on semicolons outside escaped names
    while index < len(body):
        char = body[index]
        if char == '\\':
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end + 1])
            index = end + 1
            continue
        if char == ';':
            statements.append(''.join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    for statement in statements:
        if not statement:
            continue
        declaration = re.match(r'(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$', statement, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in split_top(names):
                name = normal(name)
                if high is not None:
                    netlist.vectors[name] = (int(high), int(low))
                if kind != 'wire':
                    netlist.ports[name] = kind
                    netlist.port_order.append(name)
            continue
        if statement.startswith('assign'):
            raise SystemExit('functional_patch: assign statements are not handled: ' + statement[:80])
        instance = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not instance:
            raise SystemExit('functional_patch: unparsed statement in %s: %s' % (path, statement[:120]))
        cell_name, instance_name, connections = instance.groups()
        item = Instance(normal(instance_name), cell_name)
        for connection in split_top(connections):
            connection = connection.strip()
            pin = re.match(r'\.([A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*$', connection, re.S)
            if not pin:
                raise SystemExit('functional_patch: unparsed connection of %s: %s' % (item.name, connection[:80]))
            item.pins[pin.group(1)] = expand(pin.group(2), netlist.vectors)
        netlist.instances[item.name] = item
    return netlist


def port_bits(netlist, name):
    if name in netlist.vectors:
        high, low = netlist.vectors[name]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
    return [name]


# ---------------------------------------------------------------- simulation

class Model:
    """Bit-parallel values of every net of a netlist, from values at its cut points."""

    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs_of = {}
        for item in netlist.instances.values():
            cell = cells.get(item.cell)
            if cell is None:
                raise SystemExit('functional_patch: %s: no Liberty cell %s (%s)' % (label, item.cell, item.name))
            for pin, bits in item.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise SystemExit('functional_patch: %s: cell %s has no pin %s' % (label, item.cell, pin))
                for position, net in enumerate(bits):
                    bit = len(bits) - 1 - position
                    if direction == 'output':
                        if net in self.driver:
                            raise SystemExit('functional_patch: %s: net %s has two drivers' % (label, net))
                        self.driver[net] = (item.name, pin, bit)
                    else:
                        self.loads[net].append((item.name, pin, bit))
        for name, kind in netlist.ports.items():
            for net in port_bits(netlist, name):
                if kind == 'input':
                    self.driver[net] = ('port', net, 0)
                else:
                    self.loads[net].append(('port', net, 0))

    def kind(self, item):
        cell = self.cells[item.cell]
        if cell.sequential in ('ff',):
            return 'register'
        if cell.sequential or cell.clock_gate:
            return 'clock_gate'
        if not cell.functions:
            return 'macro'
        return 'gate'

    def simulate(self, cut_value, mask):
        """cut_value(key) gives a cut point's value; keys: ('port', bit), ('register', name, logical),
        ('macro', instance, pin, bit), ('clock_gate', instance, pin)."""
        values = {"1'b0": 0, "1'b1": mask, "1'bx": 0, "1'bz": 0}
        self.mask = mask
        for name, kind in self.netlist.ports.items():
            if kind == 'input':
                for net in port_bits(self.netlist, name):
                    values[net] = cut_value(('port', net))
        pending = []
        for item in self.netlist.instances.values():
            kind = self.kind(item)
            cell = self.cells[item.cell]
            if kind == 'register':
                logical = cut_value(('register', item.name))
                state = self.register_state(cell, logical, mask)
                for pin, function in cell.functions.items():
                    for net in item.pins.get(pin, []):
                        values[net] = eval(self.compiled(function), {'M': mask, 'v': state})
            elif kind in ('macro', 'clock_gate'):
                for pin, bits in item.pins.items():
                    if cell.directions.get(pin) == 'output':
                        for position, net in enumerate(bits):
                            values[net] = cut_value((kind, item.name, pin, len(bits) - 1 - position))
            else:
                pending.append(item)
        # Evaluate the gates in order of their inputs
        waiting = {}
        ready = []
        users = defaultdict(list)
        for item in pending:
            count = 0
            for pin, bits in item.pins.items():
                if self.cells[item.cell].directions[pin] != 'output':
                    for net in bits:
                        if net not in values:
                            if net in self.driver:
                                count += 1
                                users[net].append(item)
                            else:
                                values[net] = 0
            waiting[item.name] = count
            if count == 0:
                ready.append(item)
        evaluated = 0
        while ready:
            item = ready.pop()
            evaluated += 1
            cell = self.cells[item.cell]
            inputs = {pin: values[bits[0]] for pin, bits in item.pins.items()
                      if cell.directions[pin] != 'output' and bits}
            for pin, function in cell.functions.items():
                for net in item.pins.get(pin, []):
                    values[net] = eval(self.compiled(function), {'M': mask, 'v': inputs})
                    for user in users.get(net, []):
                        waiting[user.name] -= 1
                        if waiting[user.name] == 0:
                            ready.append(user)
        if evaluated != len(pending):
            stuck = [name for name, count in waiting.items() if count > 0][:5]
            raise SystemExit('functional_patch: %s: combinational loop or undriven input near %s' % (self.label, stuck))
        self.values = values
        return values

    _cache = {}

    def compiled(self, function):
        code = Model._cache.get(function)
        if code is None:
            code = compile(compile_function(function), function, 'eval')
            Model._cache[function] = code
        return code

    def register_state(self, cell, logical, mask):
        # The first state variable is what next_state loads when D carries the logical value
        pins = {pin: 0 for pin in cell.directions}
        pins['D'] = logical
        first = eval(self.compiled(cell.next_state), {'M': mask, 'v': pins})
        return {cell.state_vars[0]: first, cell.state_vars[1]: mask ^ first}

    def next_value(self, item):
        """Logical next state of a register: the value on D, since scan enable is held at 0."""
        cell = self.cells[item.cell]
        pins = {pin: self.values[bits[0]] for pin, bits in item.pins.items()
                if cell.directions[pin] != 'output' and bits}
        first = eval(self.compiled(cell.next_state), {'M': self.mask, 'v': pins})
        probe = self.register_state(cell, self.mask, self.mask)[cell.state_vars[0]]
        return first if probe == self.mask else self.mask ^ first


# ---------------------------------------------------------------- stimulus

def stem(name):
    name = re.sub(r'\$.*$', '', name)
    return re.sub(r'\[\d+\]$', '', name)


class Stimulus:
    """Cut-point values in chunks: in each chunk every bus is either random or near a common level, so that
    comparisons of registers against each other come out true as often as false."""

    def __init__(self, chunks, width, seed):
        self.chunks = chunks
        self.width = width
        self.random = random.Random(seed)
        self.plan = []
        for chunk in range(chunks):
            level = self.random.getrandbits(1)
            dense_share = [0.0, 0.1, 0.3, 0.5, 1.0][chunk % 5]
            flips = self.random.choice([3, 5, 7, 9, 12])
            self.plan.append((level, dense_share, flips))
        self.mask = (1 << (chunks * width)) - 1
        self.cache = {}
        self.stem_modes = {}

    def mode(self, bus, chunk):
        key = (bus, chunk)
        if key not in self.stem_modes:
            generator = random.Random('%s/%d/%d' % (bus, chunk, 7))
            self.stem_modes[key] = generator.random() < self.plan[chunk][1]
        return self.stem_modes[key]

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        if key[0] == 'port' and key[1] in ('scan_en',):
            self.cache[key] = 0
            return 0
        name = key[1] if key[0] in ('port', 'register') else '%s/%s' % (key[1], key[2])
        bus = stem(name)
        generator = random.Random(repr(key))
        total = 0
        for chunk, (level, dense_share, flips) in enumerate(self.plan):
            bits = generator.getrandbits(self.width)
            if not self.mode(bus, chunk):
                sparse = (1 << self.width) - 1
                for _ in range(flips):
                    sparse &= generator.getrandbits(self.width)
                bits = sparse if level == 0 else ((1 << self.width) - 1) ^ sparse
            total |= bits << (chunk * self.width)
        self.cache[key] = total
        return total


# ---------------------------------------------------------------- patch

def main():
    parser = argparse.ArgumentParser(description='Find the registers whose next state differs between a routed '
                                     'netlist and a new synthesis, and the gates that patch them')
    parser.add_argument('--old', required=True, help='routed netlist of the released design')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--tcl', required=True, help='database edits, for the layout tool')
    parser.add_argument('--report', required=True)
    parser.add_argument('--chunks', type=int, default=40)
    parser.add_argument('--width', type=int, default=256)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--proved', required=True, help='registers that the equivalence check proved to differ')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    print('functional_patch: %d Liberty cells' % len(cells))
    old = read_netlist(arguments.old, cells)
    new = read_netlist(arguments.new, cells)
    print('functional_patch: old %d instances, new %d instances' % (len(old.instances), len(new.instances)))
    old_model = Model(old, cells, 'old')
    new_model = Model(new, cells, 'new')

    # Simulate both netlists from the same cut-point values
    stimulus = Stimulus(arguments.chunks, arguments.width, arguments.seed)
    mask = stimulus.mask
    print('functional_patch: simulating %d patterns' % (arguments.chunks * arguments.width))
    old_values = old_model.simulate(stimulus.value, mask)
    new_values = new_model.simulate(stimulus.value, mask)

    # Compare next states, clock-gate enables, macro inputs and outputs
    report = []
    changed = []
    points = 0
    for name, item in sorted(new.instances.items()):
        kind = new_model.kind(item)
        other = old.instances.get(name)
        if kind == 'register':
            if other is None:
                raise SystemExit('functional_patch: register %s is not in the routed netlist' % name)
            points += 1
            if new_model.next_value(item) != old_model.next_value(other):
                changed.append(name)
        elif kind in ('macro', 'clock_gate'):
            if other is None:
                raise SystemExit('functional_patch: %s %s is not in the routed netlist' % (kind, name))
            cell = cells[item.cell]
            for pin, bits in item.pins.items():
                if cell.directions[pin] == 'output' or pin in ('CLK', 'clk', 'clk_core', 'clk_apb', 'SE'):
                    continue
                if pin.startswith('scan_'):
                    continue
                for position, net in enumerate(bits):
                    points += 1
                    old_net = other.pins[pin][position]
                    if new_values.get(net, 0) != old_values.get(old_net, 0):
                        changed.append('%s/%s[%d]' % (name, pin, len(bits) - 1 - position))
    for name, kind in new.ports.items():
        if kind == 'output' and not name.startswith('scan_out'):
            for net in port_bits(new, name):
                points += 1
                if new_values.get(net, 0) != old_values.get(net, 0):
                    changed.append('output ' + net)
    print('functional_patch: %d compared points, %d differ' % (points, len(changed)))
    for name in changed:
        print('functional_patch: differs: %s' % name)
    report.append('compared points: %d (register next states, clock-gate enables, macro inputs, outputs)' % points)
    report.append('differing points: %d' % len(changed))
    report.extend('  differs: ' + name for name in changed)
    if any(not new.instances.get(name) or new_model.kind(new.instances[name]) != 'register' for name in changed):
        raise SystemExit('functional_patch: a point other than a register next state differs; not patched')

    # Take the registers that the proof found; the simulation must find no other
    proved = [line.strip() for line in open(arguments.proved) if line.strip()]
    extra = sorted(set(changed) - set(proved))
    unseen = sorted(set(proved) - set(changed))
    if extra:
        raise SystemExit('functional_patch: simulation finds differences that the proof does not: %s' % extra)
    for name in proved:
        if name not in new.instances or new_model.kind(new.instances[name]) != 'register':
            raise SystemExit('functional_patch: proved register %s is not a register of the new netlist' % name)
    report.append('registers proved to differ: %d; seen to differ in simulation: %d' % (len(proved), len(changed)))
    report.extend('  not seen in simulation: ' + name for name in unseen)
    print('functional_patch: %d registers proved to differ, %d of them seen in simulation'
          % (len(proved), len(proved) - len(unseen)))
    changed = proved
    if not changed:
        raise SystemExit('functional_patch: no register differs; nothing to patch')

    # Index the routed nets by value, preferring logic drivers over buffers
    by_value = {}
    for net, value in old_values.items():
        if net.startswith("1'b") or net not in old_model.driver:
            continue
        driver = old_model.driver[net]
        rank = 1
        if driver[0] != 'port':
            cell = old.instances[driver[0]].cell
            if cell.startswith(('BUF', 'HB')):
                rank = 2
        best = by_value.get(value)
        if best is None or (rank, net) < best[0]:
            by_value[value] = ((rank, net), net)

    # Walk back from each changed register's D pin in the new netlist until a net exists in the routed one
    patch_gates = []
    reused = {}
    inverted = {}
    seen = set()

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        value = new_values[net]
        if value in by_value:
            reused[net] = by_value[value][1]
            return
        if (mask ^ value) in by_value:
            inverted[net] = by_value[mask ^ value][1]
            return
        driver = new_model.driver.get(net)
        if driver is None or driver[0] == 'port' or new_model.kind(new.instances[driver[0]]) != 'gate':
            raise SystemExit('functional_patch: net %s of the new netlist has no counterpart' % net)
        item = new.instances[driver[0]]
        patch_gates.append(item)
        cell = cells[item.cell]
        for pin, bits in item.pins.items():
            if cell.directions[pin] != 'output':
                for input_net in bits:
                    if not input_net.startswith("1'b"):
                        visit(input_net)

    targets = {}
    for name in changed:
        d_net = new.instances[name].pins['D'][0]
        visit(d_net)
        targets[name] = d_net
    print('functional_patch: %d gates to add, %d nets reused, %d reused through an inverter'
          % (len(patch_gates), len(reused), len(inverted)))

    # Name the new cells and nets
    net_name = {}
    for net, old_net in reused.items():
        net_name[net] = old_net
    counter = 0
    added_cells = []
    for net, old_net in sorted(inverted.items()):
        cell_name = '%scell_%d' % (arguments.prefix, counter)
        new_net = '%snet_%d' % (arguments.prefix, counter)
        counter += 1
        added_cells.append((cell_name, 'INVx1_ASAP7_75t_R', {'A': old_net, 'Y': new_net}))
        net_name[net] = new_net
    for item in patch_gates:
        cell = cells[item.cell]
        for pin, bits in item.pins.items():
            if cell.directions[pin] == 'output':
                for net in bits:
                    if net not in net_name:
                        net_name[net] = '%snet_%d' % (arguments.prefix, counter)
                        counter += 1
    for item in reversed(patch_gates):
        cell_name = '%scell_%d' % (arguments.prefix, counter)
        counter += 1
        connections = {}
        for pin, bits in item.pins.items():
            net = bits[0]
            if net.startswith("1'b"):
                raise SystemExit('functional_patch: constant input on %s/%s' % (item.name, pin))
            connections[pin] = net_name[net]
        added_cells.append((cell_name, item.cell, connections))

    # Sweep the routed gates that only fed the old next states
    loads = {net: list(entries) for net, entries in old_model.loads.items()}
    dead_nets = []
    removed = []
    removed_names = set()
    queue = []
    for name in changed:
        old_net = old.instances[name].pins['D'][0]
        loads[old_net] = [entry for entry in loads[old_net] if entry[0] != name]
        queue.append(old_net)
    reused_nets = set(net_name[net] for net in reused) | set(inverted.values())
    while queue:
        net = queue.pop()
        if loads.get(net) or net in reused_nets or net in old.ports:
            continue
        dead_nets.append(net)
        driver = old_model.driver.get(net)
        if driver is None or driver[0] == 'port' or driver[0] in removed_names:
            continue
        item = old.instances[driver[0]]
        if old_model.kind(item) != 'gate':
            continue
        cell = cells[item.cell]
        if any(loads.get(other) for pin, bits in item.pins.items() if cell.directions[pin] == 'output'
               for other in bits):
            continue
        removed.append(item)
        removed_names.add(item.name)
        for pin, bits in item.pins.items():
            if cell.directions[pin] != 'output':
                for input_net in bits:
                    loads[input_net] = [entry for entry in loads.get(input_net, []) if entry[0] != item.name]
                    queue.append(input_net)
    dead_nets = sorted(set(net for net in dead_nets if not net.startswith("1'b")))
    print('functional_patch: %d routed cells removed, %d nets left without loads'
          % (len(removed), len(dead_nets)))

    # Write the database edits
    with open(arguments.tcl, 'w') as handle:
        handle.write('# Database edits of the functional patch, written by functional_patch.py\n')
        handle.write('set eco_changed_registers {%s}\n' % ' '.join('{%s}' % name for name in changed))
        handle.write('set eco_removed_cells {%s}\n' % ' '.join('{%s}' % item.name for item in removed))
        handle.write('set eco_added_cells {%s}\n' % ' '.join('{%s}' % cell for cell, _, _ in added_cells))
        handle.write('set eco_dead_nets {%s}\n' % ' '.join('{%s}' % net for net in dead_nets))
        handle.write('set eco_new_nets {%s}\n' % ' '.join(
            '{%s}' % name for name in sorted(set(net_name.values()) - reused_nets)))
        handle.write('set eco_reused_nets {%s}\n' % ' '.join('{%s}' % name for name in sorted(reused_nets)))
        handle.write('set eco_cells {\n')
        for cell_name, master, connections in added_cells:
            pins = ' '.join('{%s} {%s}' % (pin, net) for pin, net in sorted(connections.items()))
            handle.write('  {%s} %s {%s}\n' % (cell_name, master, pins))
        handle.write('}\n')
        handle.write('set eco_register_inputs {\n')
        for name in changed:
            handle.write('  {%s} D {%s}\n' % (name, net_name[targets[name]]))
        handle.write('}\n')

    # Write the report
    by_master = defaultdict(int)
    for _, master, _ in added_cells:
        by_master[master] += 1
    removed_by_master = defaultdict(int)
    for item in removed:
        removed_by_master[re.sub(r'x\w+_ASAP7_75t_\w+$', '', item.cell)] += 1
    report.append('cells added: %d (%s)' % (len(added_cells), ', '.join(
        '%s %d' % (master, count) for master, count in sorted(by_master.items()))))
    report.append('cells removed: %d (%s)' % (len(removed), ', '.join(
        '%s %d' % (kind, count) for kind, count in sorted(removed_by_master.items()))))
    report.append('routed nets reused as patch inputs: %d' % len(reused_nets))
    for net in sorted(reused_nets):
        driver = old_model.driver.get(net)
        report.append('  reused: %s (driven by %s)' % (net, old.instances[driver[0]].cell
                                                        if driver and driver[0] != 'port' else 'a port'))
    report.append('nets left without loads: %d' % len(dead_nets))
    report.append('removed cells:')
    report.extend('  %s %s' % (item.cell, item.name) for item in removed)
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('functional_patch: wrote %s and %s' % (arguments.tcl, arguments.report))
    return 0


if __name__ == '__main__':
    sys.exit(main())
