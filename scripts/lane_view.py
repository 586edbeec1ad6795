#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("status", type=int)
    parser.add_argument("output")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--parasitics", required=True)
    options = parser.parse_args()

    lines = open(options.log).read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("lane ") and "verdict" in line), None)
    last = lines[-1].strip() if lines else ""

    # a verdict, or a crash
    # Only a finished table with its closing line is a verdict. A listed miss lets the view be written, and
    # anything else fails the target.
    if start is None:
        sys.exit(f"lane report: no lane table in {options.log} (exit {options.status}, last line {last!r})")
    if options.status == 0 and last == "PASS":
        verdict = "PASS"
    elif options.status == 1 and re.fullmatch(r"FAIL \d+ rows out of budget", last):
        listed = [line for line in open(options.pending) if line.split()[:1] == ["lane_report"]]
        if not listed:
            sys.exit(f"lane report: {last}, and signoff/pending lists no lane_report row")
        verdict = f"{last}, listed in {options.pending}"
    else:
        sys.exit(f"lane report: exit {options.status}, last line {last!r}, which is no verdict")

    with open(options.output, "w") as out:
        out.write("tiadc_cal lane and core clock timing, final layout\n")
        out.write(f"parasitics: {options.parasitics}\n")
        libraries = next((line for line in lines if line.startswith("libraries: ")), None)
        if libraries is None:
            sys.exit(f"lane report: no libraries line in {options.log}")
        out.write(libraries + "\n\n")
        out.write("\n".join(lines[start:]) + "\n\n")
        out.write(f"verdict: {verdict}\n")
    print(f"lane report: {verdict}")


if __name__ == "__main__":
    main()
