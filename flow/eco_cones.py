#!/usr/bin/env python3
import argparse
import collections
import hashlib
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
        functions = {}
        for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            group = body[pin.end():group_end(body, pin.end())]
            direction = re.search(r'direction\s*:\s*"?(\w+)', group)
            pins.setdefault(pin.group(2), direction.group(1) if direction else 'input')
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
            if function:
                functions[pin.group(2)] = function.group(1)
        sequential = re.search(r'\b(ff|latch|statetable|memory)\s*\(', body) is not None
        cells[match.group(1)] = (pins, sequential, functions)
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
    bits = []
    for direction, width, name in PORT_RE.findall(module):
        name = name.lstrip('\\')
        ports[name] = direction
        if direction == 'input':
            if width:
                high, low = map(int, re.findall(r'\d+', width))
                bits += [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits.append(name)
    instances = {}
    for master, name, body in CELL_RE.findall(module):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin, nets in PIN_RE.findall(body):
            pins[pin] = net_list(nets)
        instances[name.strip().lstrip('\\')] = (master, pins)
    return ports, bits, instances


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.input_bits, self.instances = parse_netlist(path)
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

    def signatures(self, width):
        """Every net's value under the same random inputs: each input port bit and each register or macro output is
        a random word of WIDTH bits drawn from its name, so that two netlists with the same registers get the same
        inputs."""
        mask = (1 << width) - 1

        # A quarter of the patterns is uniform, and the others set each input with a probability of 1/8, 7/8 and
        # 1/64, since control logic such as a start rule decides on rare combinations.
        def word(key):
            quarter = width // 4
            draws = [int.from_bytes(hashlib.shake_128(f'{key} {index}'.encode()).digest(quarter // 8), 'little')
                     for index in range(9)]
            sparse = draws[1] & draws[2] & draws[3]
            dense = draws[4] | draws[5] | draws[6]
            rare = draws[6] & draws[7] & draws[8] & draws[1] & draws[4] & draws[2]
            return draws[0] | sparse << quarter | dense << 2 * quarter | rare << 3 * quarter

        values = {bit: word('port ' + bit) for bit in self.input_bits}
        python = {}

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in self.driver:
                    values[current] = word('undriven ' + current)
                    stack.pop()
                    continue
                instance, pin = self.driver[current]
                master, pins = self.instances[instance]
                if not self.combinational(instance):
                    values[current] = word(f'register {instance}/{pin}')
                    stack.pop()
                    continue
                inputs = {name: nets[0] for name, nets in pins.items() if self.cells[master][0].get(name) == 'input'}
                waiting = [net for net in inputs.values() if net not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                key = (master, pin)
                if key not in python:
                    text = self.cells[master][2][pin]
                    text = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: f'v["{m.group(1)}"]', text)
                    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
                    python[key] = compile(text, master, 'eval')
                result = eval(python[key], {}, {'v': {name: values[net] for name, net in inputs.items()}})
                if isinstance(result, int) and result in (0, 1) and not re.search(r'[A-Za-z]', self.cells[master][2][pin]):
                    result = mask if result else 0
                values[current] = result & mask
                stack.pop()
            return values[net]

        for net in list(self.driver) + self.input_bits:
            value(net)
        return values

    def cone(self, start_nets, cuts=()):
        """Combinational cells behind the nets, and the boundary nets where the cone stops."""
        cells, boundary, seen = [], set(), set()
        queue = list(start_nets)
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver or net in cuts:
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

    def sweep(self, registers, reused=()):
        """Cells left without a load once the registers' data pins are cut, the reused nets keeping theirs."""
        loads = {net: len(items) for net, items in self.loads.items()}
        for net in reused:
            loads[net] = loads.get(net, 0) + 1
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


def escaped(net):
    return net if re.fullmatch(r'[A-Za-z_]\w*(\[\d+\])?', net) else '\\' + net + ' '


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--layout', required=True, help="the routed database's netlist, whose net names the patch may use")
    parser.add_argument('--registers', required=True, help='the registers whose next state differs, one a line')
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--prefix', default='eco_align_')
    parser.add_argument('--width', type=int, default=16384, help='random input patterns for the net signatures')
    parser.add_argument('--whole', nargs='*', default=[], help='registers whose cones reuse no net of the old netlist')
    parser.add_argument('--patch', required=True)
    parser.add_argument('--patched', required=True, help='the old netlist with the patch applied')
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

    # nets of the new netlist that the old one has under a name the layout keeps
    # A signature match is a candidate only: the patched netlist is proved equal to the new one afterwards.
    layout_nets = {net for _, pins in parse_netlist(args.layout)[2].values() for nets in pins.values() for net in nets}
    old_values = old.signatures(args.width)
    new_values = new.signatures(args.width)
    constant = {0, (1 << args.width) - 1}
    # Only nets that the old netlist keeps for its unchanged registers are reused. A net of the old cones alone, such
    # as the old start, may match its successor on every pattern and differ on a rare combination of lane levels.
    swept = set(old.sweep(registers))
    known = {}
    for net in sorted(old.driver):
        driver = old.driver[net][0]
        if old.combinational(driver) and driver not in swept and net in layout_nets and old_values[net] not in constant:
            known.setdefault(old_values[net], net)
    data_nets = [new.instances[register][1]['D'][0] for register in registers]
    reused = {net: known[new_values[net]] for net in new.driver
              if new.combinational(new.driver[net][0]) and net not in data_nets and new_values[net] in known}
    for register in args.whole:
        cells_of_register, _ = new.cone(new.instances[register][1]['D'])
        for name in cells_of_register:
            for pin, nets in new.instances[name][1].items():
                if cells[new.instances[name][0]][0].get(pin) == 'output':
                    reused.pop(nets[0], None)

    # the new cones
    cone, boundary = new.cone(data_nets, reused)
    new_nets = {net for name in cone for pin, nets in new.instances[name][1].items()
                if cells[new.instances[name][0]][0].get(pin) == 'output' for net in nets}

    def reference(net):
        if net in new_nets:
            return 'new ' + args.prefix + 'net' + re.sub(r'\W', '_', net)
        if net in reused:
            return 'net ' + reused[net]
        if re.sub(r'\[\d+\]$', '', net) in new.ports:
            return 'port ' + net
        if net in new.driver:
            instance, pin = new.driver[net]
            return 'pin ' + instance + ' ' + pin
        sys.exit(f'eco_cones: boundary net {net} has no driver')

    def cell_name(name):
        return args.prefix + (name.strip('_') or name)

    # gates that lose their last load in the old netlist
    reused_here = {reused[net] for net in boundary if net in reused}
    dead = old.sweep(registers, reused_here)

    with open(args.patch, 'w') as out:
        out.write('# generated by flow/eco_cones.py from the two synthesized netlists\n')
        for name in sorted(cone):
            master, pins = new.instances[name]
            out.write(f'cell {cell_name(name)} {master}\n')
            for pin, nets in sorted(pins.items()):
                out.write(f'  {pin} {reference(nets[0])}\n')
        for register in registers:
            out.write(f'data {register} {reference(new.instances[register][1]["D"][0])}\n')

    # the old netlist with the patch, for the equivalence checker
    def old_net(net):
        kind, *rest = reference(net).split()
        if kind == 'pin':
            return old.instances[rest[0]][1][rest[1]][0]
        return rest[0]

    text = open(args.old).read()
    for register in registers:
        match = re.search(r'(\n\s*\w+\s+' + re.escape(escaped(register)) + r'\s*\()(.*?)(\);)', text, re.S)
        if not match:
            sys.exit(f'eco_cones: no instance text for {register} in the old netlist')
        body = re.sub(r'\.D\(\s*(\\\S+\s|[^()]*?)\s*\)', '.D(' + escaped(old_net(new.instances[register][1]['D'][0])) + ')',
                      match.group(2), count=1)
        text = text[:match.start(2)] + body + text[match.end(2):]
    wires = [f'  wire {escaped(old_net(net))};' for net in sorted(new_nets)]
    lines = []
    for name in sorted(cone):
        master, pins = new.instances[name]
        connections = ', '.join(f'.{pin}({escaped(old_net(nets[0]))})' for pin, nets in sorted(pins.items()))
        lines.append(f'  {master} {cell_name(name)} ({connections});')
    header = text.index(');') + 2
    end = text.rindex('endmodule')
    with open(args.patched, 'w') as out:
        out.write(text[:header] + '\n' + '\n'.join(wires) + text[header:end] + '\n'.join(lines) + '\n' + text[end:])

    masters = collections.Counter(new.instances[name][0] for name in cone)
    dead_masters = collections.Counter(old.instances[name][0] for name in dead)
    boundary_kinds = collections.Counter(reference(net).split()[0] for net in boundary)
    with open(args.report, 'w') as out:
        out.write(f'registers changed: {len(registers)}\n')
        out.write(f'cones without reuse: {" ".join(args.whole) or "none"}\n')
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
