#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def supply_pins(def_path):
    """The die and the TopMetal1 shapes of the VDD and VSS pins, as placed, in um."""
    path = Path(def_path)
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        fail(f"no UNITS, DIEAREA or PINS section in {path}")
    scale = float(units.group(1))
    shapes = {}
    for net in ("VDD", "VSS"):
        pin = re.search(rf"^\s*- {net} \+ NET {net} .*?;", pins.group(1), re.M | re.S)
        if not pin:
            fail(f"no {net} pin")
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", pin.group(0))
        if not place:
            fail(f"{net} pin is not placed unrotated")
        x0, y0 = (int(value) for value in place.groups())
        rects = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin.group(0))
        shapes[net] = [[(x0 + int(a)) / scale, (y0 + int(b)) / scale, (x0 + int(c)) / scale, (y0 + int(d)) / scale]
                       for layer, a, b, c, d in rects if layer == "TopMetal1"]
        if not shapes[net]:
            fail(f"{net} has no TopMetal1 shape")
    return [int(value) / scale for value in die.groups()], shapes


def strap_rows(shapes, straps):
    """The chip's straps, the nets alternating from the south with VDD first, at an even pitch over the height that
    the pins of both nets span, each centre on the 10 nm grid so that fill lined up with a channel's edge stays on
    the kit's 5 nm grid."""
    bottom = max(min(shape[1] for shape in shapes[net]) for net in shapes)
    top = min(max(shape[3] for shape in shapes[net]) for net in shapes)
    pitch = (top - bottom) / (2 * straps)
    return pitch, [("VDD" if index % 2 == 0 else "VSS", round(bottom + (index + 0.5) * pitch, 2))
                   for index in range(2 * straps)]


def channels(def_path, straps, width):
    """One channel of the given width around each strap."""
    die, shapes = supply_pins(def_path)
    pitch, rows = strap_rows(shapes, straps)
    if width >= pitch:
        fail(f"channels of {width} um do not fit a pitch of {pitch:.2f} um")
    return die, [(net, round(centre - width / 2, 3), round(centre + width / 2, 3)) for net, centre in rows]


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
