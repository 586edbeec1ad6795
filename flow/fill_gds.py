#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import re
import sys
import tempfile
import time

import pya

platform = os.environ["PLATFORM_DIR"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
top_name = "tiadc_cal"

# GDS layer numbers of the kit, with the datatypes for drawing, pins and filler
numbers = {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Metal2": 10, "TRANS": 26, "Metal3": 30, "NWell": 31,
           "nBuLay": 32, "PWell": 46, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
drawing, pin, filler, block = 0, 2, 22, 21


class FillLayer:
    def __init__(self, name, tiles, gap, clearance, target):
        self.name = name
        self.tiles = tiles
        self.gap = gap
        self.clearance = clearance
        self.target = target


# Tiles are tried from the largest down, each into what the larger ones left. The gap between tiles starts at the
# rule's least spacing plus a little and widens until the layer's density comes down to its target, so that the
# upper metals get no more fill than they need. Activ and Metal1 cannot reach their targets and take the densest fill.
# The tiles of Metal1 are 2.0 um high so that one row fits between the rails of a row of filler cells.
# GatPoly has no fill. The cells keep it above the kit's floor of 15%, and the free places outside them go to Activ,
# which is short of its own floor without fill. TopMetal2 belongs to the chip, so the block draws no fill there and
# leaves the layer's density to the chip's fill.
layer_settings = [
    FillLayer("Activ", [(4.9, 4.9), (4.9, 2.0), (2.0, 2.0), (1.2, 1.2)], 0.45, 0.42, 0.45),
    FillLayer("Metal1", [(4.9, 4.9), (4.9, 2.0), (2.0, 2.0), (4.9, 1.2), (1.2, 1.2)], 0.45, 0.42, 0.45),
    FillLayer("Metal2", [(4.9, 4.9), (4.9, 2.0), (2.0, 2.0), (4.9, 1.2), (1.2, 1.2)], 0.45, 0.42, 0.42),
    FillLayer("Metal3", [(4.9, 4.9), (4.9, 2.0), (2.0, 2.0), (4.9, 1.2), (1.2, 1.2)], 0.45, 0.42, 0.42),
    FillLayer("Metal4", [(4.9, 4.9), (4.9, 2.0), (2.0, 2.0), (4.9, 1.2), (1.2, 1.2)], 0.45, 0.42, 0.42),
    FillLayer("Metal5", [(4.9, 4.9), (4.9, 2.0), (2.0, 2.0)], 0.45, 1.0, 0.42),
    FillLayer("TopMetal1", [(9.8, 9.8), (9.8, 5.5), (5.5, 5.5)], 3.0, 3.0, 0.35),
]


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def lef_view(name):
    local = os.path.join(platform, "lef", f"{name}.lef")
    return local if os.path.exists(local) else os.path.join(kit, "sg13g2_sram", "lef", f"{name}.lef")


def read_lef_macros(path, macros):
    name = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
                macros[name] = {"class": None, "size": None}
            elif name and len(fields) >= 2 and fields[0] == "CLASS":
                macros[name]["class"] = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE":
                macros[name]["size"] = (float(fields[1]), float(fields[3]))


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components with their places, the die, and each net's connections, from the DEF text."""
    design = {"components": {}, "nets": {}, "units": 1000, "die": None}
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] == "UNITS":
                    design["units"] = int(fields[3])
                elif fields[0] == "DIEAREA":
                    numbers_in = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers_in[:4]
                elif fields[0] in ("COMPONENTS", "NETS"):
                    section = fields[0]
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(words))
                if match:
                    design["components"][unescape(words[1])] = (words[2], int(match.group(1)), int(match.group(2)),
                                                                 match.group(3))
            else:
                head = " ".join(words).split("+")[0]
                design["nets"][unescape(words[1])] = [(unescape(instance), pin_name)
                                                      for instance, pin_name in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if design["die"] is None:
        fail(f"no DIEAREA in {path}")
    return design


def component_box(design, macros, name):
    master, x, y, orient = design["components"][name]
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return pya.Box(x, y, x + round(width * units), y + round(height * units))


def lane_selection(design):
    """Nets and cells of each lane's capture branch and data path, found by name and connection."""
    nets = design["nets"]
    components = design["components"]
    pins = {}
    for net, ends in nets.items():
        for instance, pin_name in ends:
            if instance == "PIN":
                pins[pin_name] = net
    users = {}
    for net, ends in nets.items():
        for instance, _ in ends:
            users.setdefault(instance, []).append(net)

    lanes = sorted({int(match.group(1)) for match in (re.fullmatch(r"lane(\d+)_clk", port) for port in pins) if match})
    if not lanes:
        fail("no lane clock ports in the DEF")
    selected_nets = set()
    selected_cells = set()
    for lane in lanes:
        capture_nets = {net for net in nets if re.fullmatch(rf"lane{lane}_capture.*", net)}
        capture_cells = {cell for cell in components if re.fullmatch(rf"lane{lane}_capture_(leaf|delay).*", cell)}
        if not capture_nets or not capture_cells:
            fail(f"lane {lane}: no capture branch nets or cells")
        selected_nets |= capture_nets
        selected_cells |= capture_cells

        ports = [port for port in pins if re.fullmatch(rf"lane{lane}_(data.*|frame|clk)", port)]
        selected_nets |= {pins[port] for port in ports}
        flop = re.compile(rf"g_lane\[{lane}\]\.u_lane\.capture_word.*")
        data_ports = [port for port in ports if not port.endswith("_clk")]

        # from each data pin through buffers to the capture flop it feeds
        for port in data_ports:
            frontier = [pins[port]]
            seen = set(frontier)
            reached = False
            for _ in range(8):
                following = []
                for net in frontier:
                    for instance, pin_name in nets[net]:
                        if instance == "PIN":
                            continue
                        if flop.fullmatch(instance):
                            reached = True
                            selected_cells.add(instance)
                            continue
                        master = components[instance][0]
                        if not re.match(r"sg13g2_(buf|dlygate|dlyb)", master):
                            continue
                        selected_cells.add(instance)
                        for onward in users[instance]:
                            if onward not in seen:
                                seen.add(onward)
                                following.append(onward)
                frontier = following
            if not reached:
                fail(f"{port} reaches no capture flop of lane {lane} through buffers")
            selected_nets |= seen
    selected_nets -= {"VDD", "VSS"}
    return lanes, selected_nets, selected_cells


def net_shapes(def_path, wanted):
    """The routing, vias and pins of the wanted nets, by layer number, read from the DEF with net names."""
    options = pya.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lefdef.read_lef_with_def = False
    lefdef.produce_net_names = True
    lefdef.net_property_name = 1
    layout = pya.Layout()
    layout.read(def_path, options)
    top = layout.cell(top_name)
    shapes = {name: pya.Region() for name in metals}
    found = set()
    for name in metals:
        for datatype in (drawing, pin):
            index = layout.find_layer(numbers[name], datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                net = shape.property(1)
                if net is not None and unescape(str(net)) in wanted:
                    found.add(unescape(str(net)))
                    shapes[name].insert(shape.polygon)
    for instance in top.each_inst():
        net = instance.property(1)
        if net is None or unescape(str(net)) not in wanted:
            continue
        found.add(unescape(str(net)))
        for name in metals:
            index = layout.find_layer(numbers[name], drawing)
            if index is not None:
                box = instance.cell.bbox_per_layer(index)
                if not box.empty():
                    shapes[name].insert(box.transformed(instance.cplx_trans))
    missing = wanted - found
    if missing:
        fail(f"{len(missing)} lane nets have no shapes in the DEF, such as {sorted(missing)[0]}")
    return shapes


# state shared with the workers, which are forked
source = None
store = None
work = None
die = None
keepouts = {}
cell_outlines = None
macro_outlines = {}


def micron(value):
    return round(value / source.dbu)


def layer_region(name, datatype=drawing, near=None):
    index = source.find_layer(numbers[name], datatype)
    if index is None:
        return pya.Region()
    if near is None:
        return pya.Region(source.top_cell().begin_shapes_rec(index), store)
    return pya.Region(pya.RecursiveShapeIterator(source, source.top_cell(), index, near, True))


def allowed_region(settings):
    name = settings.name
    inside = die.sized(-micron(settings.clearance))
    if name == "Activ":
        # no device layer over a cell, so only the shapes next to the free area count
        free = inside - cell_outlines
        near = free.sized(micron(2.0))
        blocked = (layer_region(name, drawing, near) + layer_region(name, pin, near)).sized(micron(settings.clearance))
        # the kit's spacing of Activ filler to gates and contacts, to well and buried layer edges, and to PWell:block
        blocked += (layer_region("GatPoly", drawing, near) + layer_region("Cont", drawing, near)).sized(micron(1.1))
        for well, distance in (("NWell", 1.0), ("nBuLay", 1.0)):
            edges = layer_region(well, drawing, near)
            blocked += edges.sized(micron(distance)) - edges.sized(-micron(distance))
        pwell_block = layer_region("PWell", block, near)
        blocked += pwell_block.sized(micron(1.5)) - pwell_block.sized(-micron(1.5))
        blocked += layer_region("TRANS", drawing, near).sized(micron(1.1))
        allowed = free - blocked
    else:
        blocked = (layer_region(name) + layer_region(name, pin)).sized(micron(settings.clearance))
        blocked += layer_region("TRANS").sized(micron(4.9 if name.startswith("Top") else 1.0))
        for extra in (keepouts, macro_outlines):
            if name in extra:
                blocked += extra[name]
        allowed = inside - blocked
    allowed.flatten()
    return allowed


def fill_once(allowed, settings, gap, number):
    layout = pya.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell(top_name)
    target_layer = layout.layer(number, filler)
    step = micron(gap)
    patterns = []
    for width, height in settings.tiles:
        cell = layout.create_cell(f"{settings.name}_{width}x{height}")
        tile = pya.Box(0, 0, micron(width), micron(height))
        cell.shapes(target_layer).insert(tile)
        patterns.append((cell.cell_index(), tile, pya.Vector(tile.width() + step, 0), pya.Vector(0, tile.height() + step)))

    # Each polygon aligns the pattern to itself, which fits a row of tiles between the rails of filler cells.
    # The pieces of one area can touch, so tiles from two of them that come closer than the gap are dropped below.
    for polygon in allowed.each():
        remaining = pya.Region(polygon)
        for index, tile, row_step, column_step in patterns:
            if remaining.is_empty():
                break
            left = pya.Region()
            top.fill_region(remaining, index, tile, row_step, column_step, None, left, pya.Vector(step, step), None)
            remaining = left
    top.flatten(True)
    for index, *_ in patterns:
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)

    tiles = pya.Region(top.shapes(target_layer))
    tiles.merged_semantics = False
    sizes = {(micron(width) + step - 2, micron(height) + step - 2) for width, height in settings.tiles}
    grown = tiles.sized(step // 2 - 1).merged()
    crowded = pya.Region([polygon for polygon in grown.each()
                          if not (polygon.is_box() and (polygon.bbox().width(), polygon.bbox().height()) in sizes)])
    if not crowded.is_empty():
        kept = tiles.not_interacting(crowded)
        top.shapes(target_layer).clear()
        top.shapes(target_layer).insert(kept)
    return layout, pya.Region(top.shapes(target_layer)).area() * source.dbu ** 2


def fill_layer(settings):
    started = time.time()
    allowed = allowed_region(settings)
    die_area = die.area() * source.dbu ** 2
    existing = layer_region(settings.name).merged().area() * source.dbu ** 2 / die_area
    if existing >= settings.target:
        return settings.name, None, existing, existing, None, time.time() - started

    # The densest fill comes first. Where it gives more than the target asks, the gap widens, by the ratio of the
    # areas and then by halves, and the sparsest fill that still meets the target is kept.
    wanted = (settings.target - existing) * die_area
    width, height = settings.tiles[0]
    gap = settings.gap
    layout, area = fill_once(allowed, settings, gap, numbers[settings.name])
    best = (layout, area, gap)
    denser, sparser = gap, None
    for _ in range(4):
        if best[1] <= wanted * 1.08:
            break
        if sparser is None:
            pitch = ((width + denser) * (height + denser) * best[1] / wanted) ** 0.5
            gap = max(denser + 0.05, pitch - (width + height) / 2)
        else:
            gap = (denser + sparser) / 2
        gap = round(gap / 0.05) * 0.05
        layout, area = fill_once(allowed, settings, gap, numbers[settings.name])
        if area >= wanted:
            best = (layout, area, gap)
            denser = gap
        else:
            sparser = gap
    layout, area, gap = best
    path = os.path.join(work, f"{settings.name}.oas")
    layout.write(path)
    return settings.name, path, existing, existing + area / die_area, gap, time.time() - started


def main():
    global source, die, cell_outlines, store, work

    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("out")
    parser.add_argument("--keepout", type=float, default=10.0, help="margin around the lane nets and cells, um")
    parser.add_argument("--keepout-layers", type=int, default=2, help="metal layers above and below the lane nets kept clear")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    started = time.time()

    design = read_def(options.def_file)
    macros = {}
    read_lef_macros(os.path.join(platform, "lef", "sg13g2_stdcell.lef"), macros)
    for master in {component[0] for component in design["components"].values()} - set(macros):
        read_lef_macros(lef_view(master), macros)
    unknown = {component[0] for component in design["components"].values()} - set(macros)
    if unknown:
        fail(f"no LEF macro for {sorted(unknown)[0]}")

    source = pya.Layout()
    source.read(options.gds)
    if source.cell(top_name) is None:
        fail(f"no cell {top_name} in {options.gds}")
    store = pya.DeepShapeStore()
    if abs(design["units"] * source.dbu - 1) > 1e-9:
        fail(f"DEF units of {design['units']} per um and a GDS unit of {source.dbu} um")
    die = pya.Region(pya.Box(*design["die"]))
    if source.top_cell().bbox() != die.bbox():
        fail(f"the GDS spans {source.top_cell().bbox()}, the DEF's die {die.bbox()}")

    # outlines of every placed cell, and of each memory on the layers its layout uses
    cell_outlines = pya.Region()
    for name in design["components"]:
        cell_outlines.insert(component_box(design, macros, name))
    cell_outlines.merge()
    for name, (master, *_) in design["components"].items():
        if macros[master]["class"] != "BLOCK":
            continue
        view = source.cell(master)
        if view is None:
            fail(f"memory {master} has no layout in {options.gds}")
        for layer in metals:
            index = source.find_layer(numbers[layer], drawing)
            if index is not None and not view.bbox_per_layer(index).empty():
                macro_outlines.setdefault(layer, pya.Region()).insert(component_box(design, macros, name))

    # lane keep-out: the nets' shapes on their own layer and on the given number of layers above and below, and the
    # cells on Metal1 and Metal2, each grown by the margin
    lanes, lane_nets, lane_cells = lane_selection(design)
    shapes = net_shapes(options.def_file, lane_nets)
    margin = micron(options.keepout)
    for position, layer in enumerate(metals):
        region = pya.Region()
        for neighbour in metals[max(0, position - options.keepout_layers):position + options.keepout_layers + 1]:
            region += shapes[neighbour]
        keepouts[layer] = region.sized(margin)
    cells = pya.Region([component_box(design, macros, name) for name in lane_cells]).sized(margin)
    keepouts["Metal1"] += cells
    keepouts["Metal2"] += cells
    print(f"lanes {', '.join(map(str, lanes))}: {len(lane_nets)} nets and {len(lane_cells)} cells kept {options.keepout} um "
          f"clear of fill on their layers and {options.keepout_layers} above and below")

    with tempfile.TemporaryDirectory() as folder:
        work = folder
        with multiprocessing.get_context("fork").Pool(options.threads) as pool:
            results = pool.map(fill_layer, layer_settings, chunksize=1)

        print(f"{'layer':10s} {'before %':>9s} {'after %':>8s} {'gap um':>7s} {'seconds':>8s}")
        for name, path, before, after, gap, seconds in results:
            gap_text = "-" if gap is None else f"{gap:.2f}"
            print(f"{name:10s} {100 * before:9.2f} {100 * after:8.2f} {gap_text:>7s} {seconds:8.0f}")
            if path:
                source.read(path)
    if len(source.top_cells()) != 1:
        fail(f"the fill left {len(source.top_cells())} top cells")

    # every fill shape on the kit's manufacturing grid of 5 nm
    grid = micron(0.005)
    for settings in layer_settings:
        index = source.find_layer(numbers[settings.name], filler)
        if index is None:
            continue
        off_grid = pya.Region(source.top_cell().begin_shapes_rec(index)).grid_check(grid, grid)
        if not off_grid.is_empty():
            fail(f"{off_grid.count()} corners of {settings.name} fill off the 5 nm grid, first at {off_grid.bbox()}")
    source.write(options.out)
    print(f"wrote {options.out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
