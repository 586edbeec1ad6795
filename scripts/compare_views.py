#!/usr/bin/env python3
import argparse
import pathlib
import re


def liberty_arcs(path):
    """Every table value of the model by pin, related pin, timing type and table name."""
    text = pathlib.Path(path).read_text()
    arcs = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        start, depth, index = pin.end(), 1, pin.end()
        while depth:
            depth += (text[index] == '{') - (text[index] == '}')
            index += 1
        body = text[start:index]
        for timing in re.finditer(r'\btiming\s*\(\s*\)\s*\{', body):
            begin, depth, end = timing.end(), 1, timing.end()
            while depth:
                depth += (body[end] == '{') - (body[end] == '}')
                end += 1
            group = body[begin:end]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)', group)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)', group)
            for table in re.finditer(r'\b(\w+)\s*\(\s*\w+\s*\)\s*\{[^{}]*?values\s*\(([^)]*)\)', group, re.S):
                values = [float(value) for value in re.findall(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', table.group(2))]
                key = (pin.group(1), related.group(1) if related else '', kind.group(1) if kind else '', table.group(1))
                arcs[key] = values
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old', help='views folder of the earlier release')
    parser.add_argument('new', help='views folder of the later release')
    args = parser.parse_args()
    old, new = pathlib.Path(args.old), pathlib.Path(args.new)
    names = sorted({path.name for path in old.iterdir()} | {path.name for path in new.iterdir()})
    for name in names:
        if not (old / name).exists() or not (new / name).exists():
            print(f'{name}: only in {"new" if (new / name).exists() else "old"}')
            continue
        if (old / name).read_bytes() == (new / name).read_bytes():
            print(f'{name}: equal')
            continue
        if name.endswith('.lib'):
            old_arcs, new_arcs = liberty_arcs(old / name), liberty_arcs(new / name)
            changed = []
            for key in sorted(set(old_arcs) | set(new_arcs)):
                if key not in old_arcs or key not in new_arcs or len(old_arcs[key]) != len(new_arcs[key]):
                    changed.append((float('inf'), key))
                    continue
                largest = max(abs(a - b) for a, b in zip(old_arcs[key], new_arcs[key]))
                if largest > 0:
                    changed.append((largest, key))
            changed.sort(reverse=True)
            pins = sorted({key[0] for _, key in changed})
            print(f'{name}: {len(changed)} of {len(new_arcs)} tables differ, on {len(pins)} pins, largest change '
                  f'{changed[0][0] if changed else 0:.4f} ns on {changed[0][1] if changed else "-"}')
            continue
        old_lines = (old / name).read_text(errors='replace').splitlines()
        new_lines = (new / name).read_text(errors='replace').splitlines()
        same = sum(a == b for a, b in zip(old_lines, new_lines))
        print(f'{name}: differs ({len(old_lines)} and {len(new_lines)} lines, {same} equal in place)')


if __name__ == '__main__':
    main()
