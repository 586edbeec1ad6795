#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from tm2_channels import strap_rows, supply_pins  # noqa: E402

parser = argparse.ArgumentParser(description="sign-off configuration that feeds the supply pins at assumed TopMetal2 crossings")
parser.add_argument("def_file", help="final DEF of the block")
parser.add_argument("--straps", type=int, default=6, help="TopMetal2 straps of each net across the block")
parser.add_argument("--out", default="build/ir_crossings.toml", help="configuration to write")
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


if args.straps < 1:
    fail("at least one strap per net")

# supply pins on TopMetal1, and the chip's straps at the rows whose channels the TopMetal2 fill leaves free
# Each strap feeds every pin of its net that it crosses.
die, shapes = supply_pins(args.def_file)
pitch, strap_list = strap_rows(shapes, args.straps)
rows = {net: [centre for strap, centre in strap_list if strap == net] for net in ("VDD", "VSS")}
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
