import argparse
import re

# DEF connections: ( INST PIN ) or ( PIN NAME ), before the first + of a net.
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def net_pins(path):
    pins = {}
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                break
            line = line.strip()
            if line.startswith('- '):
                name = line.split()[1]
                text = []
            if name is None:
                continue
            text.append(line.split('+', 1)[0])
            if '+' in line or line.endswith(';'):
                pins[name] = frozenset(CONNECTION.findall(' '.join(text)))
                name = None
    if not pins:
        raise SystemExit(f'metal nets: no NETS section in {path}')
    return pins


def main():
    parser = argparse.ArgumentParser(description='Nets whose pins differ between two DEFs of one design.')
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    before = net_pins(args.before)
    after = net_pins(args.after)
    changed = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
    with open(args.output, 'w') as handle:
        handle.writelines(name + '\n' for name in changed)
    added = sum(1 for name in changed if name not in before)
    print(f'metal nets: {len(changed)} nets with other pins, {added} of them new, in {args.output}')


if __name__ == '__main__':
    main()
