#!/usr/bin/env python3
import argparse
import re
import sys

modes = ["func", "shift"]
corners = ["slow", "fast"]
lane_row = re.compile(r"^(\d+)\s+(slow|typ|fast)\s+(-?\d+)\s+(-?[\d.]+) to\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+")
lane_figures = ["skew", "earliest", "latest", "spread", "setup", "hold"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_slacks(path):
    found = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields[:1] != ["slack"]:
                continue
            if len(fields) != 7 or fields[3] != "setup" or fields[5] != "hold":
                fail(f"unparsed line in {path}: {line.strip()}")
            found[fields[1], fields[2]] = (float(fields[4]), float(fields[6]))
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in found:
                fail(f"no slack of {mode} at {corner} in {path}")
    return found


def read_lanes(path):
    found = {}
    with open(path) as source:
        for line in source:
            match = lane_row.match(line)
            if match:
                lane, corner = int(match.group(1)), match.group(2)
                skew = float(match.group(3)) / 1000
                found[lane, corner] = dict(zip(lane_figures, [skew] + [float(match.group(index)) for index in range(4, 9)]))
    if not found or any((lane, corner) not in found for lane, _ in found for corner in corners):
        fail(f"no complete lane table in {path}")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--limit", type=float, default=0.005, help="largest move of a lane figure, ns")
options = parser.parse_args()

slacks = {case: read_slacks(f"{options.folder}/{case}.slack") for case in ("nofill", "fill")}
libraries = {"lanes": "sign-off's libraries", "lanes_kit": "kit's libraries"}
lanes = {(case, suffix): read_lanes(f"{options.folder}/{case}.{suffix}") for case in ("nofill", "fill") for suffix in libraries}

negative = []
print("worst slack in ns, without and with fill")
print(f"{'mode':6s} {'corner':6s} {'setup':>8s} {'filled':>8s} {'change':>8s} {'hold':>8s} {'filled':>8s} {'change':>8s}")
for mode in modes:
    for corner in corners:
        (setup, hold), (setup_fill, hold_fill) = slacks["nofill"][mode, corner], slacks["fill"][mode, corner]
        print(f"{mode:6s} {corner:6s} {setup:8.3f} {setup_fill:8.3f} {setup_fill - setup:+8.3f} "
              f"{hold:8.3f} {hold_fill:8.3f} {hold_fill - hold:+8.3f}")
        if min(setup_fill, hold_fill) < 0:
            negative.append(f"{mode} at {corner}")

moved = []
for suffix, label in libraries.items():
    print()
    print(f"lane figures in ns with the {label}, without fill / with fill; the largest change is in ps")
    print(f"{'lane':4s} {'corner':6s} " + " ".join(f"{name:>15s}" for name in lane_figures) + f" {'change ps':>10s}")
    for lane, corner in sorted(lanes["nofill", suffix]):
        if corner not in corners:
            continue
        before, after = lanes["nofill", suffix][lane, corner], lanes["fill", suffix][lane, corner]
        change = max(abs(after[name] - before[name]) for name in lane_figures)
        cells = " ".join(f"{before[name]:7.3f}/{after[name]:<7.3f}" for name in lane_figures)
        print(f"{lane:<4d} {corner:6s} {cells} {1000 * change:10.1f}")
        if change > options.limit:
            moved.append(f"lane {lane} {corner} ({label})")
print()
if negative:
    fail(f"negative slack with fill: {', '.join(negative)}")
if moved:
    fail(f"lane figures move by more than {1000 * options.limit:.0f} ps with fill: {', '.join(moved)}")
print(f"PASS no lane figure moves by more than {1000 * options.limit:.0f} ps with fill")
