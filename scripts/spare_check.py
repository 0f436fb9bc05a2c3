#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

REGISTER = re.compile(r'^sky130_fd_sc_hd__(?:s|se|e)?df[a-z]+_\d+$')
SPARE = re.compile(r'^spare_(c\d+(?:_extra\d+)?)_(\S+)$')
SPARE_FLOP = re.compile(r'^ff_(\w+)$')
ORIENTS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}
TURNED = {'E', 'W', 'FE', 'FW'}
PLACEMENTS = {'PLACED', 'FIXED', 'COVER'}

# A component on one line, as the router writes nearly all of them.
SIMPLE = re.compile(r'^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|COVER) '
                    r'\( (-?\d+) (-?\d+) \) (\S+) ;\s*$')
TOKEN = re.compile(r'\s+|#[^\n]*|"(?:[^"\\]|\\.)*"|;|(?:[^\s;"\\]|\\.)+')
ESCAPE = re.compile(r'\\(.)')


class DefError(Exception):
    pass


def unescape(name):
    return ESCAPE.sub(r'\1', name)


# READING
def tokens(text):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise DefError(f'cannot read {text[position:position + 20]!r}')
        word = match.group(0)
        position = match.end()
        if not word.isspace() and not word.startswith('#'):
            found.append(word)
    return found


def component(words, line):
    if len(words) < 3 or words[0] != '-':
        raise DefError(f'line {line}: a component must start with "- name master"')
    name, master = unescape(words[1]), words[2]
    place = None
    index = 3
    while index < len(words):
        if words[index] != '+':
            raise DefError(f'line {line}: {name}: "+" expected, found {words[index]!r}')
        keyword = words[index + 1] if index + 1 < len(words) else ''
        if keyword in PLACEMENTS:
            point = words[index + 2:index + 7]
            if len(point) < 5 or point[0] != '(' or point[3] != ')' or point[4] not in ORIENTS:
                raise DefError(f'line {line}: {name}: bad {keyword} point {" ".join(point)}')
            try:
                place = (int(point[1]), int(point[2]), point[4])
            except ValueError:
                raise DefError(f'line {line}: {name}: bad {keyword} point {" ".join(point)}') from None
            index += 7
        else:
            index += 2
            while index < len(words) and words[index] != '+':
                index += 1
    return name, master, place


def read_def(path):
    units = None
    declared = None
    components = []
    section = None
    pending = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if section is None:
                if words[:1] == ['UNITS']:
                    if units is not None:
                        raise DefError(f'line {number}: a second UNITS statement')
                    if len(words) != 5 or words[1:3] != ['DISTANCE', 'MICRONS'] or words[4] != ';' \
                            or not words[3].isdigit() or int(words[3]) == 0:
                        raise DefError(f'line {number}: bad UNITS statement {line.strip()!r}')
                    units = int(words[3])
                elif words[:1] == ['COMPONENTS']:
                    if declared is not None:
                        raise DefError(f'line {number}: a second COMPONENTS section')
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ';':
                        raise DefError(f'line {number}: bad COMPONENTS header {line.strip()!r}')
                    declared = int(words[1])
                    section = 'COMPONENTS'
                continue
            if words[:2] == ['END', 'COMPONENTS']:
                if pending:
                    raise DefError(f'line {start}: component without its closing ";"')
                section = 'done'
                break
            if not pending:
                simple = SIMPLE.match(line)
                if simple:
                    name, master, _, x, y, orient = simple.groups()
                    name = unescape(name)
                    if orient not in ORIENTS:
                        raise DefError(f'line {number}: {name}: bad orientation {orient}')
                    components.append((name, master, (int(x), int(y), orient)))
                    continue
                start = number
            pending.append(line)
            words = tokens(''.join(pending))
            while ';' in words:
                end = words.index(';')
                components.append(component(words[:end], start))
                words = words[end + 1:]
            pending = [' '.join(words)] if words else []
    if units is None:
        raise DefError('no UNITS DISTANCE MICRONS statement before COMPONENTS')
    if declared is None:
        raise DefError('no COMPONENTS section')
    if section != 'done':
        raise DefError('no END COMPONENTS')
    if len(components) != declared:
        raise DefError(f'COMPONENTS declares {declared} components, {len(components)} found')
    return units, components


def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if words[:1] == ['MACRO'] and len(words) > 1:
                    macro = words[1]
                elif macro and words[:1] == ['SIZE']:
                    if len(words) < 4 or words[2] != 'BY':
                        raise DefError(f'{path} line {number}: bad SIZE of {macro}')
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words == ['END', macro]:
                    macro = None
    if not sizes:
        raise DefError('no MACRO with a SIZE in ' + ' '.join(paths))
    return sizes


# The placement point is the lower left corner of the cell as turned, so a
# cell turned by 90 degrees swaps its width and height.
def centre(name, master, place, units, sizes):
    if place is None:
        raise DefError(f'{name} ({master}) is not placed')
    if master not in sizes:
        raise DefError(f'no LEF size for {master} of {name}')
    width, height = sizes[master]
    if place[2] in TURNED:
        width, height = height, width
    return place[0] / units + width / 2, place[1] / units + height / 2


def in_unit(name, prefix):
    return name.startswith(prefix) and name[len(prefix):len(prefix) + 1] in ('.', '/')


# CHECK
def check(args):
    units, components = read_def(args.def_file)
    sizes = read_lef(args.lef)

    registers = []
    spares = []
    for name, master, place in components:
        if name.startswith('spare_'):
            match = SPARE.match(name)
            if not match:
                raise DefError(f'spare cell {name} has no cluster name spare_cNNN or spare_cNNN_extraK')
            x, y = centre(name, master, place, units, sizes)
            spares.append((name, master, match.group(1), match.group(2), x, y))
        elif REGISTER.match(master):
            x, y = centre(name, master, place, units, sizes)
            registers.append((name, master, x, y))
    if not spares:
        raise DefError('no spare cell (spare_*) in the DEF')
    if not registers:
        raise DefError('no register in the DEF')

    # CLUSTERS
    members = collections.defaultdict(list)
    masters = collections.Counter()
    area = collections.Counter()
    for name, master, cluster, _, x, y in spares:
        members[cluster].append((x, y))
        masters[master] += 1
        area[master] += sizes[master][0] * sizes[master][1]
    clusters = {cluster: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                for cluster, points in members.items()}
    extra = sum(1 for cluster in clusters if '_extra' in cluster)

    lines = [f'spare check of {args.def_file}',
             f'units: {units} a micron',
             f'clusters: {len(clusters)} ({extra} of them extra flops beside a unit)',
             f'spare cells: {len(spares)}, {sum(area.values()):.1f} um2',
             f'  {"master":<28} {"cells":>6} {"um2":>9}']
    for master in sorted(masters):
        lines.append(f'  {master:<28} {masters[master]:>6} {area[master]:>9.1f}')

    # DISTANCE TO THE NEAREST CLUSTER
    centres = sorted(clusters.items())
    distances = []
    for name, master, x, y in registers:
        best = min(centres, key=lambda item: math.hypot(item[1][0] - x, item[1][1] - y))
        distances.append((math.hypot(best[1][0] - x, best[1][1] - y), name, x, y, best[0], best[1]))
    distances.sort(reverse=True)
    over = sum(1 for d in distances if d[0] > args.limit)
    lines.append(f'registers: {len(registers)}, {over} farther than {args.limit:g} um from a cluster')
    lines.append('farthest registers:')
    for distance, name, x, y, cluster, (cx, cy) in distances[:args.show]:
        lines.append(f'  {distance:7.1f} um  {name} at ({x:.1f}, {y:.1f}), cluster {cluster} at ({cx:.1f}, {cy:.1f})')
    largest = distances[0]
    results = [('register distance', largest[0] <= args.limit,
                f'largest {largest[0]:.1f} um from {largest[1]} to cluster {largest[4]}, limit {args.limit:g} um')]

    # DOMAIN FLOPS NEAR THE UNIT
    if bool(args.unit) != bool(args.domain_flops):
        raise DefError('--unit and --domain-flops go together')
    if args.unit:
        unit = [(x, y) for name, _, x, y in registers if in_unit(name, args.unit)]
        if not unit:
            raise DefError(f'no register of {args.unit} in the DEF')
        flops = [(name, cluster, x, y) for name, _, cluster, kind, x, y in spares
                 if SPARE_FLOP.match(kind) and SPARE_FLOP.match(kind).group(1) == args.domain_flops]
        near = [(name, cluster) for name, cluster, x, y in flops
                if any(math.hypot(ux - x, uy - y) <= args.reach for ux, uy in unit)]
        label = f'{args.domain_flops} flops near {args.unit}'
        lines.append(f'{args.unit}: {len(unit)} registers, {len(flops)} {args.domain_flops} spare flops in the level')
        lines.append(f'clusters with {label}: {" ".join(sorted({cluster for _, cluster in near}))}')
        results.append((label, len(near) >= args.min_flops,
                        f'{len(near)} within {args.reach:g} um of its registers, at least {args.min_flops}'))

    # VERDICT
    for title, met, detail in results:
        lines.append(f'{"PASS" if met else "FAIL"}  {title}  {detail}')
    missed = sum(1 for _, met, _ in results if not met)
    if missed:
        lines.append(f'spare check: {missed} of {len(results)} rules missed')
    else:
        lines.append(f'spare check: all {len(results)} rules met')
    return lines, missed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file', metavar='DEF')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--limit', type=float, default=100.0)
    parser.add_argument('--unit')
    parser.add_argument('--domain-flops')
    parser.add_argument('--reach', type=float, default=100.0)
    parser.add_argument('--min-flops', type=int, default=4)
    parser.add_argument('--show', type=int, default=5)
    parser.add_argument('-o', '--output')
    args = parser.parse_args()
    try:
        lines, met = check(args)
    except (DefError, OSError, ValueError) as error:
        lines, met = [f'spare check: cannot check {args.def_file}: {error}'], False
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if args.output:
        with open(args.output, 'w') as handle:
            handle.write(text)
    sys.exit(0 if met else 2 if lines[0].startswith('spare check: cannot') else 1)


if __name__ == '__main__':
    main()
