# ----------------------------------------------------------------------------
# eco_except.py  Cells an ECO changed, as a [frozen] except list
# ----------------------------------------------------------------------------

import argparse
import re
import sys

FILL = re.compile(r'^(FILLER|DECAP)')
REGISTER = re.compile(r'^(SDFH|DFFH|DFFL|ICG)')
MACRO = re.compile(r'^(fakeram|mvcc_slice$)')
TAP = re.compile(r'^TAPCELL')


def components(path):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
    if section is None:
        sys.exit('eco_except: no COMPONENTS in %s' % path)
    for entry in section.group(1).split(';'):
        words = entry.split()
        if len(words) < 3 or words[0] != '-':
            if words:
                sys.exit('eco_except: unread component in %s: %s' % (path, ' '.join(words)[:80]))
            continue
        name = words[1].replace('\\', '')
        master = words[2]
        place = None
        for index, word in enumerate(words):
            if word in ('PLACED', 'FIXED', 'COVER') and words[index + 1] == '(':
                place = (words[index + 2], words[index + 3], words[index + 5])
        cells[name] = (master, place)
    return cells


def clock_drivers(path):
    """For each cell on a clock net: the cell that drives that net"""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    if section is None:
        sys.exit('eco_except: no NETS in %s' % path)
    result = {}
    drivers = set()
    for entry in section.group(1).split(';'):
        head = entry.split(' + ')[0]
        if '+ USE CLOCK' not in entry:
            continue
        pins = [(inst.replace('\\', ''), pin) for inst, pin in re.findall(r'\( (\S+) (\S+) \)', head)]
        sources = [inst for inst, pin in pins if pin in ('Y', 'GCLK', 'PIN')]
        source = sources[0] if sources else None
        drivers.update(sources)
        for inst, pin in pins:
            if pin not in ('Y', 'GCLK', 'PIN') and inst != 'PIN':
                result[inst] = source
    return result, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start', help='DEF of the base, the [frozen] start')
    parser.add_argument('final', help='DEF of the ECO')
    parser.add_argument('--output', required=True)
    parser.add_argument('--record', required=True)
    arguments = parser.parse_args()

    start = components(arguments.start)
    final = components(arguments.final)
    groups = {'removed': [], 'resized': [], 'moved': [], 'added registers': [], 'added clock buffers': []}
    added = 0
    for name, (master, place) in sorted(start.items()):
        if FILL.match(master):
            continue
        if name not in final:
            groups['removed'].append(name)
        else:
            if final[name][0] != master:
                groups['resized'].append(name)
            if final[name][1] != place:
                groups['moved'].append(name)
    for name, (master, place) in sorted(final.items()):
        if FILL.match(master) or name in start:
            continue
        added += 1
        if REGISTER.match(master):
            groups['added registers'].append(name)

    # A clock buffer or gate of the base whose input another cell now drives
    start_clock, start_drivers = clock_drivers(arguments.start)
    final_clock, final_drivers = clock_drivers(arguments.final)
    groups['clock cells rewired'] = sorted(
        name for name, source in start_clock.items()
        if name in start_drivers and name in final_clock and final_clock[name] != source)
    groups['added clock buffers'] = sorted(name for name in final_drivers if name not in start and name in final)

    # Legalization of the repair has no cause to move a macro, a tap or end
    # cap, or a clock tree cell of the base, and the ECO none to remove a
    # clock tree cell: such a change is a fault of the ECO, not an exception
    fixed = {
        'macro': [name for name in groups['moved'] if MACRO.match(start[name][0])],
        'tap or end cap': [name for name in groups['moved'] if TAP.match(start[name][0])],
        'clock tree cell': [name for name in groups['moved'] if name in start_drivers],
        'removed clock tree cell': [name for name in groups['removed'] if name in start_drivers],
    }
    faults = ['%s %s' % (kind, name) for kind, names in fixed.items() for name in names]
    if faults:
        sys.exit('eco_except: %d base cells that the ECO may not move or remove have moved or gone: %s'
                 % (len(faults), ', '.join(faults[:10])))

    reasons = {
        'removed': 'gates whose outputs the patch leaves unread, removed with their cones',
        'moved': 'cells of the base moved by legalization beside a cell that the repair sized or added',
        'added registers': "registers that the patch adds, each on a new or nearby clock leaf",
        'added clock buffers': 'leaf buffers for groups of new registers, and delays of the clock balance',
        'clock cells rewired': 'clock buffers of the base behind an added clock buffer or delay',
    }
    lines = ['# Generated by flow/common/eco_except.py from the final DEF of the base',
             '# and of the ECO. Do not edit: make eco-except writes it again.', '',
             '[frozen]',
             'reason = "The ECO removes dead gates, adds registers with their clock leaves, and its repair '
             'sizes and moves cells of the base only on paths that miss; each group below is listed with its reason"',
             'except = [']
    # A cell sized in place keeps its place, so placement does not count it
    for group, names in groups.items():
        if group == 'resized':
            continue
        lines.append('  # %s (%d): %s' % (group, len(names), reasons[group]))
        lines.extend('  "%s",' % name for name in names)
    lines.append(']')
    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    base_cells = sum(1 for master, _ in start.values() if not FILL.match(master))
    with open(arguments.record, 'w') as handle:
        handle.write('cells of the base   %d\n' % base_cells)
        handle.write('cells added         %d\n' % added)
        for group in ('removed', 'resized', 'moved'):
            handle.write('cells %-13s %d (%.2f %% of the base)\n'
                         % (group, len(groups[group]), 100.0 * len(groups[group]) / base_cells))
        touched = len(groups['removed']) + len(set(groups['resized']) | set(groups['moved']))
        handle.write('base cells touched  %d (%.2f %%)\n' % (touched, 100.0 * touched / base_cells))


if __name__ == '__main__':
    main()
