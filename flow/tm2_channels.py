#!/usr/bin/env python3
"""TopMetal2 channels over the block for the chip's supply straps, from the TopMetal1 supply pins of the DEF."""
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def supply_extent(text, scale):
    """Lowest top and highest bottom of the TopMetal1 pin shapes of VDD and VSS, and the die, in um."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not die or not pins:
        fail("no DIEAREA or PINS section")
    spans = {}
    for net in ("VDD", "VSS"):
        pin = re.search(rf"^\s*- {net} \+ NET {net} .*?;", pins.group(1), re.M | re.S)
        if not pin:
            fail(f"no {net} pin")
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", pin.group(0))
        if not place:
            fail(f"{net} pin is not placed unrotated")
        y0 = int(place.group(2))
        rects = [(y0 + int(b), y0 + int(d)) for layer, a, b, c, d
                 in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin.group(0))
                 if layer == "TopMetal1"]
        if not rects:
            fail(f"{net} has no TopMetal1 shape")
        spans[net] = (min(low for low, _ in rects) / scale, max(high for _, high in rects) / scale)
    bottom = max(span[0] for span in spans.values())
    top = min(span[1] for span in spans.values())
    return [int(value) / scale for value in die.groups()], bottom, top


def channels(def_path, straps, width):
    """One channel for each strap, the nets alternating from the south with VDD first, at an even pitch over the
    height of the pins."""
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"no UNITS in {def_path}")
    die, bottom, top = supply_extent(text, float(units.group(1)))
    pitch = (top - bottom) / (2 * straps)
    if width >= pitch:
        fail(f"channels of {width} um do not fit a pitch of {pitch:.2f} um")
    rows = []
    for index in range(2 * straps):
        # on the 10 nm grid, so that the fill that lines up with the channel's edges stays on the kit's 5 nm grid
        centre = round(bottom + (index + 0.5) * pitch, 2)
        rows.append(("VDD" if index % 2 == 0 else "VSS", round(centre - width / 2, 3), round(centre + width / 2, 3)))
    return die, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--straps", type=int, default=6, help="chip straps of each net across the block")
    parser.add_argument("--width", type=float, default=30.0, help="channel width, um, a multiple of 0.01")
    options = parser.parse_args()
    die, rows = channels(options.def_file, options.straps, options.width)
    with open(options.out, "w") as out:
        out.write(f"# TopMetal2 channels for the chip's straps, written by flow/tm2_channels.py from {options.def_file}\n")
        out.write(f"# die {' '.join(f'{value:g}' for value in die)}\n")
        for net, low, high in rows:
            out.write(f"{net} {low:.3f} {high:.3f}\n")
    print(f"{len(rows)} TopMetal2 channels of {options.width:g} um, centres "
          f"{', '.join(f'{(low + high) / 2:.2f}' for _, low, high in rows)} um")


if __name__ == "__main__":
    main()
