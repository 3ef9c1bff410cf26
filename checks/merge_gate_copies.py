#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_gate_copies.py  Regional clock-gate copies folded into their gate
# ----------------------------------------------------------------------------
"""Fold the layout's copies of a clock gate back into the gate for the proof.

merge_gate_copies.py NETLIST OUT LIBERTY...

The layout copies a clock gate (instance NAME) into the regions of its
registers as NAME_r1, NAME_r2 and so on. The equivalence proof pairs
registers by their clocks, so the copies are folded back: each copy's output
net is joined to the gate's output net and the copy is dropped. A copy is
folded only where it is the same function of the same signals as its gate:
the same cell, its enable and test enable the same function of the same
registers and ports as the gate's (the logic cones in front of both are
evaluated over every value of a common cut, from the cells' Liberty
functions), and its clock reaching the clock port through buffers and an
even number of inverters, as the gate's does. Any other copy, including one
whose enables could not be proved equal within a cut of 22 inputs, stops
the script with exit 1.
"""

import gzip
import re
import sys

INSTANCE = re.compile(r'^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+|[\w\[\]\.]+)\s*\)')
COPY = re.compile(r'^(.*)_r(\d+)$')
BUFFER = re.compile(r'^(BUF|HB|CKBUF)')
INVERTER = re.compile(r'^(INV|CKINV)')


MAX_INPUTS = 22


def fail(message):
    sys.exit('merge_gate_copies: ' + message)


def liberty_functions(paths):
    """Output pin functions of the combinational cells, as Python bit
    expressions over their input pins"""
    functions = {}
    cell = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)')
    pin = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)')
    function = re.compile(r'\bfunction\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1)) for match in cell.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if 'ff (' in body or 'latch (' in body or 'clock_gating' in body:
                continue
            pins = [(match.start(), match.group(1)) for match in pin.finditer(body)]
            for number, (pin_start, pin_name) in enumerate(pins):
                pin_end = pins[number + 1][0] if number + 1 < len(pins) else len(body)
                found = function.search(body[pin_start:pin_end])
                if found:
                    expression = found.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                    functions.setdefault(name, {})[pin_name] = expression
    return functions


def main():
    if len(sys.argv) < 4:
        fail('usage: merge_gate_copies.py NETLIST OUT LIBERTY...')
    text = open(sys.argv[1]).read()

    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict(CONNECTION.findall(body))
        instances[name] = (master, pins, match.span())
        for pin, net in pins.items():
            if pin in ('Y', 'GCLK', 'Q', 'QN', 'CON', 'SN'):
                driver[net] = name
    if not instances:
        fail('no instances read from %s' % sys.argv[1])

    def source(net, through_inverters=False):
        inversions = 0
        for _ in range(256):
            name = driver.get(net)
            if name is None:
                return net, inversions
            master, pins, _ = instances[name]
            if BUFFER.match(master):
                net = pins['A']
            elif through_inverters and INVERTER.match(master):
                net = pins['A']
                inversions += 1
            else:
                return net, inversions
        fail('loop behind net %s' % net)

    functions = liberty_functions(sys.argv[3:])
    if not functions:
        fail('no cell functions read from the Liberty files')

    def output_pin(name, net):
        master, pins, _ = instances[name]
        for pin, value in pins.items():
            if value == net and pin in functions.get(master, {}):
                return pin
        return None

    # Buffers and inverters do not count towards the depth. The cone stops
    # at the depth limit and at any net in 'shared', the other cone's nets.
    def cone_inputs(net, inputs, visited, limit, shared=frozenset(), depth=0):
        visited.add(net)
        name = driver.get(net)
        pin = output_pin(name, net) if name is not None else None
        if pin is None or depth >= limit or net in shared:
            inputs.add(net)
            return
        master, pins, _ = instances[name]
        step = 0 if BUFFER.match(master) or INVERTER.match(master) else 1
        for other, value in pins.items():
            if other != pin and re.search(r'\b%s\b' % other, functions[master][pin]):
                cone_inputs(value, inputs, visited, limit, shared, depth + step)

    def evaluate(net, values, mask):
        if net in values:
            return values[net]
        name = driver[net]
        master, pins, _ = instances[name]
        pin = output_pin(name, net)
        expression = functions[master][pin]
        scope = {other: evaluate(value, values, mask) for other, value in pins.items()
                 if other != pin and re.search(r'\b%s\b' % other, expression)}
        result = eval(expression, {}, scope) & mask
        values[net] = result
        return result

    # Both cones are cut at the same depth and compared over every value of
    # the cut, treated as free inputs: equal there means equal everywhere.
    # The cut goes deeper until they are equal or it has too many inputs.
    def same_function(first, second):
        for limit in range(1, 25):
            first_nets, second_nets, inputs = set(), set(), set()
            cone_inputs(first, set(), first_nets, limit)
            cone_inputs(second, set(), second_nets, limit)
            cone_inputs(first, inputs, set(), limit, second_nets - {second})
            cone_inputs(second, inputs, set(), limit, first_nets - {first})
            if len(inputs) > MAX_INPUTS:
                return False
            count = 1 << len(inputs)
            mask = (1 << count) - 1
            values = {}
            for index, net in enumerate(sorted(inputs)):
                # Rows whose bit 'index' is set: blocks of ones, doubled out
                half = 1 << index
                pattern = ((1 << half) - 1) << half
                width = 2 * half
                while width < count:
                    pattern |= pattern << width
                    width *= 2
                values[net] = pattern & mask
            if evaluate(first, dict(values), mask) == evaluate(second, dict(values), mask):
                return True
        return False

    gates = {name: value for name, value in instances.items() if value[0].startswith('ICG')}
    folds = []
    proved = 0
    for name, (master, pins, span) in sorted(gates.items()):
        found = COPY.match(name.rstrip())
        if not found:
            continue
        original = found.group(1)
        if original not in gates:
            fail('copy %s has no gate %s' % (name, original))
        gate_master, gate_pins, _ = gates[original]
        if master != gate_master:
            fail('copy %s is a %s, its gate a %s' % (name, master, gate_master))
        for pin in ('ENA', 'SE'):
            if source(pins[pin]) != source(gate_pins[pin]) and not same_function(pins[pin], gate_pins[pin]):
                fail('copy %s takes %s from %s, which could not be proved the function that its gate takes from %s'
                     % (name, pin, pins[pin], gate_pins[pin]))
            if source(pins[pin]) != source(gate_pins[pin]):
                proved += 1
        for pins_of, who in ((pins, name), (gate_pins, original)):
            root, inversions = source(pins_of['CLK'], through_inverters=True)
            if root != 'clk' or inversions % 2:
                fail('%s is clocked from %s through %d inverters, not from clk' % (who, root, inversions))
        folds.append((name, pins['GCLK'], gate_pins['GCLK'], span))

    # Joined from the end, so that earlier spans stay valid
    joined = {copy_net: gate_net for _, copy_net, gate_net, _ in folds}
    for name, copy_net, gate_net, (start, end) in sorted(folds, key=lambda fold: -fold[3][0]):
        text = text[:start] + '  // %s folded into its gate for the proof\n' % name.strip() + text[end:]
    if joined:
        def join(match):
            net = match.group(1)
            if net not in joined:
                return match.group(0)
            return '(' + joined[net] + (' )' if joined[net].startswith('\\') else ')')
        text = re.sub(r'\(\s*(\\\S+|[\w\[\]\.]+)\s*\)', join, text)
    open(sys.argv[2], 'w').write(text)
    print('merge_gate_copies: %d copies of %d gates folded, %d enables proved equal to their gates by evaluation'
          % (len(folds), len({gate for _, _, gate, _ in folds}), proved))


if __name__ == '__main__':
    main()
