#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
import scan_chains
import simulation

CLOCKS = ["core_clk", "lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "ring_clk"]
UNITS = [f"g_lane[{lane}]" for lane in range(4)] + [
    "u_align", "u_dither", "u_correct", "u_equalizer", "u_output", "u_capture", "u_correlator", "u_lms", "u_ring",
    "u_bus", "u_core_reset"]
GROUPS = ["clock", "sequential", "combinational", "macro"]
COMPONENTS = ["internal", "switching", "leakage", "total"]
CLOCK_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK"}
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
CONSTANT = re.compile(r"^\d*'[bBhHdDoO]")
REPAIR = re.compile(r"(hold|rebuffer|remap|fanout|load_slew|max_cap|split|wire)\d+$")
TYPICAL_LIBERTY = simulation.KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"

CAUSES = [
    "clock trees",
    "lane capture branches",
    "hold into the memories",
    "hold on scan paths",
    "hold at ports",
    "hold on crossings",
    "hold elsewhere",
    "setup repair",
    "slew, fanout and capacitance repair",
    "port buffers",
    "reset trees",
    "scan stitching",
    "tie cells",
    "antenna, filler and tap",
]
RECOGNITION = {
    "clock trees": "clkbuf_* from the tree builder, and lane*_fifo_head* (the lane FIFO branch heads)",
    "lane capture branches": "lane*_capture_* (the inverters of the lane capture branches)",
    "hold into the memories": "hold* whose chain of added buffers ends on a memory pin",
    "hold on scan paths": "hold* whose chain runs from a register Q to scan data pins (SCD, lock-up latch D) only",
    "hold at ports": "other hold* whose chain starts at an input port or its buffer, or feeds output ports only",
    "hold on crossings": "other hold* whose chain starts at a register of one clock and ends at one of another",
    "hold elsewhere": "the remaining hold*",
    "setup repair": "rebuffer*, split* and remap* from setup repair (remap* stand for logic that it rebuilt)",
    "slew, fanout and capacitance repair": "fanout*, load_slew*, max_cap* and wire* from design repair",
    "port buffers": "input* and output* at the pins",
    "reset trees": "reset_tree_*",
    "scan stitching": "scan_lockup_*, scan_tie_* and scan_out_gate_*",
    "tie cells": "tie cells named after the memory whose constant pins they drive",
    "antenna, filler and tap": "fill, decap, tap and antenna cells (ANTENNA_*, FILLER_*)",
}


# libraries
def read_areas(path):
    path = Path(path)
    if not path.is_file():
        simulation.fail(f"missing Liberty {path}")
    areas = {}
    name = None
    for line in path.read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            name = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
        if match and name and name not in areas:
            areas[name] = float(match.group(1))
    if not areas:
        simulation.fail(f"no cell areas in {path}")
    return areas


def cell_area(areas, cell):
    if cell not in areas:
        simulation.fail(f"no area for {cell} in {TYPICAL_LIBERTY}")
    return areas[cell]


# netlist
def nets_of(value):
    value = value.strip()
    parts = value.strip("{} \n").split(",") if value.startswith("{") else [value]
    nets = []
    for part in parts:
        part = part.strip()
        if part and not CONSTANT.match(part):
            nets.append(scan_chains.clean(part))
    return nets


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head in UNITS else None


class Design:
    def __init__(self, path, cells):
        path = Path(path)
        if not path.is_file():
            simulation.fail(f"missing netlist {path}")
        self.path = path
        self.cells = cells
        self.instances, aliases = scan_chains.read_netlist(path)
        if not self.instances:
            simulation.fail(f"no instances read from {path}")

        def resolve(net):
            while net in aliases:
                net = aliases[net]
            return net

        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.physical = set()
        for name, (cell, pins) in self.instances.items():
            if PHYSICAL.match(cell):
                self.physical.add(name)
                continue
            if not cell.startswith(("sg13g2_", "RM_")):
                simulation.fail(f"unknown cell {cell} ({name}) in {path}")
            for pin, value in pins.items():
                output = self.direction(cell, pin) == "output"
                for net in nets_of(value):
                    net = resolve(net)
                    if output:
                        self.drivers[net] = (name, pin)
                        self.outputs[name].append((pin, net))
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append((pin, net))
        self.trace_clocks()

    def direction(self, cell, pin):
        if cell.startswith("RM_"):
            return "output" if "DOUT" in pin else "input"
        if cell not in self.cells or pin not in self.cells[cell]["pins"]:
            simulation.fail(f"pin {pin} of {cell} is not in the Liberty")
        return self.cells[cell]["pins"][pin][0]

    def cell(self, name):
        return self.instances[name][0]

    def is_macro(self, name):
        return self.cell(name).startswith("RM_")

    def is_gate(self, name):
        return "GCLK" in self.instances[name][1]

    def is_register(self, name):
        model = self.cells.get(self.cell(name), {})
        return bool(model.get("flop") or model.get("latch"))

    def is_sink(self, name):
        return self.is_macro(name) or self.is_register(name)

    # The clocks run from their ports through every cell up to register and memory clock pins, and through a
    # clock gate from CLK to GCLK only, as the timer propagates them.
    def trace_clocks(self):
        self.clock_cells = defaultdict(set)
        self.sink_clocks = defaultdict(set)
        self.gate_clocks = defaultdict(set)
        for clock in CLOCKS:
            if clock not in self.loads:
                simulation.fail(f"clock port {clock} drives nothing in {self.path}")

            def follow(name, pin):
                if self.is_sink(name):
                    if pin in CLOCK_PINS:
                        self.sink_clocks[name].add(clock)
                    return False
                if self.is_gate(name):
                    if pin != "CLK":
                        return False
                    self.gate_clocks[name].add(clock)
                self.clock_cells[name].add(clock)
                return True

            self.walk([clock], follow)

    # forward from these nets to every load, and on through each load for which follow(load, pin) is true
    def walk(self, nets, follow):
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if follow(name, pin):
                    pending.extend(net for _, net in self.outputs[name])

    def group(self, name):
        if self.is_macro(name):
            return "macro"
        if name in self.clock_cells:
            return "clock"
        if self.is_register(name) or self.is_gate(name):
            return "sequential"
        return "combinational"

    def clocks_of_sink(self, name):
        return self.sink_clocks.get(name) or self.gate_clocks.get(name) or set()

    # registers and memories that a cell feeds through logic, by data pins (every pin but the clock)
    def endpoints(self):
        memo = {}

        def visit(name):
            if name in memo:
                return memo[name]
            memo[name] = frozenset()
            reached = set()
            for _, net in self.outputs[name]:
                for load, pin in self.loads.get(net, []):
                    if self.is_sink(load) or self.is_gate(load):
                        if pin not in CLOCK_PINS and not (self.is_gate(load) and pin == "CLK"):
                            reached.add(load)
                    elif load not in self.clock_cells:
                        reached |= visit(load)
            memo[name] = frozenset(reached)
            return memo[name]

        sys.setrecursionlimit(200000)
        for name in self.instances:
            if name not in self.physical and not self.is_sink(name) and name not in self.clock_cells:
                visit(name)
        return memo

    # registers and memories that drive a cell through logic
    def startpoints(self):
        memo = {}

        def visit(name):
            if name in memo:
                return memo[name]
            memo[name] = frozenset()
            reached = set()
            for _, net in self.inputs[name]:
                driver = self.drivers.get(net)
                if driver is None:
                    continue
                source = driver[0]
                if self.is_sink(source) or self.is_gate(source):
                    reached.add(source)
                elif source not in self.clock_cells:
                    reached |= visit(source)
            memo[name] = frozenset(reached)
            return memo[name]

        return visit

    # units by name, and by the named cells that a cell feeds or, failing that, is fed by
    def units(self, fallback):
        named = {name: unit_of(name) for name in self.instances if unit_of(name)}
        forward_memo = {}
        backward_memo = {}

        def forward(name):
            if name in forward_memo:
                return forward_memo[name]
            forward_memo[name] = set()
            reached = set()
            for _, net in self.outputs[name]:
                for load, _ in self.loads.get(net, []):
                    reached |= {named[load]} if load in named else forward(load)
            forward_memo[name] = reached
            return reached

        def backward(name):
            if name in backward_memo:
                return backward_memo[name]
            backward_memo[name] = set()
            reached = set()
            for _, net in self.inputs[name]:
                driver = self.drivers.get(net)
                if driver:
                    reached |= {named[driver[0]]} if driver[0] in named else backward(driver[0])
            backward_memo[name] = reached
            return reached

        result = {}
        for name in self.instances:
            if name in named:
                result[name] = named[name]
            elif name in self.physical:
                result[name] = "(fill, tap and antenna cells)"
            else:
                reached = forward(name)
                if len(reached) != 1:
                    reached = backward(name)
                result[name] = next(iter(reached)) if len(reached) == 1 else f"(shared {fallback(name)})"
        return result


# sign-off figures
def read_power(path):
    path = Path(path)
    if not path.is_file():
        simulation.fail(f"missing power table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        simulation.fail(f"unexpected header in {path}")
    power = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            simulation.fail(f"unparsed line in {path}: {line[:80]}")
        try:
            values = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            simulation.fail(f"unparsed line in {path}: {line[:80]}")
        power[fields[0]] = (fields[1], dict(zip(COMPONENTS, values)))
    if not power:
        simulation.fail(f"no instances in {path}")
    return power


def read_activity(path):
    path = Path(path)
    if not path.is_file():
        simulation.fail(f"missing activity {path}")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in path.read_text().splitlines():
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            simulation.fail(f"unparsed line in {path}: {line[:80]}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        simulation.fail(f"no activity in {path}")
    return activity


def register_stem(name):
    return re.sub(r"(\[\d+\])+$", "", name.split("$", 1)[0])


def add(table, key, figures, weight=1.0):
    for component in COMPONENTS:
        table[key][component] += figures[component] * weight


def print_table(title, rows, keys, label, extra=None, total=True):
    print(title)
    width = max([len(label)] + [len(str(key)) for key in keys]) + 2
    header = f"{label:{width}}" + "".join(f"{name:>12}" for name in COMPONENTS) + f"{'share':>8}"
    if extra:
        header += "".join(f"{name:>15}" for name in extra[0])
    print(header)
    whole = sum(rows[key]["total"] for key in keys)
    for key in keys:
        line = f"{str(key):{width}}" + "".join(f"{rows[key][name]:12.3f}" for name in COMPONENTS)
        line += f"{100 * rows[key]['total'] / whole if whole else 0:7.1f}%"
        if extra:
            line += "".join(f"{value:>15}" for value in extra[1](key))
        print(line)
    if total:
        print(f"{'total':{width}}" + "".join(f"{sum(rows[key][name] for key in keys):12.3f}" for name in COMPONENTS))
    print()


def cause_of(design, name, hold_class):
    cell = design.cell(name)
    if PHYSICAL.match(cell):
        return "antenna, filler and tap"
    rules = [
        (r"clkbuf_|lane\d+_fifo_head", "clock trees"),
        (r"lane\d+_capture_", "lane capture branches"),
        (r"hold\d+$", None),
        (r"(rebuffer|split|remap)\d+$", "setup repair"),
        (r"(fanout|load_slew|max_cap|wire)\d+$", "slew, fanout and capacitance repair"),
        (r"(input|output)\d+$", "port buffers"),
        (r"reset_tree_", "reset trees"),
        (r"scan_(lockup|tie|out_gate)_", "scan stitching"),
    ]
    for pattern, cause in rules:
        if re.match(pattern, name):
            return cause or hold_class(name)
    if cell.startswith(("sg13g2_tiehi", "sg13g2_tielo")) and unit_of(name):
        return "tie cells"
    simulation.fail(f"layout-added cell {name} ({cell}) matches no cause")


def main():
    parser = argparse.ArgumentParser(description="power of a signed-off layout by group, unit, clock and layout cause")
    parser.add_argument("power", help="sign-off power folder (instances.tsv)")
    parser.add_argument("--final", required=True, help="final layout netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the same build")
    parser.add_argument("--report", help="sign-off report (default: report.json above the power folder)")
    parser.add_argument("--activity", help="activity of the power run (default: activity/activity.tcl beside it)")
    parser.add_argument("--liberty", default=str(TYPICAL_LIBERTY), help="Liberty for cell areas")
    parser.add_argument("--top", type=int, default=25, help="rows of the register group table")
    args = parser.parse_args()

    folder = Path(args.power).resolve()
    report_path = Path(args.report) if args.report else folder.parent / "report.json"
    activity_path = Path(args.activity) if args.activity else folder.parent / "activity" / "activity.tcl"
    if not report_path.is_file():
        simulation.fail(f"missing report {report_path}")
    try:
        figures = json.loads(report_path.read_text())["figures"]
    except (ValueError, KeyError):
        simulation.fail(f"no figures in {report_path}")

    power = read_power(folder / "instances.tsv")
    activity = read_activity(activity_path)
    areas = read_areas(args.liberty)
    cells = scan_chains.read_cells()
    final = Design(args.final, cells)
    synth = Design(args.synth, cells)
    if set(power) != set(final.instances):
        missing = sorted(set(final.instances) - set(power))[:3] + sorted(set(power) - set(final.instances))[:3]
        simulation.fail(f"{folder / 'instances.tsv'} and {args.final} list different instances, such as {missing}")
    for name, (cell, _) in power.items():
        if final.cell(name) != cell:
            simulation.fail(f"{name} is {final.cell(name)} in {args.final} and {cell} in the power table")
    added = [name for name in final.instances if name not in synth.instances]
    added_set = set(added)

    print(f"power table  {folder / 'instances.tsv'}")
    print(f"report       {report_path}")
    print(f"activity     {activity_path}")
    print(f"final        {Path(args.final).resolve()}")
    print(f"synthesized  {Path(args.synth).resolve()}")
    print("figures in mW, cell areas in um2 from the typical Liberty")
    print()

    # groups
    groups = {name: final.group(name) for name in final.instances}
    by_group = defaultdict(Counter)
    for name, (_, values) in power.items():
        add(by_group, groups[name], values)
    recorded = {
        "internal": figures.get("internal_power_mw"), "switching": figures.get("switching_power_mw"),
        "leakage": figures.get("leakage_power_mw"), "total": figures.get("power_mw"),
        "clock": figures.get("clock_power_mw"), "sequential": figures.get("sequential_power_mw"),
        "combinational": figures.get("combinational_power_mw"), "macro": figures.get("macro_power_mw"),
    }
    if None in recorded.values():
        simulation.fail(f"{report_path} lacks a power figure")
    print("(a) power by component and group, summed from the power table against the report")
    print(f"{'figure':16}{'summed':>10}{'report':>10}{'difference':>12}")
    whole = Counter()
    for key in GROUPS:
        whole.update(by_group[key])
    for key in COMPONENTS:
        print(f"{key:16}{whole[key]:10.3f}{recorded[key]:10.3f}{whole[key] - recorded[key]:12.4f}")
    for key in GROUPS:
        summed = by_group[key]["total"]
        print(f"{key:16}{summed:10.3f}{recorded[key]:10.3f}{summed - recorded[key]:12.4f}")
    print("A cell is counted as macro if it is a memory, as clock if an output carries a clock, as sequential if it")
    print("is a flop, latch or clock gate, and as combinational otherwise, in that order (fill cells included).")
    listed = folder / "clocks.log"
    if listed.is_file():
        recorded_groups = defaultdict(set)
        for line in listed.read_text().splitlines():
            fields = line.split(" ", 2)
            if fields[0] == "GROUP" and len(fields) == 3:
                recorded_groups[fields[1]].add(fields[2])
        ours = {name for name in final.instances if groups[name] == "clock"}
        print(f"clock cells: {len(ours)} here, {len(recorded_groups['clock'])} in {listed}, "
              f"{len(ours ^ recorded_groups['clock'])} differ")
    print()
    print_table("power by group", by_group, GROUPS, "group",
                (["cells"], lambda key: [sum(1 for group in groups.values() if group == key)]))

    # endpoints of every logic cell
    ends = final.endpoints()
    starts = final.startpoints()
    stems = {}
    for name in final.instances:
        if final.is_sink(name) or final.is_gate(name):
            stems[name] = register_stem(name)

    # causes of the layout-added cells
    hold_classes = {}

    def chain(name, forward):
        found = []
        pending = [name]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if forward:
                for _, net in final.outputs[current]:
                    for load, pin in final.loads.get(net, []):
                        if load in added_set and REPAIR.match(load):
                            pending.append(load)
                        else:
                            found.append((load, pin))
            else:
                for _, net in final.inputs[current]:
                    driver = final.drivers.get(net)
                    if driver is None:
                        found.append((net, "port"))
                    elif driver[0] in added_set and REPAIR.match(driver[0]):
                        pending.append(driver[0])
                    else:
                        found.append(driver)
        return found

    def clock_set(names):
        result = set()
        for name in names:
            result |= final.clocks_of_sink(name)
        return result

    def hold_class(name):
        if name in hold_classes:
            return hold_classes[name]
        sinks = chain(name, True)
        sources = chain(name, False)
        if any(final.is_macro(load) for load, _ in sinks):
            result = "hold into the memories"
        elif sinks and all(pin == "SCD" or (pin == "D" and cells.get(final.cell(load), {}).get("latch"))
                           for load, pin in sinks) and all(pin == "Q" for _, pin in sources):
            result = "hold on scan paths"
        else:
            sink_registers = set()
            for load, _ in sinks:
                sink_registers |= {load} if final.is_sink(load) or final.is_gate(load) else ends.get(load, set())
            source_registers = set()
            for source, pin in sources:
                if pin == "port":
                    continue
                source_registers |= {source} if final.is_sink(source) or final.is_gate(source) else starts(source)
            launch = clock_set(source_registers)
            capture = clock_set(sink_registers)
            if not sink_registers or any(pin == "port" or re.match(r"input\d+$", source) for source, pin in sources):
                result = "hold at ports"
            elif launch and capture and launch != capture:
                result = "hold on crossings"
            else:
                result = "hold elsewhere"
        hold_classes[name] = result
        return result

    causes = {name: cause_of(final, name, hold_class) for name in added}

    # units
    def fallback(name):
        return causes[name] if name in causes else "logic between units"

    units = final.units(fallback)
    by_unit = defaultdict(Counter)
    unit_cells = Counter()
    unit_registers = Counter()
    unit_groups = defaultdict(Counter)
    for name, (_, values) in power.items():
        add(by_unit, units[name], values)
        unit_cells[units[name]] += 1
        unit_registers[units[name]] += final.is_register(name)
        unit_groups[units[name]][groups[name]] += values["total"]
    order = [unit for unit in UNITS if unit in by_unit] + sorted(key for key in by_unit if key not in UNITS)
    print_table("(b) power by unit", by_unit, order, "unit",
                (["cells", "registers"] + GROUPS,
                 lambda key: [unit_cells[key], unit_registers[key]] + [f"{unit_groups[key][group]:.3f}"
                                                                       for group in GROUPS]))
    print("A cell whose name starts with a unit belongs to it. Any other cell goes to the single unit that the named")
    print("cells it drives belong to, through unnamed cells, or else to the single unit that drives it, and otherwise")
    print("to a shared class named after the cause that added it. The last four columns split the total by group.")
    print()

    # clocks
    by_clock = defaultdict(Counter)
    clock_groups = defaultdict(Counter)
    undecided = Counter()
    stem_power = defaultdict(Counter)
    for name, (_, values) in power.items():
        group = groups[name]
        if name in final.physical:
            targets = []
        elif group == "clock":
            targets = sorted(final.clock_cells[name])
        elif group in ("sequential", "macro"):
            targets = sorted(final.clocks_of_sink(name))
        else:
            reached = ends.get(name, frozenset())
            if reached:
                fed = {stems[register] for register in reached}
                for stem in fed:
                    add(stem_power, stem, values, 1.0 / len(fed))
            else:
                reached = starts(name)
                undecided["driven back"] += 1
            targets = sorted(clock_set(reached))
        if not targets:
            add(by_clock, "no clock", values)
            clock_groups["no clock"][group] += values["total"]
            continue
        for clock in targets:
            add(by_clock, clock, values, 1.0 / len(targets))
            clock_groups[clock][group] += values["total"] / len(targets)
    order = [clock for clock in CLOCKS if clock in by_clock] + (["no clock"] if "no clock" in by_clock else [])
    print_table("(c) power by clock", by_clock, order, "clock",
                (GROUPS, lambda key: [f"{clock_groups[key][group]:.3f}" for group in GROUPS]))
    print("Clock cells go to the clock that they carry, registers, gates and memories to the clock at their clock pin.")
    print("A logic cell goes to the clocks of the registers and memories whose data pins it feeds (every pin but the")
    print("clock), or, if it feeds none (output ports), of those that drive it. A cell that reaches several clocks is")
    print(f"split equally between them. {undecided['driven back']} logic cells were assigned by their drivers. The row")
    print("'no clock' holds fill cells and any cell that neither feeds nor is fed by a register.")
    print()

    # layout-added cells
    by_cause = defaultdict(Counter)
    cause_count = Counter()
    cause_area = Counter()
    for name in added:
        add(by_cause, causes[name], power[name][1])
        cause_count[causes[name]] += 1
        cause_area[causes[name]] += cell_area(areas, final.cell(name))
    order = [cause for cause in CAUSES if cause in by_cause]
    print_table("(d) cells added by the layout, by cause", by_cause, order, "cause",
                (["cells", "area"], lambda key: [cause_count[key], f"{cause_area[key]:.0f}"]))
    placed = sum(cause_count[cause] for cause in order if cause != "antenna, filler and tap")
    print(f"{placed} cells added besides fill and antenna cells, "
          f"{sum(cause_area[cause] for cause in order if cause != 'antenna, filler and tap'):.0f} um2")
    delays = sum(1 for name in added if causes[name] == "port buffers" and "dlygate" in final.cell(name))
    print(f"{delays} of the port buffers are delay cells, swapped in by hold repair.")
    print("how each cause is recognised:")
    for cause in order:
        print(f"  {cause}: {RECOGNITION[cause]}")
    print()

    removed = [name for name in synth.instances if name not in final.instances]
    swapped = Counter()
    swapped_area = Counter()
    for name, (cell, _) in synth.instances.items():
        if name in final.instances and final.cell(name) != cell:
            kind = "scan replacement" if "sdf" in final.cell(name) and "sdf" not in cell else "resized"
            swapped[kind] += 1
            swapped_area[kind] += cell_area(areas, final.cell(name)) - cell_area(areas, cell)
    print("synthesized cells changed by the layout")
    print(f"{'change':28}{'cells':>8}{'area':>12}")
    print(f"{'removed':28}{len(removed):8}{-sum(cell_area(areas, synth.cell(name)) for name in removed):12.0f}")
    for kind in ("scan replacement", "resized"):
        print(f"{kind:28}{swapped[kind]:8}{swapped_area[kind]:12.0f}")
    print()

    # register groups fed by logic
    print(f"(e) logic power by the register group that it feeds, largest {args.top}")
    print("A logic cell that feeds several groups is split equally between them.")
    print(f"{'register group':60}{'total':>10}{'internal':>10}{'switching':>10}")
    for stem in sorted(stem_power, key=lambda key: -stem_power[key]["total"])[:args.top]:
        row = stem_power[stem]
        print(f"{stem:60}{row['total']:10.3f}{row['internal']:10.3f}{row['switching']:10.3f}")
    print()

    # clock cost of a register
    print("(f) clock cost per register")
    flops = [name for name in final.instances if cells.get(final.cell(name), {}).get("flop")]
    if not flops or any(f"{name}.{pin}" not in activity for name in flops for pin in ("CLK", "Q", "D")):
        simulation.fail(f"flop pins missing from {activity_path}")
    if any(clock not in activity for clock in CLOCKS):
        simulation.fail(f"clock ports missing from {activity_path}")

    def quiet(name, pins):
        return all(activity.get(f"{name}.{pin}", (0.0, 0.0))[0] == 0.0 for pin in pins)

    full = [name for name in flops if len(final.sink_clocks.get(name, ())) == 1
            and activity[f"{name}.CLK"][0] >= 0.99 * activity[next(iter(final.sink_clocks[name]))][0]]
    gated = sorted(set(flops) - set(full))
    print("A flop is clocked at the full rate if its clock pin toggles at 99 % or more of its clock port's rate.")
    print(f"{'flops':52}{'count':>8}{'internal uW':>14}{'total uW':>12}")
    for label, names in (("all", flops),
                         ("clocked at the full rate", full),
                         ("  of which Q never toggles", [name for name in full if quiet(name, ["Q"])]),
                         ("  of which Q, D and SCD never toggle",
                          [name for name in full if quiet(name, ["Q", "D", "SCD"])]),
                         ("behind clock gates", gated)):
        count = len(names)
        internal = sum(power[name][1]["internal"] for name in names) / max(count, 1) * 1e3
        total = sum(power[name][1]["total"] for name in names) / max(count, 1) * 1e3
        print(f"{label:52}{count:8}{internal:14.3f}{total:12.3f}")
    print()
    print("Leaf buffers drive register, gate or memory clock pins directly. Per sink figures divide by every")
    print("register and memory of the clock, gated ones included.")
    print(f"{'clock':12}{'sinks':>8}{'buffers mW':>12}{'leaves mW':>11}{'gates mW':>10}{'per sink uW':>13}"
          f"{'leaves per sink uW':>20}")

    def leaf(name):
        return any((final.is_sink(load) and pin in CLOCK_PINS) or (final.is_gate(load) and pin == "CLK")
                   for _, net in final.outputs[name] for load, pin in final.loads.get(net, []))

    for clock in CLOCKS:
        sinks = [name for name in final.instances if clock in final.sink_clocks.get(name, set())]
        carriers = [name for name in final.clock_cells if clock in final.clock_cells[name]]
        buffers = sum(power[name][1]["total"] / len(final.clock_cells[name]) for name in carriers
                      if not final.is_gate(name))
        leaves = sum(power[name][1]["total"] / len(final.clock_cells[name]) for name in carriers
                     if not final.is_gate(name) and leaf(name))
        gates = sum(power[name][1]["total"] for name in carriers if final.is_gate(name))
        each = max(len(sinks), 1) / 1e3
        print(f"{clock:12}{len(sinks):8}{buffers:12.3f}{leaves:11.3f}{gates:10.3f}{buffers / each:13.3f}"
              f"{leaves / each:20.3f}")
    print()
    print(f"{'clock gate':52}{'gates':>6}{'enable high':>12}{'each uW':>10}")
    kinds = defaultdict(list)
    for name in final.instances:
        if final.is_gate(name):
            kinds[re.sub(r"\[\d+\]", "[*]", name)].append(name)
    for kind, names in sorted(kinds.items()):
        enable = [activity.get(f"{name}.GATE") for name in names]
        if None in enable:
            simulation.fail(f"no activity for the enable of {names[0]} in {activity_path}")
        share = sum(value[1] for value in enable) / len(names)
        each = sum(power[name][1]["total"] for name in names) / len(names) * 1e3
        print(f"{kind:52}{len(names):6}{share:12.3f}{each:10.3f}")
    print()

    # memory enables
    print("(g) memories: clock edges and enable")
    print(f"{'memory':34}{'port':>5}{'edges MHz':>11}{'enable high':>12}{'enable MHz':>11}{'total mW':>10}")
    for name in final.instances:
        if not final.is_macro(name):
            continue
        for port in ("A", "B"):
            clock = activity.get(f"{name}.{port}_CLK")
            enable = activity.get(f"{name}.{port}_MEN")
            if clock is None or enable is None:
                continue
            print(f"{name:34}{port:>5}{clock[0] / 2e6:11.2f}{enable[1]:12.3f}{enable[0] / 2e6:11.2f}"
                  + (f"{power[name][1]['total']:10.3f}" if port == "A" else ""))
    print()


if __name__ == "__main__":
    main()
