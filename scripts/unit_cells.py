#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
import scan_chains
import simulation

UNITS = {
    "g_lane": "lane receivers",
    "u_align": "lane aligner",
    "u_dither": "dither source",
    "u_correct": "correction",
    "u_equalizer": "equalizer",
    "u_output": "output",
    "u_bus": "passing bus",
    "u_capture": "capture banks",
    "u_correlator": "correlator",
    "u_lms": "LMS update",
    "u_ring": "ring slave",
    "u_core_reset": "core reset synchronizer",
}
MEMORIES = "memories"
CLOCK_TREES = "clock trees"
SHARED = "shared (test, reset and nets between units)"
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
CLOCK_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK"}

parser = argparse.ArgumentParser(description="cells of a flat netlist by top-level unit")
parser.add_argument("netlist", nargs="+", help="flat gate-level netlists, one column each")
args = parser.parse_args()

cells = scan_chains.read_cells()


def unit_of(name):
    head = re.split(r"[.\[$]", name, maxsplit=1)[0]
    return UNITS.get(head)


def nets_of(value):
    value = value.strip()
    if value.startswith("{"):
        return [scan_chains.clean(part) for part in value.strip("{} ").split(",") if part.strip()]
    return [scan_chains.clean(value)] if value else []


def direction(cell, pin):
    if cell.startswith("RM_"):
        return "output" if "DOUT" in pin else "input"
    if cell not in cells or pin not in cells[cell]["pins"]:
        simulation.fail(f"pin {pin} of {cell} is not in the Liberty")
    return cells[cell]["pins"][pin][0]


def count(path):
    path = Path(path)
    if not path.is_file():
        simulation.fail(f"missing netlist {path}")
    instances, aliases = scan_chains.read_netlist(path)
    if not instances:
        simulation.fail(f"no instances read from {path}")

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    # connectivity
    drivers = {}
    loads = {}
    physical = 0
    for name, (cell, pins) in instances.items():
        if PHYSICAL.match(cell):
            physical += 1
            continue
        if not cell.startswith(("sg13g2_", "RM_")):
            simulation.fail(f"unknown cell {cell} ({name})")
        for pin, value in pins.items():
            for net in nets_of(value):
                net = resolve(net)
                if direction(cell, pin) == "output":
                    drivers[net] = name
                else:
                    loads.setdefault(net, []).append((name, pin))

    named = {name: unit_of(name) for name in instances if unit_of(name)}
    fanout = {}
    fanin = {}

    # units that a cell feeds, through cells that belong to no unit by name
    def forward(name):
        if name in fanout:
            return fanout[name]
        fanout[name] = set()
        reached = set()
        cell, pins = instances[name]
        for pin, value in pins.items():
            if direction(cell, pin) != "output":
                continue
            for net in nets_of(value):
                for load, load_pin in loads.get(resolve(net), []):
                    if load in named:
                        reached.add(CLOCK_TREES if load_pin in CLOCK_PINS else named[load])
                    else:
                        reached |= forward(load)
        fanout[name] = reached
        return reached

    # units that feed a cell, likewise
    def backward(name):
        if name in fanin:
            return fanin[name]
        fanin[name] = set()
        reached = set()
        cell, pins = instances[name]
        for pin, value in pins.items():
            if direction(cell, pin) == "output":
                continue
            for net in nets_of(value):
                driver = drivers.get(resolve(net))
                if driver is None:
                    continue
                reached |= {named[driver]} if driver in named else backward(driver)
        fanin[name] = reached
        return reached

    sys.setrecursionlimit(100000)
    totals = Counter()
    registers = Counter()
    for name, (cell, pins) in instances.items():
        if PHYSICAL.match(cell):
            continue
        if cell.startswith("RM_"):
            unit = MEMORIES
        elif name in named:
            unit = named[name]
        else:
            reached = forward(name)
            units = reached - {CLOCK_TREES}
            if reached == {CLOCK_TREES}:
                unit = CLOCK_TREES
            elif len(units) == 1:
                unit = units.pop()
            else:
                sources = backward(name)
                unit = sources.pop() if len(sources) == 1 else SHARED
        totals[unit] += 1
        model = cells.get(cell, {})
        if model.get("flop") or model.get("latch"):
            registers[unit] += 1
    return totals, registers, physical


results = [count(path) for path in args.netlist]
order = list(UNITS.values()) + [CLOCK_TREES, SHARED, MEMORIES]
width = max(len(unit) for unit in order)
print(f"{'unit':{width}}" + "".join(f"  {Path(path).name:>22}" for path in args.netlist))
for unit in order:
    print(f"{unit:{width}}" + "".join(f"  {totals[unit]:>13,} ({registers[unit]:>5,} reg)"
                                      for totals, registers, _ in results))
print(f"{'total':{width}}" + "".join(f"  {sum(totals.values()):>22,}" for totals, _, _ in results))
print(f"{'fill, decap, diodes':{width}}" + "".join(f"  {physical:>22,}" for _, _, physical in results))
