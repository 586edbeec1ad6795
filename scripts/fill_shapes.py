#!/usr/bin/env python3
import argparse
import sys

import pya

# routing layers whose fill the extraction sees, by name in the technology LEF and GDS number
layers = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126)]
filler = 22

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
options = parser.parse_args()

layout = pya.Layout()
layout.read(options.gds)
top = layout.top_cell()
count = 0
with open(options.out, "w") as out:
    for name, number in layers:
        index = layout.find_layer(number, filler)
        if index is None:
            continue
        tiles = pya.Region(top.begin_shapes_rec(index))
        tiles.merged_semantics = False
        for polygon in tiles.each():
            if not polygon.is_box():
                sys.exit(f"FAIL {name} fill shape {polygon} is not a box")
            box = polygon.bbox()
            out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            count += 1
if count == 0:
    sys.exit(f"FAIL no fill on {', '.join(name for name, _ in layers)} in {options.gds}")
print(f"wrote {count} fill boxes to {options.out}")
