#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys


def scale_value(text, factor):
    return f"{float(text) * factor:.6g}"


def check_run(report, def_file):
    # the sign-off's run must have extracted this very layout, and found every net where it checked that
    run = json.load(open(report))
    digest = hashlib.sha256(open(def_file, "rb").read()).hexdigest()
    if not any(name.endswith(".def") and value == digest for name, value in run.get("inputs", {}).items()):
        sys.exit(f"{report}: the sign-off ran on another layout than {def_file}")
    checks = run.get("checks", {})
    if "parasitics" not in checks and "slack" not in checks:
        sys.exit(f"{report}: a run without the parasitics or slack check")
    if checks.get("parasitics", {}).get("status", "pass") != "pass":
        sys.exit(f"{report}: parasitics check {checks['parasitics'].get('status')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    options = parser.parse_args()

    check_run(options.report, options.def_file)

    # The sign-off writes each corner's capacitance factor as *C_UNIT. Other readers may take only 1, 10 or 100
    # there, so the delivered file carries the scaled values under *C_UNIT 1 PF.
    scale = None
    section = None
    load = re.compile(r"(\*L\s+)(\S+)")
    with open(options.source) as source, open(options.output, "w") as out:
        for line in source:
            fields = line.split()
            if not fields:
                out.write(line)
                continue
            head = fields[0]
            if head == "*C_UNIT":
                if len(fields) != 3 or fields[2] != "PF":
                    sys.exit(f"unexpected {line.strip()} in {options.source}")
                scale = float(fields[1])
                line = "*C_UNIT 1 PF\n"
            elif head in ("*D_NET", "*CONN", "*CAP", "*RES", "*INDUC", "*END") and scale is None:
                sys.exit(f"no *C_UNIT ahead of the nets in {options.source}")
            if head == "*D_NET":
                fields[2] = scale_value(fields[2], scale)
                line = " ".join(fields) + "\n"
                section = None
            elif head in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
                section = head
            elif section == "*CAP":
                fields[-1] = scale_value(fields[-1], scale)
                line = " ".join(fields) + "\n"
            elif section == "*CONN" and "*L" in fields:
                line = load.sub(lambda match: match.group(1) + scale_value(match.group(2), scale), line)
            out.write(line)
    print(f"{options.output}: {options.source} at *C_UNIT {scale:g} PF")


if __name__ == "__main__":
    main()
