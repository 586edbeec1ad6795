#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change touches, taken from the new synthesized netlist.

The cones stop at registers, macros and ports. The patch names each boundary net by the pin that drives it
(instance and pin, or port), so that the layout script finds the same net in the routed database, whatever its name
there. The old netlist gives the gates that the change leaves without a load.
"""

import argparse
import collections
import re
import sys

CELL_RE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN_RE = re.compile(r'\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)', re.S)
PORT_RE = re.compile(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;', re.M)


def group_end(text, start):
    depth, index = 1, start
    while depth:
        depth += (text[index] == '{') - (text[index] == '}')
        index += 1
    return index


def liberty_cells(path):
    """Pin directions of every cell, and whether it holds state."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = text[match.end():group_end(text, match.end())]
        pins = {}
        for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            group = body[pin.end():group_end(body, pin.end())]
            direction = re.search(r'direction\s*:\s*"?(\w+)', group)
            pins.setdefault(pin.group(2), direction.group(1) if direction else 'input')
        sequential = re.search(r'\b(ff|latch|statetable|memory)\s*\(', body) is not None
        cells[match.group(1)] = (pins, sequential)
    return cells


def net_list(text):
    text = text.strip()
    if text.startswith('{'):
        return [item.strip().lstrip('\\') for item in text[1:-1].split(',')]
    return [text.lstrip('\\')]


def parse_netlist(path):
    text = open(path).read()
    module = text[text.index(');') + 2:]
    ports = {}
    for direction, width, name in PORT_RE.findall(module):
        ports[name.lstrip('\\')] = direction
    instances = {}
    for master, name, body in CELL_RE.findall(module):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin, nets in PIN_RE.findall(body):
            pins[pin] = net_list(nets)
        instances[name.strip().lstrip('\\')] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = parse_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            directions = cells[master][0] if master in cells else {}
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    if not net:
                        continue
                    pin_bit = pin if len(nets) == 1 else f'{pin}[{bit}]'
                    if master not in cells:
                        sys.exit(f'eco_cones: no library cell {master}')
                    if directions.get(pin) == 'output':
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))

    def combinational(self, name):
        master = self.instances[name][0]
        return master in self.cells and not self.cells[master][1]

    def input_nets(self, name):
        master, pins = self.instances[name]
        directions = self.cells[master][0]
        return [net for pin, nets in pins.items() if directions.get(pin) == 'input' for net in nets]

    def cone(self, start_nets):
        """Combinational cells behind the nets, and the boundary nets where the cone stops."""
        cells, boundary, seen = [], set(), set()
        queue = list(start_nets)
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                boundary.add(net)
                continue
            instance = self.driver[net][0]
            if not self.combinational(instance):
                boundary.add(net)
                continue
            if instance not in cells:
                cells.append(instance)
                queue.extend(self.input_nets(instance))
        return cells, boundary

    def sweep(self, registers):
        """Cells left without a load once the registers' data pins are cut."""
        cut = collections.Counter()
        loads = {net: len(items) for net, items in self.loads.items()}
        for register in registers:
            for net in self.instances[register][1]['D']:
                loads[net] -= 1
        dead = []
        changed = True
        alive = {name for name in self.instances if self.combinational(name)}
        while changed:
            changed = False
            for name in sorted(alive):
                outputs = [net for pin, nets in self.instances[name][1].items()
                           if self.cells[self.instances[name][0]][0].get(pin) == 'output' for net in nets]
                if any(loads.get(net, 0) > 0 or re.sub(r'\[\d+\]$', '', net) in self.ports for net in outputs):
                    continue
                alive.discard(name)
                dead.append(name)
                for net in self.input_nets(name):
                    loads[net] -= 1
                changed = True
        return dead


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--registers', required=True, help='the registers whose next state differs, one a line')
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--prefix', default='eco_align_')
    parser.add_argument('--patch', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        cells.update(liberty_cells(path))
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    registers = [line.split()[0] for line in open(args.registers) if line.strip() and not line.startswith('#')]
    for register in registers:
        for netlist, label in ((old, 'old'), (new, 'new')):
            if register not in netlist.instances or 'D' not in netlist.instances[register][1]:
                sys.exit(f'eco_cones: no register {register} with a data pin in the {label} netlist')

    # the new cones
    data_nets = [new.instances[register][1]['D'][0] for register in registers]
    cone, boundary = new.cone(data_nets)
    cone_set = set(cone)
    new_nets = {net for name in cone for pin, nets in new.instances[name][1].items()
                if cells[new.instances[name][0]][0].get(pin) == 'output' for net in nets}

    def reference(net):
        if net in new_nets:
            return 'new ' + args.prefix + 'net' + re.sub(r'\W', '_', net)
        if re.sub(r'\[\d+\]$', '', net) in new.ports:
            return 'port ' + net
        if net in new.driver:
            instance, pin = new.driver[net]
            return 'pin ' + instance + ' ' + pin
        sys.exit(f'eco_cones: boundary net {net} has no driver')

    # gates that lose their last load in the old netlist
    dead = old.sweep(registers)

    with open(args.patch, 'w') as out:
        out.write('# generated by flow/eco_cones.py from the two synthesized netlists\n')
        for name in sorted(cone):
            master, pins = new.instances[name]
            out.write(f'cell {args.prefix}{name.lstrip("_").strip("_") or name} {master}\n')
            for pin, nets in sorted(pins.items()):
                out.write(f'  {pin} {reference(nets[0])}\n')
        for register in registers:
            out.write(f'data {register} {reference(new.instances[register][1]["D"][0])}\n')

    masters = collections.Counter(new.instances[name][0] for name in cone)
    dead_masters = collections.Counter(old.instances[name][0] for name in dead)
    boundary_kinds = collections.Counter(reference(net).split()[0] for net in boundary)
    with open(args.report, 'w') as out:
        out.write(f'registers changed: {len(registers)}\n')
        for register in registers:
            out.write(f'  {register}\n')
        out.write(f'cells added (new cones): {len(cone)}\n')
        out.write(f'nets added (cone outputs): {len(new_nets)}\n')
        out.write(f'cone inputs: {len(boundary)} ({", ".join(f"{k} {v}" for k, v in sorted(boundary_kinds.items()))})\n')
        out.write(f'cells removed from the synthesized netlist (no load left): {len(dead)}\n')
        out.write('added by master: ' + ', '.join(f'{m} {c}' for m, c in sorted(masters.items())) + '\n')
        out.write('removed by master: ' + ', '.join(f'{m} {c}' for m, c in sorted(dead_masters.items())) + '\n')
    print(open(args.report).read(), end='')


if __name__ == '__main__':
    main()
