#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

REGISTER = re.compile(r'^sky130_fd_sc_hd__(?:s|se|e)?df[a-z]+_\d+$')
SPARE = re.compile(r'^spare_(c\d+(?:_extra\d+)?)_(\S+)$')
SPARE_FLOP = re.compile(r'^ff_(\w+)$')
CLOCK_GATE = re.compile(r'^sky130_fd_sc_hd__s?dlclkp_\d+$')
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


def section_header(words, number, line):
    if len(words) != 3 or not words[1].isdigit() or words[2] != ';':
        raise DefError(f'line {number}: bad {words[0]} header {line.strip()!r}')
    return int(words[1])


def read_def(path):
    units = None
    declared = {}
    components = []
    ports = None
    nets = None
    section = None
    pending = []
    routing = False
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
                elif words[:1] in (['COMPONENTS'], ['PINS'], ['NETS']):
                    section = words[0]
                    if section in declared:
                        raise DefError(f'line {number}: a second {section} section')
                    declared[section] = section_header(words, number, line)
                    if section == 'PINS':
                        ports = {}
                    elif section == 'NETS':
                        nets = {}
                continue
            if section != 'COMPONENTS' and (not words or words[0].startswith('#')):
                continue
            if words[:2] == ['END', section]:
                if pending:
                    raise DefError(f'line {start}: {section} statement without its closing ";"')
                found = {'COMPONENTS': components, 'PINS': ports, 'NETS': nets}[section]
                if len(found) != declared[section]:
                    raise DefError(f'{section} declares {declared[section]} statements, {len(found)} found')
                section = None
                continue

            if section == 'COMPONENTS':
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

            # Of a pin only its direction is kept, and of a net only the
            # connections ahead of its first "+".
            elif section == 'PINS':
                if not pending:
                    if words[:1] != ['-'] or len(words) < 2:
                        raise DefError(f'line {number}: a pin must start with "- name"')
                    start = number
                pending.extend(words)
                if ';' in words:
                    name = unescape(pending[1])
                    if name in ports:
                        raise DefError(f'line {start}: pin {name} given twice')
                    ports[name] = None
                    for index, word in enumerate(pending[:-1]):
                        if word == 'DIRECTION':
                            ports[name] = pending[index + 1]
                    pending = []
            elif section == 'NETS':
                if not pending:
                    if words[:1] != ['-'] or len(words) < 2:
                        raise DefError(f'line {number}: a net must start with "- name"')
                    start = number
                    name = unescape(words[1])
                    if name in nets:
                        raise DefError(f'line {number}: net {name} given twice')
                    nets[name] = []
                    pending = [name]
                    routing = False
                    words = words[2:]
                if not routing:
                    index = 0
                    while index < len(words) and words[index] == '(':
                        close = words.index(')', index) if ')' in words[index:] else len(words)
                        inside = words[index + 1:close]
                        if len(inside) not in (2, 4) or inside[2:] not in ([], ['+', 'SYNTHESIZED']):
                            raise DefError(f'line {number}: net {name}: bad connection {" ".join(words[index:close + 1])}')
                        nets[name].append((unescape(inside[0]), unescape(inside[1])))
                        index = close + 1
                    if index < len(words):
                        if words[index] not in ('+', ';'):
                            raise DefError(f'line {number}: net {name}: unexpected {words[index]!r}')
                        routing = True
                if words[-1:] == [';']:
                    pending = []
    if units is None:
        raise DefError('no UNITS DISTANCE MICRONS statement before COMPONENTS')
    if 'COMPONENTS' not in declared:
        raise DefError('no COMPONENTS section')
    if section is not None:
        raise DefError(f'no END {section}')
    return units, components, ports, nets


def read_lef(paths):
    sizes = {}
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if words[:1] == ['MACRO'] and len(words) > 1:
                    macro = words[1]
                elif macro and pin:
                    if words[:1] in (['DIRECTION'], ['USE']) and len(words) > 1:
                        pins[macro][pin][words[0]] = words[1].rstrip(';')
                    elif words == ['END', pin]:
                        pin = None
                elif macro and words[:1] == ['PIN'] and len(words) > 1:
                    pin = words[1]
                    pins[macro][pin] = {}
                elif macro and words[:1] == ['SIZE']:
                    if len(words) < 4 or words[2] != 'BY':
                        raise DefError(f'{path} line {number}: bad SIZE of {macro}')
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words == ['END', macro]:
                    macro = None
    if not sizes:
        raise DefError('no MACRO with a SIZE in ' + ' '.join(paths))
    return sizes, pins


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


# CLOCK DOMAINS
class Untraced(Exception):
    pass


class Clocks:
    def __init__(self, components, ports, nets, pins):
        self.masters = {name: master for name, master, _ in components}
        self.ports = ports
        self.nets = nets
        self.pins = pins
        self.net_of = {}
        for net, connections in nets.items():
            for connection in connections:
                self.net_of[connection] = net
        self.domains = {}

    def pin(self, name, pin):
        master = self.masters.get(name)
        if master is None:
            raise Untraced(f'no component {name}, which a net names')
        if pin not in self.pins.get(master, {}):
            raise Untraced(f'no LEF pin {pin} of {master} ({name})')
        return self.pins[master][pin]

    def clock_pin(self, name):
        master = self.masters[name]
        found = [pin for pin, view in self.pins.get(master, {}).items()
                 if view.get('USE') == 'CLOCK' and view.get('DIRECTION') == 'INPUT']
        if len(found) != 1:
            raise Untraced(f'{master} has {len(found)} clock pins in the LEF, not one')
        return found[0]

    def driver(self, net):
        sources = []
        for name, pin in self.nets[net]:
            if name == 'PIN':
                if pin not in self.ports:
                    raise Untraced(f'net {net} names pin {pin}, which PINS lacks')
                if self.ports[pin] in ('INPUT', 'INOUT'):
                    sources.append((name, pin))
            elif self.pin(name, pin).get('DIRECTION') in ('OUTPUT', 'INOUT'):
                sources.append((name, pin))
        if len(sources) != 1:
            raise Untraced(f'net {net} has {len(sources)} drivers')
        return sources[0]

    # A clock gate is followed through its clock pin, a buffer or inverter
    # through its only input. Any other driver, such as a flop dividing the
    # clock, ends the trace without a domain.
    def upstream(self, name):
        master = self.masters[name]
        if CLOCK_GATE.match(master):
            return self.clock_pin(name)
        view = self.pins.get(master, {})
        inputs = [pin for pin, entry in view.items()
                  if entry.get('DIRECTION') == 'INPUT' and entry.get('USE', 'SIGNAL') in ('SIGNAL', 'CLOCK')]
        outputs = [pin for pin, entry in view.items() if entry.get('DIRECTION') == 'OUTPUT']
        if len(inputs) != 1 or len(outputs) != 1:
            raise Untraced(f'driven by {name} ({master}), neither a buffer, an inverter nor a clock gate')
        return inputs[0]

    def domain(self, name):
        pin = self.clock_pin(name)
        net = self.net_of.get((name, pin))
        if net is None:
            raise Untraced(f'its {pin} pin is on no net')
        walked = []
        while net not in self.domains:
            if net in walked:
                self.domains.update((step, Untraced(f'net {net} is in a loop')) for step in walked)
                break
            walked.append(net)
            try:
                source, pin = self.driver(net)
                if source == 'PIN':
                    self.domains.update((step, pin) for step in walked)
                    break
                net = self.net_of.get((source, self.upstream(source)))
                if net is None:
                    raise Untraced(f'{source} has no net on its input')
            except Untraced as error:
                self.domains.update((step, error) for step in walked)
                break
        else:
            self.domains.update((step, self.domains[net]) for step in walked)
        found = self.domains[walked[0] if walked else net]
        if isinstance(found, Untraced):
            raise found
        return found


# CHECK
def check(args):
    units, components, ports, nets = read_def(args.def_file)
    sizes, pins = read_lef(args.lef)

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
    if nets is None:
        raise DefError('no NETS section, so no register has a clock domain')
    if ports is None:
        raise DefError('no PINS section, so no clock reaches a port')

    # CLUSTERS
    clusters = {cluster for _, _, cluster, _, _, _ in spares}
    masters = collections.Counter()
    area = collections.Counter()
    for name, master, cluster, _, x, y in spares:
        masters[master] += 1
        area[master] += sizes[master][0] * sizes[master][1]
    extra = sum(1 for cluster in clusters if '_extra' in cluster)

    lines = [f'spare check of {args.def_file}',
             f'units: {units} a micron',
             f'clusters: {len(clusters)} ({extra} of them extra flops beside a unit)',
             f'spare cells: {len(spares)}, {sum(area.values()):.1f} um2',
             f'  {"master":<28} {"cells":>6} {"um2":>9}']
    for master in sorted(masters):
        lines.append(f'  {master:<28} {masters[master]:>6} {area[master]:>9.1f}')

    # DOMAIN OF EVERY REGISTER AND SPARE FLOP
    clocks = Clocks(components, ports, nets, pins)
    untraced = []
    misnamed = []
    by_domain = collections.defaultdict(list)
    for name, _, x, y in registers:
        try:
            by_domain[clocks.domain(name)].append((name, x, y))
        except Untraced as error:
            untraced.append(f'register {name}: {error}')
    flops = collections.defaultdict(list)
    for name, _, cluster, kind, x, y in spares:
        named = SPARE_FLOP.match(kind)
        if not named:
            continue
        try:
            traced = clocks.domain(name)
        except Untraced as error:
            untraced.append(f'spare flop {name}: {error}')
            continue
        if traced != named.group(1):
            misnamed.append(f'spare flop {name}: clocked from {traced}')
        flops[traced].append((name, cluster, x, y))
    domains = sorted(set(by_domain) | set(flops))
    lines.append(f'clock domains: {" ".join(domains)}')
    problems = untraced + misnamed
    if problems:
        lines.append(f'clock problems: {len(problems)}')
        lines.extend(f'  {problem}' for problem in problems[:20])
    if problems:
        detail = f'{len(untraced)} not traced to a port, {len(misnamed)} spare flops on another domain than named'
    else:
        detail = 'every register and spare flop traced to a port, every spare flop on the domain of its name'
    results = [('clock domains', not problems, detail)]

    # DISTANCE TO THE NEAREST SPARE FLOP OF THE DOMAIN
    lines.append(f'registers: {len(registers)}, {sum(len(r) for r in by_domain.values())} with a domain')
    for domain in domains:
        clocked = by_domain[domain]
        own = flops[domain]
        title = f'{domain} register distance'
        if not clocked:
            lines.append(f'domain {domain}: 0 registers, {len(own)} spare flops')
            continue
        if not own:
            lines.append(f'domain {domain}: {len(clocked)} registers, 0 spare flops')
            results.append((title, False, f'no spare flop of {domain} for its {len(clocked)} registers'))
            continue
        distances = []
        for name, x, y in clocked:
            best = min(own, key=lambda flop: math.hypot(flop[2] - x, flop[3] - y))
            distances.append((math.hypot(best[2] - x, best[3] - y), name, x, y, best[0], best[2], best[3]))
        distances.sort(reverse=True)
        over = sum(1 for d in distances if d[0] > args.limit)
        largest = distances[0]
        lines.append(f'domain {domain}: {len(clocked)} registers, {len(own)} spare flops, '
                     f'{over} farther than {args.limit:g} um from a spare flop of {domain}')
        for distance, name, x, y, flop, fx, fy in distances[:args.show]:
            lines.append(f'  {distance:7.1f} um  {name} at ({x:.1f}, {y:.1f}), {flop} at ({fx:.1f}, {fy:.1f})')
        results.append((title, largest[0] <= args.limit,
                        f'largest {largest[0]:.1f} um from {largest[1]} to {largest[4]}, limit {args.limit:g} um'))

    # DOMAIN FLOPS NEAR THE UNIT
    if bool(args.unit) != bool(args.domain_flops):
        raise DefError('--unit and --domain-flops go together')
    if args.unit:
        unit = [(x, y) for name, _, x, y in registers if in_unit(name, args.unit)]
        if not unit:
            raise DefError(f'no register of {args.unit} in the DEF')
        candidates = flops[args.domain_flops]
        near = [(name, cluster) for name, cluster, x, y in candidates
                if any(math.hypot(ux - x, uy - y) <= args.reach for ux, uy in unit)]
        label = f'{args.domain_flops} flops near {args.unit}'
        lines.append(f'{args.unit}: {len(unit)} registers, {len(candidates)} {args.domain_flops} spare flops in the level')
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
