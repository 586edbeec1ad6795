#!/usr/bin/env python3
import argparse
import itertools
import sys

RELATIVE = 1e-5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nominal")
    parser.add_argument("corner")
    parser.add_argument("--scale", type=float, required=True)
    options = parser.parse_args()

    # line by line: the corner's file has the nominal structure, every capacitance times the scale
    failures = []
    section = None
    nets = 0
    values = 0
    count = 0
    with open(options.nominal) as nominal, open(options.corner) as corner:
        for count, (expected, seen) in enumerate(itertools.zip_longest(nominal, corner), 1):
            if expected is None or seen is None:
                failures.append(f"{options.corner} ends {'late' if expected is None else 'early'}, at line {count}")
                break
            fields, found = expected.split(), seen.split()
            head = fields[0] if fields else ""
            scaled = []
            if head == "*D_NET":
                scaled = [2]
                nets += 1
                section = None
            elif head in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
                section = head
            elif section == "*CAP" and fields:
                scaled = [len(fields) - 1]
            elif section == "*CONN" and "*L" in fields:
                scaled = [fields.index("*L") + 1]
            if head == "*C_UNIT" and fields != ["*C_UNIT", "1", "PF"]:
                failures.append(f"line {count}: {expected.strip()}")
            if len(fields) != len(found) or any(a != b for index, (a, b) in enumerate(zip(fields, found)) if index not in scaled):
                failures.append(f"line {count}: {seen.strip()!r} for {expected.strip()!r}")
            for index in scaled:
                values += 1
                want = float(fields[index]) * options.scale
                if abs(float(found[index]) - want) > RELATIVE * abs(want) + 1e-12:
                    failures.append(f"line {count}: {found[index]} for {want:.6g}")
            if len(failures) > 20:
                break

    print(f"{options.corner}: {nets} nets, {values} capacitances at {options.scale} times nominal, {count} lines")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures or nets == 0:
        print(f"FAIL {options.corner}" + ("" if nets else ": no nets"))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
