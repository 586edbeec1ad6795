#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="sign-off configuration that feeds the supply pins at assumed TopMetal2 crossings")
parser.add_argument("def_file", help="final DEF of the block")
parser.add_argument("--straps", type=int, default=6, help="TopMetal2 straps of each net across the block")
parser.add_argument("--out", default="build/ir_crossings.toml", help="configuration to write")
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def supply_pins(def_path):
    """The TopMetal1 shapes of the VDD and VSS pins, as placed, in um."""
    path = Path(def_path)
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not pins:
        fail(f"no UNITS or PINS section in {path}")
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
    return shapes


if args.straps < 1:
    fail("at least one strap per net")

# The chip's grid is not known, so its straps are assumed to run west to east at an even pitch over the height
# that the pins of both nets span, the nets alternating from the south with VDD first. Each strap feeds every pin
# of its net that it crosses.
shapes = supply_pins(args.def_file)
bottom = max(min(shape[1] for shape in shapes[net]) for net in shapes)
top = min(max(shape[3] for shape in shapes[net]) for net in shapes)
pitch = (top - bottom) / (2 * args.straps)
rows = {"VDD": [], "VSS": []}
for index in range(2 * args.straps):
    rows["VDD" if index % 2 == 0 else "VSS"].append(round(bottom + (index + 0.5) * pitch, 2))

points = {}
for net, shape_list in shapes.items():
    points[net] = []
    for y in rows[net]:
        for left, low, right, high in shape_list:
            if low <= y <= high:
                points[net].append(((left + right) / 2, y))
    if len(points[net]) < args.straps:
        fail(f"{net}: only {len(points[net])} crossings")

lines = ['include = "signoff/tiadc_cal.toml"', "", "[power]"]
for net in ("VDD", "VSS"):
    entries = ", ".join(f'["TopMetal1", {x:.3f}, {y:.3f}]' for x, y in points[net])
    lines.append(f"sources.{net} = [{entries}]")
Path(args.out).write_text("\n".join(lines) + "\n")
print(f"{args.out}: {args.straps} straps per net at {2 * pitch:.1f} um, "
      f"{len(points['VDD'])} VDD and {len(points['VSS'])} VSS crossings")
