#!/usr/bin/env python3
import argparse
import json
import multiprocessing
import os
import sys

import pya

top_name = "tiadc_cal"
rules_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "python", "sg13g2_pycell_lib",
                          "sg13g2_tech_mod.json")

# layer, GDS number, and the kit's rule names for the global and the window limits
layers = [
    ("Activ", 1, "AFil_g", "AFil_g1", "AFil_g2", "AFil_g3", "AFil_g_w"),
    ("GatPoly", 5, "GFil_g", None, None, None, None),
    ("Metal1", 8, "M1_j", "M1_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal2", 10, "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal3", 30, "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal4", 50, "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal5", 67, "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("TopMetal1", 126, "TM1_c", "TM1_d", None, None, None),
    ("TopMetal2", 134, "TM2_c", "TM2_d", None, None, None),
]

# measured but not judged, because the chip's fill sets its density
chip_layers = {"TopMetal2"}

drawing, mask, filler, slit = 0, 20, 22, 24

layout = None
chip = None


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def starts(low, length, window):
    """Window origins along one side, as the kit's deck steps them: half a window apart, and one more flush with
    the far edge where the steps fall short of it."""
    if length <= window:
        return [low]
    step = window // 2
    found = list(range(low, low + length - window + 1, step))
    if found[-1] + window < low + length:
        found.append(low + length - window)
    return found


def windows(size):
    box = chip.bbox()
    return [pya.Box(x, y, x + size, y + size) & box
            for x in starts(box.left, box.width(), size) for y in starts(box.bottom, box.height(), size)]


def pieces(boxes):
    """The grid that every window edge cuts, so that each piece is measured once and every window is a sum of them."""
    xs = sorted({box.left for box in boxes} | {box.right for box in boxes})
    ys = sorted({box.bottom for box in boxes} | {box.top for box in boxes})
    return [pya.Box(left, bottom, right, top)
            for left, right in zip(xs, xs[1:]) for bottom, top in zip(ys, ys[1:])]


def measure(job):
    number, piece = job
    found = {}
    for datatype in (drawing, filler, mask, slit):
        index = layout.find_layer(number, datatype)
        if index is not None and (datatype != mask or number == 1):
            found[datatype] = pya.Region(pya.RecursiveShapeIterator(layout, layout.top_cell(), index, piece, True))
    material = pya.Region()
    for datatype in (drawing, filler, mask):
        material += found.get(datatype, pya.Region())
    material -= found.get(slit, pya.Region())
    return (material & chip & pya.Region(piece)).area()


def survey(path, rules, threads):
    global layout, chip
    layout = pya.Layout()
    layout.read(path)
    if layout.cell(top_name) is None:
        fail(f"no cell {top_name} in {path}")
    # the chip area is the prBoundary where there is one, and the extent of the layout otherwise
    index = layout.find_layer(189, 0)
    boundary = pya.Region() if index is None else pya.Region(layout.top_cell().begin_shapes_rec(index)).merged()
    chip = boundary if not boundary.is_empty() else pya.Region(layout.top_cell().bbox())

    sizes = {round(rules[window] / layout.dbu) for *_, window in layers if window}
    frames = {size: windows(size) for size in sizes}
    grid = pieces([box for boxes in frames.values() for box in boxes] + [chip.bbox()])
    jobs = [(number, piece) for _, number, *_ in layers for piece in grid]
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        areas = pool.map(measure, jobs, chunksize=4)

    results = []
    for position, (*_, window) in enumerate(layers):
        by_piece = areas[position * len(grid):(position + 1) * len(grid)]
        total = sum(by_piece) / chip.area()
        if not window:
            results.append((total, None, None))
            continue
        ratios = []
        for frame in frames[round(rules[window] / layout.dbu)]:
            covered = sum(area for piece, area in zip(grid, by_piece) if frame.contains(piece.center()))
            ratios.append(covered / (chip & pya.Region(frame)).area())
        results.append((total, min(ratios), max(ratios)))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    with open(rules_file) as source:
        rules = json.load(source)["drc_rules"]
    before = survey(options.before, rules, options.threads)
    after = survey(options.after, rules, options.threads)

    def percent(value):
        return "-" if value is None else f"{100 * value:.1f}"

    def span(low, high):
        if low is None and high is None:
            return "-"
        return f"{percent(rules[low]) if low else '0'} to {percent(rules[high]) if high else '100'}"

    header = ("Layer", "Before", "Window min", "Window max", "After", "Window min", "Window max", "Global limit",
              "Window limit", "Verdict")
    rows = []
    misses = 0
    for (name, _, low, high, window_low, window_high, window), old, new in zip(layers, before, after):
        faults = []
        if low and new[0] < rules[low] or high and new[0] > rules[high]:
            faults.append("global")
        if window and (new[1] < rules[window_low] or new[2] > rules[window_high]):
            faults.append("window")
        if name in chip_layers:
            verdict = "chip's layer, not judged"
        else:
            verdict = "FAIL " + ", ".join(faults) if faults else "pass"
            misses += bool(faults)
        rows.append((name, percent(old[0]), percent(old[1]), percent(old[2]), percent(new[0]), percent(new[1]),
                     percent(new[2]), span(low, high), span(window_low, window_high), verdict))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print(f"density in % of the chip area; windows {rules['MFil_h_w']:.0f} um square, half a window apart")
    print(f"before: {options.before}")
    print(f"after: {options.after}")
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) if column else cell.ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    if misses:
        print(f"FAIL {misses} layers of the block outside the kit's density limits after fill")
        sys.exit(1)
    print(f"PASS every layer of the block within the kit's density limits after fill, {', '.join(sorted(chip_layers))} "
          f"left to the chip")


if __name__ == "__main__":
    main()
