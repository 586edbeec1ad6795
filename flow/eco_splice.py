#!/usr/bin/env python3
import argparse
import re
import sys


def section(text, name):
    start = re.search(rf'^{name} \d+ ;\n', text, re.M)
    end = text.index(f'\nEND {name}\n', start.end())
    return start.start(), start.end(), end


def entries(body):
    """Each '- NAME ...' entry of a section, by name, with its text up to and including the ';'."""
    items = {}
    order = []
    for match in re.finditer(r'^\s*- (\S+)(.*?);\s*$', body, re.M | re.S):
        items[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return items, order


def connections(entry):
    return entry.split('+ ROUTED')[0].split('+ USE')[0].split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('placed')
    parser.add_argument('routed')
    parser.add_argument('nets', help='the changed nets, one a line, as the database names them')
    parser.add_argument('out')
    args = parser.parse_args()

    placed = open(args.placed).read()
    routed = open(args.routed).read()
    wanted = [line.strip() for line in open(args.nets) if line.strip()]

    # vias that the router defined
    placed_vias, _ = entries(placed[slice(*section(placed, 'VIAS')[1:])])
    routed_vias, via_order = entries(routed[slice(*section(routed, 'VIAS')[1:])])
    new_vias = []
    for name in via_order:
        if name not in placed_vias:
            new_vias.append(routed_vias[name])
        elif placed_vias[name] != routed_vias[name]:
            sys.exit(f'eco_splice: via {name} differs between the two layouts')

    # the changed nets' wires
    start, body_start, body_end = section(placed, 'NETS')
    placed_nets, net_order = entries(placed[body_start:body_end])
    routed_nets, _ = entries(routed[slice(*section(routed, 'NETS')[1:])])
    by_plain = {name.replace('\\', ''): name for name in placed_nets}
    spliced = 0
    for plain in wanted:
        name = plain if plain in placed_nets else by_plain.get(plain)
        if name is None:
            sys.exit(f'eco_splice: no net {plain} in the placed layout')
        if name not in routed_nets:
            sys.exit(f'eco_splice: no net {plain} in the routed layout')
        if '+ ROUTED' in placed_nets[name]:
            sys.exit(f'eco_splice: {plain} is already routed in the placed layout')
        if connections(placed_nets[name]) != connections(routed_nets[name]):
            sys.exit(f'eco_splice: {plain} connects differently in the two layouts')
        if '+ ROUTED' not in routed_nets[name] and len(connections(routed_nets[name])) > 4:
            sys.exit(f'eco_splice: {plain} has no wire in the routed layout')
        placed_nets[name] = routed_nets[name]
        spliced += 1

    body = '\n'.join(placed_nets[name].strip('\n') for name in net_order) + '\n'
    text = placed[:body_start] + body + placed[body_end + 1:]
    if new_vias:
        via_start, via_body, via_end = section(text, 'VIAS')
        count = len(placed_vias) + len(new_vias)
        text = (text[:via_start] + f'VIAS {count} ;\n' + text[via_body:via_end] + '\n'
                + '\n'.join(via.strip('\n') for via in new_vias) + text[via_end:])
    open(args.out, 'w').write(text)
    print(f'eco_splice: {spliced} nets spliced, {len(new_vias)} vias added')


if __name__ == '__main__':
    main()
