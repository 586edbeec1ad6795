#!/usr/bin/env python3
import argparse
import re
import sys

KINDS = {
    'inv': 'inverter', 'nand2': 'NAND2', 'nor2': 'NOR2', 'a21oi': 'AOI21', 'o21ai': 'OAI21', 'a22oi': 'AOI22',
    'xnor2': 'XNOR2', 'mux2': 'MUX2', 'buf': 'buffer', 'sdfrbpq': 'scan flop with reset',
}


def components(path):
    """Every placed instance of a DEF as (name, master, x, y) in um, with the size of a database unit."""
    text = open(path).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    if not units:
        sys.exit(f'spare_list: no UNITS line in {path}')
    scale = float(units.group(1))
    start = text.find('\nCOMPONENTS ')
    end = text.find('\nEND COMPONENTS', start)
    if start < 0 or end < 0:
        sys.exit(f'spare_list: no COMPONENTS section in {path}')
    found = []
    for entry in text[start:end].split(';')[1:]:
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r'- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)', entry, re.S)
        if not match:
            sys.exit(f'spare_list: cannot read the component "{entry[:80]}"')
        name, master, x, y = match.groups()
        found.append((name.replace('\\', ''), master, int(x) / scale, int(y) / scale))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--list', required=True, help='the spare list, CSV')
    parser.add_argument('--report', required=True, help='farthest register from a spare of each kind')
    args = parser.parse_args()

    cells = components(args.def_file)
    spares = []
    ties = {}
    registers = []
    for name, master, x, y in cells:
        if name.startswith('spare_'):
            match = re.match(r'spare_(\d+)_', name)
            kind = re.match(r'sg13g2_(\w+?)(?:_(\d+))?$', master)
            if not match or not kind:
                sys.exit(f'spare_list: cannot read the spare {name} ({master})')
            if kind.group(1) in ('tielo', 'tiehi'):
                ties[name] = master
                continue
            if kind.group(1) not in KINDS:
                sys.exit(f'spare_list: {name} is a {master}, not a kind of the spare set')
            spares.append((name, kind.group(1), master, int(kind.group(2)), x, y, int(match.group(1))))
        elif re.match(r'sg13g2_s?df', master):
            registers.append((name, x, y))
    if not spares or not registers:
        sys.exit('spare_list: no spares or no registers in the layout')

    with open(args.list, 'w') as out:
        out.write('# written by scripts/spare_list.py from the final layout of release 1.6\n')
        out.write('instance,kind,master,drive,x_um,y_um,cluster\n')
        for name, kind, master, drive, x, y, cluster in sorted(spares, key=lambda s: (s[6], s[0])):
            out.write(f'{name},{KINDS[kind]},{master},{drive},{x:.2f},{y:.2f},{cluster}\n')

    # the bus stages are pipeline registers alone, with no logic that a fix would change, so the report gives the
    # farthest register both with and without them
    lines = []
    for kind, label in KINDS.items():
        places = [(x, y) for _, k, _, _, x, y, _ in spares if k == kind]
        farthest = {}
        for name, x, y in registers:
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy in places)
            for group in ('all', 'logic'):
                if group == 'logic' and name.startswith('u_bus.'):
                    continue
                if group not in farthest or distance > farthest[group][0]:
                    farthest[group] = (distance, name)
        lines.append(f'{label:22s} {len(places):4d} {farthest["all"][0]:7.1f}  {farthest["all"][1]:44s}'
                     f' {farthest["logic"][0]:7.1f}  {farthest["logic"][1]}')
    with open(args.report, 'w') as out:
        out.write(f'{len(spares)} spares, {len(ties)} tie cells, {len(registers)} registers\n')
        out.write('farthest register from a spare of each kind, um (Manhattan, cell origins), with and without the bus '
                  'stages\n')
        out.write(f'{"kind":22s} count {"all":>7s}  {"register":44s} {"no bus":>7s}  register\n')
        out.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
