#!/usr/bin/env python3
"""Routed wire length of a DEF by net class, with repeater chains joined."""
import argparse
import collections
import re
import sys

REPEATER = re.compile(r'sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)')
# Buffers and inverters that the layout adds carry names of its own.
ADDED_REPEATER = re.compile(r'sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|bufinv|dlygate|dlymetal|clkdlybuf)')
PLACE = re.compile(r'\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)')
POINT = re.compile(r'\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)')


def read_def(path):
    masters = {}
    places = {}
    nets = {}
    units = 1000
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                units = int(words[3])
            elif words[0] in ('COMPONENTS', 'NETS', 'SPECIALNETS', 'PINS'):
                section = words[0]
            elif words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
            elif section == 'COMPONENTS':
                if words[0] == '-':
                    masters[words[1]] = words[2]
                    current = words[1]
                place = PLACE.search(line)
                if current and place:
                    places[current] = (int(place.group(1)), int(place.group(2)))
                if line.rstrip().endswith(';'):
                    current = None
            elif section == 'NETS':
                if words[0] == '-':
                    current = words[1]
                    nets[current] = {'pins': [], 'length': 0.0}
                    text = []
                if current is None:
                    continue
                if not text and '+' not in line:
                    nets[current]['pins'] += re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', line)
                elif not text and words[0] == '-':
                    nets[current]['pins'] += re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', line.split('+')[0])
                if '+' in line or text:
                    text.append(line)
                if line.rstrip().endswith(';'):
                    nets[current]['length'] = wire_length(' '.join(text)) / units
                    current = None
    return masters, nets, places, units


def wire_length(text):
    total = 0
    for segment in re.split(r'\bNEW\b|\bROUTED\b', text):
        x = y = None
        for px, py in POINT.findall(segment):
            nx = x if px == '*' else int(px)
            ny = y if py == '*' else int(py)
            if x is not None:
                total += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return total


def read_lef(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    cells[macro] = {'area': 0.0, 'outputs': set()}
                elif macro and words[0] == 'SIZE':
                    cells[macro]['area'] = float(words[1]) * float(words[3])
                elif macro and words[0] == 'PIN':
                    pin = words[1]
                elif macro and pin and words[0] == 'DIRECTION' and words[1].startswith('OUTPUT'):
                    cells[macro]['outputs'].add(pin)
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return cells


def report_units(masters, nets, places, units, cells):
    """Cells, area, repeaters and wire of each unit, a gate counted in the unit of the
    registers, macros or ports that its fan-out reaches. A DEF without routes gives
    the half perimeter of each net's cells instead of its wire."""
    placed = {inst: master for inst, master in masters.items()
              if master.startswith('sky130_fd_sc_hd__')
              and not re.match(r'sky130_fd_sc_hd__(fill|tap|decap)', master)}
    missing = sorted({master for master in placed.values() if master not in cells})
    if missing:
        sys.exit('no LEF macro for ' + ', '.join(missing[:5]))
    unit = {}
    for inst in masters:
        match = re.match(r'\\?(u_[a-z_]+?)\d*\.', inst) or re.match(r'\\?(u_[a-z_]+?)\d*$', inst)
        if match:
            unit[inst] = match.group(1)
    driver = {}
    sinks = collections.defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net['pins']:
            if inst == 'PIN':
                continue
            if inst in placed and pin in cells[placed[inst]]['outputs']:
                driver[name] = inst
        for inst, pin in net['pins']:
            if inst == 'PIN':
                sinks[name].append('port')
            elif driver.get(name) != inst:
                sinks[name].append(inst)
    fanout = collections.defaultdict(list)
    for name, inst in driver.items():
        fanout[inst] += sinks[name]
    # Each round gives a gate the unit that most of its loads have.
    for _ in range(200):
        votes = {}
        for inst in placed:
            if inst in unit:
                continue
            count = collections.Counter('top ports' if load == 'port' else unit.get(load)
                                        for load in fanout[inst])
            count.pop(None, None)
            if count:
                votes[inst] = count.most_common(1)[0][0]
        if not votes:
            break
        unit.update(votes)
    rows = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for inst, master in placed.items():
        row = rows[unit.get(inst, 'no load')]
        row[0] += 1
        row[1] += cells[master]['area']
        row[2] += bool(ADDED_REPEATER.match(master) and not re.match(r'\\?(_\d+_|u_)', inst))
    routed = any(net['length'] for net in nets.values())
    for name, net in nets.items():
        length = net['length']
        if not routed:
            points = [places[inst] for inst, pin in net['pins'] if inst in places]
            if len(points) > 1:
                xs, ys = zip(*points)
                length = (max(xs) - min(xs) + max(ys) - min(ys)) / units
        rows[unit.get(driver.get(name), 'ports and macros')][3] += length
    print('wire:', 'routed' if routed else 'half perimeter of the placed cells')
    total = [sum(row[i] for row in rows.values()) for i in range(4)]
    print(f'{"unit":24s} {"cells":>7s} {"area (um2)":>11s} {"repeaters":>9s} {"wire (mm)":>10s}')
    for name, row in sorted(rows.items(), key=lambda item: -item[1][1]):
        print(f'{name:24s} {row[0]:7d} {row[1]:11.0f} {row[2]:9d} {row[3] / 1000:10.1f}')
    print(f'{"total":24s} {total[0]:7d} {total[1]:11.0f} {total[2]:9d} {total[3] / 1000:10.1f}')


def report_repeaters(masters, nets, cells):
    """Added repeaters by the loads of the net they serve, each followed back to the
    first cell that is not a repeater."""
    driver = {}
    output = {}
    inputs = collections.defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net['pins']:
            master = masters.get(inst, '')
            if master in cells and pin in cells[master]['outputs']:
                driver[name] = inst
                output[inst] = name
    for name, net in nets.items():
        for inst, pin in net['pins']:
            if driver.get(name) != inst:
                inputs[inst].append(name)

    def added(inst):
        return bool(ADDED_REPEATER.match(masters.get(inst, ''))) and not re.match(r'\\?(_\d+_|u_)', inst)

    def loads(name, depth=0):
        count = 0
        repeaters = 0
        for inst, pin in nets[name]['pins']:
            if inst == 'PIN' or driver.get(name) == inst:
                continue
            if added(inst) and inst in output and depth < 100:
                more, chain = loads(output[inst], depth + 1)
                count += more
                repeaters += chain + 1
            else:
                count += 1
        return count, repeaters

    bounds = [(2, '1 to 2'), (8, '3 to 8'), (32, '9 to 32'), (128, '33 to 128'), (None, 'over 128')]
    rows = {label: [0, 0] for _, label in bounds}
    covered = 0
    for name, inst in driver.items():
        if added(inst):
            continue
        count, repeaters = loads(name)
        if not repeaters:
            continue
        label = next(label for bound, label in bounds if bound is None or count <= bound)
        rows[label][0] += 1
        rows[label][1] += repeaters
        covered += repeaters
    total = sum(added(inst) for inst in masters)
    print(f'{"loads":10s} {"nets":>6s} {"repeaters":>9s}')
    for _, label in bounds:
        print(f'{label:10s} {rows[label][0]:6d} {rows[label][1]:9d}')
    print(f'{total - covered} of {total} repeaters are fed by ports, macros or no traced driver')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--top', type=int, default=15)
    parser.add_argument('--units', nargs='+', metavar='LEF',
                        help='report cells, area, repeaters and wire by unit instead')
    parser.add_argument('--repeaters', nargs='+', metavar='LEF',
                        help='report added repeaters by the loads of their nets instead')
    args = parser.parse_args()
    masters, nets, places, units = read_def(args.def_file)
    if not nets:
        sys.exit('no nets in ' + args.def_file)
    if args.repeaters:
        report_repeaters(masters, nets, read_lef(args.repeaters))
        return
    if args.units:
        report_units(masters, nets, places, units, read_lef(args.units))
        return

    # Join nets through repeaters: the input net and the output net of a
    # buffer belong to one logical net.
    parent = {name: name for name in nets}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    by_inst = collections.defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net['pins']:
            by_inst[inst].append(name)
    for inst, names in by_inst.items():
        if REPEATER.match(masters.get(inst, '')) and len(names) == 2:
            parent[find(names[0])] = find(names[1])

    # Only registers keep their unit's name in the flat netlist. A gate takes
    # the unit that most of its neighbours have, over a few rounds.
    unit = {}
    neighbours = collections.defaultdict(list)
    for name, net in nets.items():
        insts = [inst for inst, pin in net['pins'] if inst != 'PIN']
        if len(insts) > 16:
            continue
        for inst in insts:
            neighbours[inst] += [other for other in insts if other != inst]
    for inst in masters:
        match = re.match(r'\\?(u_[a-z_]+?)(\d*)\.', inst)
        if match:
            unit[inst] = match.group(1)
    for _ in range(6):
        votes = {}
        for inst in masters:
            if inst in unit:
                continue
            count = collections.Counter(unit[other] for other in neighbours[inst] if other in unit)
            if count:
                votes[inst] = count.most_common(1)[0][0]
        unit.update(votes)

    groups = collections.defaultdict(lambda: {'length': 0.0, 'ends': set()})
    for name, net in nets.items():
        group = groups[find(name)]
        group['length'] += net['length']
        for inst, pin in net['pins']:
            master = masters.get(inst, '')
            if inst == 'PIN':
                group['ends'].add('port ' + re.sub(r'\[\d+\]', '', pin))
            elif not master.startswith('sky130_fd_sc_hd__'):
                group['ends'].add(re.sub(r'\d+$', 'K', inst.split('.')[0]) + '/' + pin.split('_')[0] + '_')
            elif not REPEATER.match(master) and inst in unit:
                group['ends'].add(unit[inst])

    classes = collections.defaultdict(lambda: [0.0, 0])
    total = 0.0
    for group in groups.values():
        ends = sorted(group['ends'])
        macro_ends = [end for end in ends if '/' in end or end.startswith('port')]
        key = ' + '.join(macro_ends) if macro_ends else (' + '.join(ends[:2]) if ends else 'gates only')
        classes[key][0] += group['length']
        classes[key][1] += 1
        total += group['length']
    print(f'total routed wire {total / 1e6:.3f} m in {len(nets)} nets, {len(groups)} after joining repeaters')
    print(f'{"class":60s} {"nets":>6s} {"wire (mm)":>10s} {"share":>6s}')
    for key, (length, count) in sorted(classes.items(), key=lambda item: -item[1][0])[:args.top]:
        print(f'{key[:60]:60s} {count:6d} {length / 1000:10.1f} {100 * length / total:5.1f}%')


if __name__ == '__main__':
    main()
