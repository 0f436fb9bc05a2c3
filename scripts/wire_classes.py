#!/usr/bin/env python3
"""Routed wire length of a DEF by net class, with repeater chains joined."""
import argparse
import collections
import re
import sys

REPEATER = re.compile(r'sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)')
POINT = re.compile(r'\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)')


def read_def(path):
    masters = {}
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
            elif section == 'COMPONENTS' and words[0] == '-':
                masters[words[1]] = words[2]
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
    return masters, nets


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--top', type=int, default=15)
    args = parser.parse_args()
    masters, nets = read_def(args.def_file)
    if not nets:
        sys.exit('no nets in ' + args.def_file)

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
