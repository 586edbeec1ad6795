#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
CHIP_LAYERS = {"TopVia2": 133, "TopMetal2": 134}
DRAWING, FILLER = 0, 22
PIN, LABEL = 2, 25


def read_lef(path, top):
    tokens = re.findall(r"[^\s;]+|;", re.sub(r"#.*", "", open(path).read()))
    macro = {"size": None, "pins": {}, "obstructions": {}}
    position = tokens.index("MACRO") if "MACRO" in tokens else None
    while position is not None and tokens[position + 1] != top:
        position = tokens.index("MACRO", position + 1) if "MACRO" in tokens[position + 1:] else None
    if position is None:
        sys.exit(f"FAIL no macro {top} in {path}")
    pin = None
    layer = None
    in_obstruction = False
    position += 2
    while position < len(tokens):
        token = tokens[position]
        if token == "END" and tokens[position + 1] == top:
            break
        if token == "SIZE":
            macro["size"] = (float(tokens[position + 1]), float(tokens[position + 3]))
        elif token == "PIN":
            pin = tokens[position + 1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "rects": set()}
            position += 1
        elif token == "END" and pin is not None and tokens[position + 1] == pin:
            pin = None
            position += 1
        elif token == "DIRECTION" and pin:
            macro["pins"][pin]["direction"] = tokens[position + 1]
        elif token == "USE" and pin:
            macro["pins"][pin]["use"] = tokens[position + 1]
        elif token == "OBS":
            in_obstruction = True
        elif token == "END" and in_obstruction and tokens[position + 1] != top:
            in_obstruction = False
        elif token == "LAYER":
            layer = tokens[position + 1]
        elif token == "RECT":
            rect = tuple(round(float(value), 4) for value in tokens[position + 1:position + 5])
            if in_obstruction:
                macro["obstructions"].setdefault(layer, []).append(rect)
            elif pin:
                macro["pins"][pin]["rects"].add((layer,) + rect)
            position += 4
        elif token == "POLYGON":
            sys.exit(f"FAIL polygon in {path}, which this check does not read")
        position += 1
    return macro


def transform(orientation, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orientation]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    section = re.search(r"\nPINS\s+\d+\s*;(.*?)\nEND PINS", text, re.S).group(1)
    pins = {}
    for entry in section.split(";"):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else name
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pin = pins.setdefault(net, {"direction": direction, "use": use, "rects": set()})
        # each + PORT holds its layer shapes and its placement
        for port in re.split(r"\+\s*PORT\b", entry):
            shapes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\S+|\s+DESIGNRULEWIDTH\s+\S+)?"
                                r"\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", port)
            placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", port)
            if shapes and not placed:
                sys.exit(f"FAIL pin {name} has shapes without a placement in {path}")
            for layer, *corners in shapes:
                x1, y1, x2, y2 = (float(value) for value in corners)
                origin_x, origin_y, orientation = float(placed.group(1)), float(placed.group(2)), placed.group(3)
                points = [transform(orientation, x, y) for x, y in ((x1, y1), (x2, y2))]
                xs = sorted(origin_x + point[0] for point in points)
                ys = sorted(origin_y + point[1] for point in points)
                pin["rects"].add((layer,) + tuple(round(value / units, 4) for value in (xs[0], ys[0], xs[1], ys[1])))
    return die, pins


def read_gds(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"FAIL no cell {top} in {path}")
    dbu = layout.dbu
    pins = {}
    unlabelled = []
    for name, number in GDS_LAYERS.items():
        shapes = [shape.box for shape in cell.shapes(layout.layer(number, PIN)).each() if shape.is_box()]
        others = [shape for shape in cell.shapes(layout.layer(number, PIN)).each() if not shape.is_box()]
        if others:
            sys.exit(f"FAIL {len(others)} pin shapes on {name} that are not rectangles")
        labels = [shape.text for shape in cell.shapes(layout.layer(number, LABEL)).each() if shape.is_text()]
        for box in shapes:
            names = {label.string for label in labels if box.contains(label.trans.disp.to_p())}
            rect = (name,) + tuple(round(value * dbu, 4) for value in (box.left, box.bottom, box.right, box.top))
            if len(names) > 1:
                sys.exit(f"FAIL pin shape {rect} carries labels {sorted(names)}")
            if names:
                pins.setdefault(names.pop(), set()).add(rect)
            else:
                unlabelled.append(rect)
    return layout, cell, pins, unlabelled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("gds")
    parser.add_argument("--top", default="tiadc_cal")
    options = parser.parse_args()

    failures = []
    macro = read_lef(options.lef, options.top)
    die, def_pins = read_def(options.def_file)
    layout, cell, gds_pins, unlabelled = read_gds(options.gds, options.top)

    # size
    width, height = die[2] - die[0], die[3] - die[1]
    if die[:2] != [0.0, 0.0]:
        failures.append(f"die starts at {die[:2]}, not at the origin")
    if macro["size"] is None or abs(macro["size"][0] - width) > 1e-3 or abs(macro["size"][1] - height) > 1e-3:
        failures.append(f"LEF size {macro['size']}, die {width:.3f} x {height:.3f}")
    box = cell.dbbox()
    if box.left < die[0] - 1e-3 or box.bottom < die[1] - 1e-3 or box.right > die[2] + 1e-3 or box.top > die[3] + 1e-3:
        failures.append(f"GDS extends to {box}, beyond the die")
    print(f"size: LEF {macro['size'][0]:.3f} x {macro['size'][1]:.3f}, DEF {width:.3f} x {height:.3f}, "
          f"GDS {box.width():.3f} x {box.height():.3f} um")

    # pins: names, directions, layers and shapes in all three
    # The GDS labels each supply net once, and its other straps are pin shapes without a label. Such a shape
    # counts for the supply pin of the LEF that has exactly that rectangle.
    lef_pins = macro["pins"]
    supply = [name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")]
    for rect in unlabelled:
        owners = [name for name in supply if rect in lef_pins[name]["rects"]]
        if len(owners) == 1 and owners[0] in gds_pins:
            gds_pins[owners[0]].add(rect)
        else:
            failures.append(f"GDS pin shape without a supply strap's place or label: {rect}")
    for name in sorted(set(lef_pins) | set(def_pins) | set(gds_pins)):
        places = [where for where, pins in (("LEF", lef_pins), ("DEF", def_pins), ("GDS", gds_pins)) if name not in pins]
        if places:
            failures.append(f"pin {name} missing in {', '.join(places)}")
            continue
        lef, placed, drawn = lef_pins[name]["rects"], def_pins[name]["rects"], gds_pins[name]
        if lef != placed:
            failures.append(f"pin {name}: LEF and DEF shapes differ ({sorted(lef ^ placed)[:2]})")
        if lef != drawn:
            failures.append(f"pin {name}: LEF and GDS shapes differ ({sorted(lef ^ drawn)[:2]})")
        if lef_pins[name]["direction"] != def_pins[name]["direction"]:
            failures.append(f"pin {name}: LEF {lef_pins[name]['direction']}, DEF {def_pins[name]['direction']}")
    signal = [name for name in lef_pins if name not in supply]
    layers = sorted({rect[0] for pin in lef_pins.values() for rect in pin["rects"]})
    print(f"pins: {len(signal)} signal and {len(supply)} supply ({', '.join(sorted(supply))}), "
          f"{sum(len(pin['rects']) for pin in lef_pins.values())} shapes on {', '.join(layers)}")

    # the chip's layers
    # TopVia2 and TopMetal2 belong to the chip: no pin or obstruction in the LEF, and no shape of any datatype,
    # fill included, in the GDS
    counts = {"LEF obstructions": 0, "LEF pin shapes": 0, "GDS shapes": 0}
    for name, number in CHIP_LAYERS.items():
        obstructions = macro["obstructions"].get(name, [])
        if obstructions:
            counts["LEF obstructions"] += len(obstructions)
            failures.append(f"{len(obstructions)} LEF obstructions on {name}, first at {obstructions[0]}")
        pin_shapes = [rect for pin in lef_pins.values() for rect in pin["rects"] if rect[0] == name]
        if pin_shapes:
            counts["LEF pin shapes"] += len(pin_shapes)
            failures.append(f"{len(pin_shapes)} LEF pin shapes on {name}, first at {pin_shapes[0][1:]}")
        for datatype in range(256):
            index = layout.find_layer(number, datatype)
            if index is not None and not cell.bbox(index).empty():
                shapes = db.Region(cell.begin_shapes_rec(index))
                counts["GDS shapes"] += shapes.count()
                failures.append(f"{shapes.count()} GDS shapes on {name} ({number}/{datatype}) within "
                                f"{shapes.bbox().to_dtype(layout.dbu)}")
    print(f"{' and '.join(CHIP_LAYERS)}: {', '.join(f'{count} {what}' for what, count in counts.items())}")

    # every metal of the layout, drawn or fill, under an obstruction or a pin of the abstract
    for name, number in GDS_LAYERS.items():
        if name in CHIP_LAYERS:
            continue
        cover = db.Region()
        for rect in macro["obstructions"].get(name, []):
            cover.insert(db.DBox(*rect).to_itype(layout.dbu))
        for pin in lef_pins.values():
            for rect in pin["rects"]:
                if rect[0] == name:
                    cover.insert(db.DBox(*rect[1:]).to_itype(layout.dbu))
        for datatype in (DRAWING, FILLER):
            index = layout.find_layer(number, datatype)
            if index is None or cell.bbox(index).empty():
                continue
            open_area = db.Region(cell.bbox(index)) - cover
            if not open_area.is_empty():
                open_area = db.Region(cell.begin_shapes_rec(index)) - cover
            if not open_area.is_empty():
                failures.append(f"{name}/{datatype}: {open_area.area() * layout.dbu ** 2:.1f} um2 of the layout outside the "
                                f"obstructions, first at {open_area.bbox().to_dtype(layout.dbu)}")
    print(f"obstructions on {', '.join(sorted(macro['obstructions']))}")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {len(failures)} findings")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
