#!/usr/bin/env python3
import argparse
import re
import sys


def read_bound(path):
    # input pins that only set_max_delay times, with the clocks that capture them
    bound = {}
    for line in open(path):
        name, direction, check, clock, value, kind = line.split()
        if kind == "mixed":
            sys.exit(f"{name} {check} against {clock}: set_max_delay times only some of its paths, "
                     "so its arc can be neither kept nor left out")
        if kind != "bound" or clock == "none":
            continue
        if direction != "input":
            sys.exit(f"{name}: an output timed by set_max_delay alone")
        bound.setdefault(name, set()).add(clock)
    return bound


def braces(line):
    # net count of opening braces outside strings and comments
    text = re.sub(r'"[^"]*"|/\*.*?\*/', "", line)
    return text.count("{") - text.count("}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("written")
    parser.add_argument("block")
    parser.add_argument("output")
    options = parser.parse_args()

    bound = read_bound(options.block)

    # A timing group is kept whole or dropped whole. The arcs of a bound pin count from the clock pin, while its
    # bound leaves out the clock insertion, so they would read the pin better than the block times it.
    lines = open(options.written).read().splitlines(keepends=True)
    out = []
    pin = None
    pin_depth = None
    depth = 0
    dropped = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        header = re.match(r'\s*(pin|bus|timing)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if header and header.group(1) == "timing":
            group = [line]
            level = braces(line)
            while level > 0:
                index += 1
                group.append(lines[index])
                level += braces(lines[index])
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', "".join(group))
            if pin is None:
                if related and any(related.group(1) in clocks for clocks in bound.values()):
                    sys.exit(f"a timing group outside a pin, related to {related.group(1)}, in {options.written}")
            elif related and related.group(1) in bound.get(pin, ()):
                dropped.setdefault(pin, set()).add(related.group(1))
                index += 1
                continue
            out.extend(group)
            index += 1
            continue
        if header and header.group(1) == "bus" and header.group(2) in bound:
            sys.exit(f"bus {header.group(2)} is bound as a whole, which the views do not write")
        if header and header.group(1) == "pin":
            pin = header.group(2)
            pin_depth = depth
        depth += braces(line)
        if pin is not None and depth <= pin_depth:
            if pin in dropped:
                indent = re.match(r"\s*", line).group(0) + "  "
                out.append(f"{indent}/* no arcs to {', '.join(sorted(dropped[pin]))}: set_max_delay in the delivered "
                           f"constraints bounds these paths */\n")
            pin = None
        out.append(line)
        index += 1

    with open(options.output, "w") as stream:
        stream.writelines(out)
    print(f"arcs left out: {', '.join(f'{name} to {clock}' for name in sorted(dropped) for clock in sorted(dropped[name]))}")


if __name__ == "__main__":
    main()
