#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import json
import sys

RELATIVE = 1e-5


def check_run(report, def_file):
    # the sign-off's run must have extracted this very layout, and found every net where it checked that
    run = json.load(open(report))
    digest = hashlib.sha256(open(def_file, "rb").read()).hexdigest()
    if not any(name.endswith(".def") and value == digest for name, value in run.get("inputs", {}).items()):
        return [f"{report}: the sign-off ran on another layout than {def_file}"]
    checks = run.get("checks", {})
    if "parasitics" not in checks and "slack" not in checks:
        return [f"{report}: a run without the parasitics or slack check"]
    if checks.get("parasitics", {}).get("status", "pass") != "pass":
        return [f"{report}: parasitics check {checks['parasitics'].get('status')}"]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff")
    parser.add_argument("delivered")
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    options = parser.parse_args()

    failures = check_run(options.report, options.def_file)

    # line by line: the delivered file has the sign-off's structure, every capacitance times its *C_UNIT,
    # which the delivered file gives as 1 PF
    section = None
    scale = None
    nets = 0
    values = 0
    count = 0
    with open(options.signoff) as signoff, open(options.delivered) as delivered:
        for count, (expected, seen) in enumerate(itertools.zip_longest(signoff, delivered), 1):
            if expected is None or seen is None:
                failures.append(f"{options.delivered} ends {'late' if expected is None else 'early'}, at line {count}")
                break
            fields, found = expected.split(), seen.split()
            head = fields[0] if fields else ""
            scaled = []
            if head == "*C_UNIT":
                if len(fields) != 3 or fields[2] != "PF":
                    failures.append(f"line {count}: {expected.strip()} in {options.signoff}")
                    break
                scale = float(fields[1])
                if found != ["*C_UNIT", "1", "PF"]:
                    failures.append(f"line {count}: {seen.strip()!r}, not *C_UNIT 1 PF")
                continue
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
            if scaled and scale is None:
                failures.append(f"line {count}: values ahead of *C_UNIT in {options.signoff}")
                break
            if len(fields) != len(found) or any(a != b for index, (a, b) in enumerate(zip(fields, found)) if index not in scaled):
                failures.append(f"line {count}: {seen.strip()!r} for {expected.strip()!r}")
            for index in scaled:
                values += 1
                want = float(fields[index]) * scale
                if abs(float(found[index]) - want) > RELATIVE * abs(want) + 1e-12:
                    failures.append(f"line {count}: {found[index]} for {want:.6g}")
            if len(failures) > 20:
                break

    print(f"{options.delivered}: {nets} nets, {values} capacitances at {scale} times {options.signoff}, {count} lines")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures or nets == 0:
        print(f"FAIL {options.delivered}" + ("" if nets else ": no nets"))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
