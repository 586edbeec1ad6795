#!/usr/bin/env python3
import argparse
import re
import sys


def scale_value(text, factor):
    return f"{float(text) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nominal")
    parser.add_argument("output")
    parser.add_argument("--scale", type=float, required=True)
    options = parser.parse_args()

    # The flow's timing reads the nominal file under a scaled *C_UNIT. Other readers may take only 1, 10 or 100
    # there, so the delivered file carries the scaled values under *C_UNIT 1 PF.
    section = None
    load = re.compile(r"(\*L\s+)(\S+)")
    with open(options.nominal) as source, open(options.output, "w") as out:
        for line in source:
            fields = line.split()
            if not fields:
                out.write(line)
                continue
            head = fields[0]
            if head == "*C_UNIT":
                if fields[1:] != ["1", "PF"]:
                    sys.exit(f"unexpected {line.strip()} in {options.nominal}")
            elif head == "*D_NET":
                fields[2] = scale_value(fields[2], options.scale)
                line = " ".join(fields) + "\n"
                section = None
            elif head in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
                section = head
            elif section == "*CAP":
                fields[-1] = scale_value(fields[-1], options.scale)
                line = " ".join(fields) + "\n"
            elif section == "*CONN" and "*L" in fields:
                line = load.sub(lambda match: match.group(1) + scale_value(match.group(2), options.scale), line)
            out.write(line)


if __name__ == "__main__":
    main()
