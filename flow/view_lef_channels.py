#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_channels(path):
    die = None
    rows = []
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if fields[:2] == ["#", "die"]:
                die = [float(value) for value in fields[2:6]]
            elif fields and not fields[0].startswith("#"):
                if len(fields) != 3 or fields[0] not in ("VDD", "VSS"):
                    fail(f"unreadable channel line in {path}: {line.rstrip()}")
                rows.append((float(fields[1]), float(fields[2])))
    if die is None or not rows:
        fail(f"no die or no channels in {path}")
    return die, sorted(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("channels")
    options = parser.parse_args()
    die, rows = read_channels(options.channels)
    text = open(options.lef).read()
    if "LAYER TopMetal2 ;" in text:
        fail(f"{options.lef} already has shapes on TopMetal2")

    # the bands between channels, over the whole width
    bands = []
    bottom = die[1]
    for low, high in rows:
        if low > bottom:
            bands.append((bottom, low))
        bottom = high
    if die[3] > bottom:
        bands.append((bottom, die[3]))
    lines = ["    LAYER TopMetal2 ;"] + [f"     RECT  {die[0]:.3f} {low:.3f} {die[2]:.3f} {high:.3f} ;" for low, high in bands]

    # into the obstruction section of the block
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not match:
        fail(f"no OBS section in {options.lef}")
    text = text[:match.end(1)] + "\n".join(lines) + "\n" + text[match.end(1):]
    with open(options.lef, "w") as out:
        out.write(text)
    print(f"{options.lef}: {len(bands)} TopMetal2 obstructions between {len(rows)} channels")


if __name__ == "__main__":
    main()
