#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py  Changed register cones of a netlist, as edits of a layout
# ----------------------------------------------------------------------------
"""Compares the next-state function of every register, clock-gate enable,
macro input and output port of two synthesized netlists of one design, and
writes the edits that bring the new netlist's cones of those that differ
into the routed layout of the old one.

Usage: eco_cones.py OLD.v NEW.v LAYOUT.v LIBERTY... --edits EDITS.tcl
                    --report REPORT.txt [--rounds N] [--changed KEYS.txt]

Registers are paired by name. Each endpoint is simulated on the same random
values of the register outputs, ports and macro outputs in both netlists;
an endpoint whose words differ in any round has changed. The equivalence
check of the patched layout against the new netlist is the proof; this
comparison only chooses what to copy.

With --changed, the endpoints that a proof of the two netlists found
unequal are taken instead (one key a line: reg:NAME, icg:INSTANCE for each
pin of a clock gate, mac:INSTANCE/PIN, out:PORT), and the simulation only
finds the layout nets that the copied cones can reuse.
"""

import argparse
import collections
import gzip
import random
import re
import sys

CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}

# A net of the layout stands for one of the new netlist only if it lies at
# most this many gate levels deeper, the buffers of its repair counted, so
# that a cone does not start from the late end of the base's logic
DEPTH_ALLOWANCE = 2


# ============================================================================
# Liberty and netlists
# ============================================================================

def braced(text, start):
    depth = 1
    index = start
    while depth:
        char = text[index]
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        index += 1
    return text[start:index]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            body = braced(text, match.end())
            pins = {}
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', braced(body, bus.end()))
                pins[bus.group(1)] = (direction.group(1) if direction else None, None)
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = braced(body, pin.end())
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells.setdefault(match.group(1), pins)
    return cells


def python_function(expression):
    text = expression.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    return compile(re.sub(r'\b1\b', 'ONES', text).strip(), expression, 'eval')


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(');', text.index('module')) + 2:]
    ports = {}
    for match in re.finditer(r'^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);', body, re.M):
        for name in match.group(5).split(','):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports['%s[%d]' % (name, bit)] = match.group(1)
            else:
                ports[name] = match.group(1)
    instances = []
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', body, re.M | re.S):
        cell, name, connections = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)', connections):
            value = pin.group(2).strip()
            if value.startswith('{'):
                bits = [bit.strip() for bit in value[1:-1].split(',')]
                for index, bit in enumerate(bits):
                    pins['%s[%d]' % (pin.group(1), len(bits) - 1 - index)] = bit.lstrip('\\')
            elif value:
                pins[pin.group(1)] = value.lstrip('\\')
        instances.append((cell, name.lstrip('\\'), pins))
    assigns = re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+);', body, re.M)
    return ports, instances, assigns


def register_name(name):
    return name.split('$')[0]


def is_flop(cell):
    return cell.startswith('DFF') or cell.startswith('SDF')


# ============================================================================
# Endpoints and their cones
# ============================================================================

class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances, assigns = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.endpoints = {}
        self.leaves = {}
        self.by_name = {}
        for cell, name, pins in self.instances:
            self.by_name[name] = (cell, pins)
            library = cells.get(cell)
            if library is not None and not any(function for _, function in library.values()):
                library = None
            if is_flop(cell):
                self.endpoints['reg:' + register_name(name)] = pins.get('D')
                if 'QN' in pins:
                    self.leaves[pins['QN']] = ('reg:' + register_name(name), 'QN')
            elif cell.startswith('ICG'):
                for pin in ('ENA', 'SE'):
                    self.endpoints['icg:%s/%s' % (name, pin)] = pins.get(pin)
            elif library is None:
                # A macro or partition: its outputs are leaves and its
                # inputs endpoints, as its view gives them
                view = cells.get(cell, {})
                for pin, net in pins.items():
                    direction = view.get(pin.split('[')[0], (None, None))[0]
                    if direction == 'output':
                        self.leaves[net] = ('mac:%s/%s' % (name, pin), '')
                    elif direction == 'input' and pin.split('[')[0] not in ('clk', 'CLK'):
                        self.endpoints['mac:%s/%s' % (name, pin)] = net
                    elif direction is None:
                        raise SystemExit('eco_cones: no direction of %s/%s' % (cell, pin))
            else:
                for pin, net in pins.items():
                    if library.get(pin, (None, None))[0] == 'output':
                        self.driver[net] = (cell, name, pins)
        for port, direction in self.ports.items():
            if direction == 'input':
                self.leaves[port] = ('port:' + port, '')
            else:
                self.endpoints['out:' + port] = port
        for target, source in assigns:
            self.driver[target] = ('assign', target, {'A': source})
        self.compiled = {}

    def inputs_of(self, cell):
        return [pin for pin, (direction, _) in self.cells[cell].items() if direction == 'input']

    def evaluate(self, value_of, mask):
        memo = {}
        for net, (key, pin) in self.leaves.items():
            value = value_of(key)
            memo[net] = (~value & mask) if pin == 'QN' else value

        def value(net):
            if net in CONSTANTS:
                return mask if CONSTANTS[net] else 0
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo or current in CONSTANTS:
                    stack.pop()
                    continue
                if current not in self.driver:
                    memo[current] = value_of('undriven:' + current)
                    stack.pop()
                    continue
                cell, name, pins = self.driver[current]
                if cell == 'assign':
                    source = pins['A']
                    if source in memo or source in CONSTANTS:
                        memo[current] = memo[source] if source in memo else (mask if CONSTANTS[source] else 0)
                        stack.pop()
                    else:
                        stack.append(source)
                    continue
                inputs = self.inputs_of(cell)
                pending = [pins[p] for p in inputs if p in pins and pins[p] not in memo and pins[p] not in CONSTANTS]
                if pending:
                    stack.extend(pending)
                    continue
                scope = {'ONES': mask}
                for pin in inputs:
                    net_in = pins.get(pin)
                    if net_in is None or net_in in CONSTANTS:
                        scope[pin] = mask if CONSTANTS.get(net_in, 0) else 0
                    else:
                        scope[pin] = memo[net_in]
                for pin, (direction, function) in self.cells[cell].items():
                    if direction == 'output' and pin in pins and function:
                        code = self.compiled.setdefault(function, python_function(function))
                        memo[pins[pin]] = eval(code, {}, scope) & mask
                stack.pop()
            return memo[net]

        words = {key: (value(net) if net else None) for key, net in self.endpoints.items()}
        for net in self.driver:
            value(net)
        return words, memo

    def supports(self):
        """The leaves that each gate output depends on, by structure"""
        result = {}
        for net in self.driver:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in result:
                    stack.pop()
                    continue
                if current in self.leaves:
                    result[current] = frozenset((self.leaves[current][0],))
                    stack.pop()
                    continue
                if current in CONSTANTS or current not in self.driver:
                    result[current] = frozenset()
                    stack.pop()
                    continue
                cell, name, pins = self.driver[current]
                inputs = [pins['A']] if cell == 'assign' else [pins[p] for p in self.inputs_of(cell) if p in pins]
                pending = [n for n in inputs if n not in result]
                if pending:
                    stack.extend(pending)
                    continue
                result[current] = frozenset().union(*[result[n] for n in inputs])
                stack.pop()
        return result

    def depths(self):
        """Gate levels from the leaves to each net"""
        result = {}
        for net in self.driver:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in result:
                    stack.pop()
                    continue
                if current in self.leaves or current in CONSTANTS or current not in self.driver:
                    result[current] = 0
                    stack.pop()
                    continue
                cell, name, pins = self.driver[current]
                inputs = [pins['A']] if cell == 'assign' else [pins[p] for p in self.inputs_of(cell) if p in pins]
                pending = [n for n in inputs if n not in result]
                if pending:
                    stack.extend(pending)
                    continue
                result[current] = 1 + max([result[n] for n in inputs] or [0])
                stack.pop()
        return result

    def cone(self, net, gates, reused):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in self.leaves or current in CONSTANTS or current not in self.driver:
                continue
            if current in reused:
                continue
            cell, name, pins = self.driver[current]
            if name in gates:
                continue
            gates[name] = (cell, pins)
            if cell == 'assign':
                stack.append(pins['A'])
                continue
            stack.extend(pins[p] for p in self.inputs_of(cell) if p in pins)


def changed_endpoints(old, new, layout, rounds):
    mask = (1 << 64) - 1
    random_values = random.Random(20261224)
    changed = set()
    old_signature = collections.defaultdict(tuple)
    new_signature = collections.defaultdict(tuple)
    layout_signature = collections.defaultdict(tuple)
    for _ in range(rounds):
        table = {}

        # Each value is drawn with a bias of its own, so that wide
        # conditions (a count at zero, a field all ones) come true too
        def value_of(key):
            if key not in table:
                word = random_values.getrandbits(64)
                for _ in range(random_values.choice((0, 0, 3, 6))):
                    word &= random_values.getrandbits(64)
                if random_values.random() < 0.5:
                    word = ~word & mask
                table[key] = word
            return table[key]

        old_words, old_nets = old.evaluate(value_of, mask)
        new_words, new_nets = new.evaluate(value_of, mask)
        for net, word in old_nets.items():
            old_signature[net] += (word,)
        for net, word in new_nets.items():
            new_signature[net] += (word,)
        for net, word in layout.evaluate(value_of, mask)[1].items():
            layout_signature[net] += (word,)
        for key in set(old_words) & set(new_words):
            if old_words[key] != new_words[key]:
                changed.add(key)
    added = set(new.endpoints) - set(old.endpoints)
    removed = set(old.endpoints) - set(new.endpoints)
    return changed, added, removed, layout_signature, new_signature


# ============================================================================
# Edits of the layout
# ============================================================================

def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('layout')
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument("--rounds", type=int, default=32)
    parser.add_argument('--changed')
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    layout = Netlist(arguments.layout, cells)
    layout_instances = layout.instances
    changed, added, removed, layout_signature, new_signature = changed_endpoints(old, new, layout, arguments.rounds)
    old_support = old.supports()
    support_of_new = new.supports()
    for key in set(old.endpoints) & set(new.endpoints):
        old_net, new_net = old.endpoints[key], new.endpoints[key]
        if old_net and new_net and old_support.get(old_net, frozenset()) != support_of_new.get(new_net, frozenset()):
            changed.add(key)

    # A rare condition, such as one address of a wide decoder, is seldom
    # drawn, so a proof's list replaces the guess where the flow has one
    if arguments.changed:
        changed = set()
        with open(arguments.changed) as handle:
            for key in handle.read().split():
                keys = [key] if key in new.endpoints else []
                if key.startswith('icg:') and not keys:
                    keys = [other for other in new.endpoints if other.startswith(key + '/')]
                if not keys:
                    sys.exit('eco_cones: %s is no endpoint of the new netlist' % key)
                changed.update(keys)
    if removed:
        sys.exit('eco_cones: endpoints of the old netlist missing from the new: %s' % ', '.join(sorted(removed)[:10]))
    touched = sorted(changed | added)

    # Layout nets that stand for the leaves of the new netlist
    flops = {}
    layout_net = collections.defaultdict(dict)
    input_buffer = {}
    for cell, name, pins in layout_instances:
        if is_flop(cell):
            flops[register_name(name)] = (name, pins)
        layout_net[name] = pins
        if name.startswith('input') and 'A' in pins and 'Y' in pins:
            input_buffer[pins['A']] = pins['Y']
    new_flops = {}
    for cell, name, pins in new.instances:
        if is_flop(cell) and 'reg:' + register_name(name) in added:
            new_flops[register_name(name)] = (cell, name, pins)

    net_map = {}
    net_count = [0]

    def new_net():
        net_count[0] += 1
        return 'eco_net_%d' % net_count[0]

    def mapped(net):
        if net in CONSTANTS:
            return net
        if net in net_map:
            return net_map[net]
        if net in new.leaves:
            key, pin = new.leaves[net]
            kind, _, rest = key.partition(':')
            if kind == 'reg':
                if rest in flops:
                    result = flops[rest][1][pin]
                else:
                    result = new_net()
            elif kind == 'port':
                result = input_buffer.get(rest, rest)
            elif kind == 'mac':
                instance, _, pin_name = rest.partition('/')
                result = layout_net[instance][pin_name]
            else:
                raise SystemExit('eco_cones: leaf %s' % key)
        else:
            result = new_net()
        net_map[net] = result
        return result

    # A net of the new netlist whose words equal those of a gate output of
    # the layout, on the same leaves, is taken from the layout. A random
    # match of two functions that differ only on rare values is caught by
    # the leaves, and the equivalence check of the result is the proof.
    layout_support = layout.supports()
    new_support = new.supports()
    layout_depth = layout.depths()
    new_depth = new.depths()
    layout_by_signature = collections.defaultdict(list)
    for net in layout.driver:
        if layout.driver[net][0] != 'assign':
            layout_by_signature[layout_signature[net]].append(net)
    reused = {}
    for net in new.driver:
        if len(set(new_signature[net])) < 2:
            continue
        # The earliest copy is taken: not a port's, then the fewest gate
        # levels, since the layout's repair chains of buffers and inverters
        # carry the same function several levels later
        matches = [match for match in layout_by_signature.get(new_signature[net], ())
                   if layout_support[match] == new_support[net] and layout_depth[match] <= new_depth[net] + DEPTH_ALLOWANCE]
        if matches:
            reused[net] = min(matches, key=lambda match: (match in layout.ports,
                                                          layout_depth[match],
                                                          layout.driver[match][0].startswith(('BUF', 'INV', 'HB')),
                                                          match))
    net_map.update(reused)

    gates = {}
    for key in touched:
        net = new.endpoints[key]
        if net and net not in CONSTANTS:
            new.cone(net, gates, reused)

    lines = ['# Generated by flow/common/eco_cones.py: edits that bring the changed cones',
             '# of %s into the layout of %s' % (arguments.new, arguments.old), '']
    lines.append('set eco_gates {')
    gate_names = {}
    for index, (name, (cell, pins)) in enumerate(sorted(gates.items())):
        gate_names[name] = 'eco_cell_%d' % (index + 1)
        if cell == 'assign':
            raise SystemExit('eco_cones: assign in a cone (%s)' % name)
        connections = ' '.join('%s %s' % (pin, tcl_word(mapped(net))) for pin, net in sorted(pins.items()))
        lines.append('  {%s %s {%s}}' % (gate_names[name], cell, connections))
    lines.append('}')

    lines.append('set eco_flops {')
    for register, (cell, name, pins) in sorted(new_flops.items()):
        clock = pins.get('CLK')
        source = new.driver.get(clock)
        clock_source = 'port' if clock in new.ports else None
        for other_cell, other_name, other_pins in new.instances:
            if other_cell.startswith('ICG') and other_pins.get('GCLK') == clock:
                clock_source = other_name
        if clock_source is None:
            raise SystemExit('eco_cones: no clock source for %s' % name)
        lines.append('  {%s %s %s %s %s}' % (tcl_word(name), cell, tcl_word(mapped(pins['D'])),
                                              tcl_word(mapped(pins['QN'])), tcl_word(clock_source)))
    lines.append('}')

    lines.append('set eco_endpoints {')
    for key in sorted(changed):
        kind, _, rest = key.partition(':')
        net = mapped(new.endpoints[key])
        if kind == 'reg':
            lines.append('  {%s D %s}' % (tcl_word(flops[rest][0]), tcl_word(net)))
        elif kind in ('icg', 'mac'):
            instance, _, pin = rest.partition('/')
            lines.append('  {%s %s %s}' % (tcl_word(instance), pin, tcl_word(net)))
        elif kind == 'out':
            lines.append('  {PORT %s %s}' % (tcl_word(rest), tcl_word(net)))
    lines.append('}')
    with open(arguments.edits, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    kinds = collections.Counter(key.split(':')[0] for key in changed)
    with open(arguments.report, 'w') as handle:
        handle.write('endpoints      old %d new %d\n' % (len(old.endpoints), len(new.endpoints)))
        handle.write('changed        %d (%s)\n' % (len(changed), ', '.join('%s %d' % item for item in sorted(kinds.items()))))
        handle.write('added          %d registers\n' % len(added))
        handle.write('cone gates     %d of %d in the new netlist\n' % (len(gates), len(new.driver)))
        handle.write('new nets       %d\n' % net_count[0])
        for key in touched:
            handle.write('%s %s\n' % ('added' if key in added else 'changed', key))
    print(open(arguments.report).read().split('\n')[:5], sep='\n')


if __name__ == '__main__':
    main()
