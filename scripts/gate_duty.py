#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
import power_breakdown
import scan_chains
import simulation

BENCH = simulation.ROOT / "tb" / "tiadc_cal_tb.sv"
PROBE = simulation.ROOT / "tests" / "power" / "gate_duty_probe.sv"
HIGH_DUTY = 0.70


def read_record(path):
    if not Path(path).is_file():
        simulation.fail(f"missing register record {path}")
    kept = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or not line.strip():
            continue
        if len(fields) != 6:
            simulation.fail(f"unparsed line in {path}: {line[:80]}")
        if fields[1] == "kept":
            kept[fields[0]] = (scan_chains.clean(fields[2]), fields[5])
    if not kept:
        simulation.fail(f"no registers in {path}")
    return kept


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


parser = argparse.ArgumentParser(description="enable duty of every clock gate of a netlist on the workload test")
parser.add_argument("netlist", help="synthesized netlist with clock gates")
parser.add_argument("--record", help="register record of the synthesis (default: registers.txt beside the netlist)")
parser.add_argument("--reference", help="netlist of the same design without the inferred gates, for the area")
parser.add_argument("--signoff-power", help="per-instance power table of a signed-off build without inferred gates")
parser.add_argument("--signoff-record", help="register record of that build's synthesis")
parser.add_argument("--period", default="6.25", help="core clock period of the run, ns")
parser.add_argument("--work", default="build/gate_duty", help="folder for the file list and the log")
args = parser.parse_args()

start = time.time()
simulation.simulator()
netlist = Path(args.netlist).resolve()
record = Path(args.record).resolve() if args.record else netlist.parent / "registers.txt"
work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
for path in (netlist, record, BENCH, PROBE):
    if not path.is_file():
        simulation.fail(f"missing {path}")

# gates and the registers behind them
cells = scan_chains.read_cells()
design = power_breakdown.Design(netlist, cells)
gates = sorted(name for name in design.instances if design.is_gate(name))
if not gates:
    simulation.fail(f"no clock gates in {netlist}")
units = design.units(lambda name: "logic between units")
behind = {}
memories = Counter()
for gate in gates:
    registers = []

    def follow(load, pin):
        if design.is_macro(load):
            memories[gate] += 1
        elif design.is_register(load):
            if pin in power_breakdown.CLOCK_PINS:
                registers.append(load)
        elif design.is_gate(load):
            simulation.fail(f"clock gate {load} sits behind {gate}")
        else:
            return True
        return False

    design.walk([net for pin, net in design.outputs[gate] if pin == "GCLK"], follow)
    behind[gate] = registers

recorded = defaultdict(list)
for source, (_, detail) in read_record(record).items():
    match = re.match(r"behind the clock gate (\S+)$", detail)
    if match:
        recorded[match.group(1)].append(source)
differ = [gate for gate in gates if len(recorded[gate]) != len(behind[gate])]
for gate in differ:
    print(f"{gate}: {len(behind[gate])} registers in the netlist, {len(recorded[gate])} in {record}")
if differ or set(recorded) - set(gates):
    simulation.fail(f"the gated registers of {netlist} differ from {record}")


def unit_of_gate(gate):
    if power_breakdown.unit_of(gate):
        return power_breakdown.unit_of(gate)
    found = Counter(units[register] for register in behind[gate])
    return found.most_common(1)[0][0] if found else units[gate]


# sources
cell_files = simulation.cell_models(work)
copy = Path(cell_files[-1])
text, count = re.subn(r"^module sg13g2_slgcp_1\b.*?^endmodule\n", "", copy.read_text(), flags=re.S | re.M)
if count != 1:
    simulation.fail(f"no clock gate model to replace in {copy}")
copy.write_text(text)
entries = simulation.model_entries(False) + cell_files + [str(netlist), f"+incdir+{BENCH.parent}", str(BENCH),
                                                            str(PROBE)]
simulation.write_list(work / "sources.f", entries)
# the testbench reads its vectors from tests/cases, relative to the folder that it runs in
cases = work / "tests"
if not cases.exists():
    os.symlink(simulation.ROOT / "tests", cases)

# run
log = work / "gate_duty.log"
plusargs = ["+test=workload", f"+period_ns={args.period}"]
began = time.time()
code = simulation.run(work / "sources.f", "tiadc_cal_tb", plusargs, log, True)
seconds = time.time() - began
text = log.read_text()
if code != 0:
    simulation.fail(f"simulator exit {code}, log {log}")
if len(re.findall(r"^BENCH PASS$", text, re.M)) != 1 or "BENCH FAIL" in text:
    simulation.fail(f"the workload did not pass, log {log}")

duty = {}
window = set()
for line in text.splitlines():
    if not line.startswith("DUTY "):
        continue
    match = re.match(r"DUTY (.*) (\d+) (\d+) (\d+) (\d+) ([\d.]+) ([\d.]+)$", line)
    if not match:
        simulation.fail(f"unparsed line in {log}: {line}")
    path = match.group(1).replace("\\", "").replace(" ", "")
    prefix, suffix = "tiadc_cal_tb.dut.", ".u_duty"
    if not path.startswith(prefix) or not path.endswith(suffix):
        simulation.fail(f"probe outside the design in {log}: {line}")
    cycles, enabled, unknown, test = (int(match.group(index)) for index in range(2, 6))
    if cycles == 0:
        simulation.fail(f"no cycles counted for {path} in {log}")
    duty[path[len(prefix):-len(suffix)]] = (cycles, enabled, unknown, test)
    window.add((float(match.group(6)), float(match.group(7))))
if sorted(duty) != gates:
    simulation.fail(f"{len(duty)} gates measured in {log}, {len(gates)} in the netlist")
if len(window) != 1:
    simulation.fail(f"the probes in {log} disagree on the window")
opened, closed = window.pop()

# gates
figures = re.findall(r"^FIGURE cycles (\d+)$", text, re.M)
print(f"netlist  {netlist}")
print(f"record   {record}")
print(f"log      {log}")
print(f"run      test=workload at {args.period} ns, {figures[0] if figures else '?'} core cycles, "
      f"{seconds:.0f} s of simulation")
print(f"window   {opened:.1f} ns (first core clock edge with the core out of reset and sample_valid high) to "
      f"{closed:.1f} ns (end of the run), {(closed - opened) / float(args.period):.0f} core cycles")
print("Duty is the share of the gate's own clock edges in the window at which GATE was 1 (core_clk, or the lane")
print("clock for the lane FIFO gates). Registers are the flops and latches that the gated clock reaches through")
print("buffers, matched against the register record.")
print()
rows = []
for gate in gates:
    cycles, enabled, unknown, test = duty[gate]
    kind = "inferred" if re.match(r"clockgate\$_\d+$", gate) else "wrapper"
    rows.append((gate, kind, unit_of_gate(gate), len(behind[gate]), memories[gate], enabled / cycles, unknown, test))
width = max(len(gate) for gate in gates) + 2
print(f"{'gate':{width}}{'kind':>9}  {'unit':14}{'registers':>10}{'memories':>9}{'duty':>8}{'unknown':>9}{'test':>6}")
rows.sort(key=lambda row: (row[2], row[1], natural(row[0])))
for gate, kind, unit, registers, macros, share, unknown, test in rows:
    print(f"{gate:{width}}{kind:>9}  {unit:14}{registers:10}{macros:9}{share:8.3f}{unknown:9}{test:6}")
print("unknown and test count the window's cycles with GATE unknown and with SCE not 0.")
print()

# units
totals = defaultdict(Counter)
for gate, kind, unit, registers, macros, share, unknown, test in rows:
    totals[unit][kind + " gates"] += 1
    totals[unit][kind + " registers"] += registers
    totals[unit][kind + " shut"] += registers * (1 - share)
order = [unit for unit in power_breakdown.UNITS if unit in totals] + sorted(set(totals) - set(power_breakdown.UNITS))
print("registers gated and registers shut on average (sum of registers x (1 - duty)), by unit")
print(f"{'unit':16}" + "".join(f"{name:>12}" for name in ("inferred", "registers", "shut", "wrappers", "registers",
                                                          "shut")))
for unit in order + ["total"]:
    row = totals[unit] if unit != "total" else sum(totals.values(), Counter())
    print(f"{unit:16}" + "".join(f"{row[kind + ' gates']:12}{row[kind + ' registers']:12}{row[kind + ' shut']:12.1f}"
                                 for kind in ("inferred", "wrapper")))
print()

# inferred gates by the register that they hold, indices dropped
groups = defaultdict(lambda: {"gates": set(), "bits": 0, "duty": []})
for gate, kind, unit, registers, macros, share, unknown, test in rows:
    if kind != "inferred":
        continue
    for source in recorded[gate]:
        group = groups[re.sub(r"\[\d+\]", "[]", source)]
        group["gates"].add(gate)
        group["bits"] += 1
        group["duty"].append(share)
print("inferred gates by register")
print(f"{'register':44}{'gates':>6}{'bits':>6}{'duty':>16}")
for name in sorted(groups, key=natural):
    group = groups[name]
    print(f"{name:44}{len(group['gates']):6}{group['bits']:6}{min(group['duty']):8.3f} to {max(group['duty']):.3f}")
print()

print(f"gates with duty above {HIGH_DUTY:.2f}")
high = [row for row in rows if row[5] > HIGH_DUTY]
for gate, kind, unit, registers, macros, share, unknown, test in sorted(high, key=lambda row: -row[5]):
    print(f"{gate:{width}}{kind:>9}  {unit:14}{registers:10}{macros:9}{share:8.3f}")
print(f"{len(high)} gates, {sum(row[3] for row in high)} registers")
print()

# sign-off power of the registers behind the inferred gates
if args.signoff_power:
    if not args.signoff_record:
        simulation.fail("--signoff-power needs --signoff-record")
    power = power_breakdown.read_power(args.signoff_power)
    signed = read_record(args.signoff_record)
    held = defaultdict(Counter)
    for gate, kind, unit, registers, macros, share, unknown, test in rows:
        if kind != "inferred":
            continue
        for source in recorded[gate]:
            if source not in signed or signed[source][0] not in power:
                simulation.fail(f"register {source} is not in {args.signoff_record} or {args.signoff_power}")
            internal = power[signed[source][0]][1]["internal"]
            held[unit]["registers"] += 1
            held[unit]["internal"] += internal
            held[unit]["shut"] += internal * (1 - share)
    print(f"sign-off internal power of the registers behind the inferred gates, mW, from {args.signoff_power}")
    print(f"(registers paired by source name through {args.signoff_record})")
    print(f"{'unit':16}{'registers':>10}{'internal':>10}{'times (1 - duty)':>18}{'each uW':>9}")
    for unit in [unit for unit in power_breakdown.UNITS if unit in held] + ["total"]:
        row = held[unit] if unit != "total" else sum(held.values(), Counter())
        print(f"{unit:16}{row['registers']:10}{row['internal']:10.3f}{row['shut']:18.3f}"
              f"{row['internal'] / row['registers'] * 1e3:9.3f}")
    print()

# area
if args.reference:
    areas = power_breakdown.read_areas(power_breakdown.TYPICAL_LIBERTY)
    reference = power_breakdown.Design(Path(args.reference).resolve(), cells)
    reference_units = reference.units(lambda name: "logic between units")

    def tally(netlist_design, netlist_units):
        table = defaultdict(Counter)
        for name, (cell, _) in netlist_design.instances.items():
            if netlist_design.is_macro(name) or name in netlist_design.physical:
                continue
            if netlist_design.is_gate(name):
                kind = "gates"
            elif netlist_design.is_register(name):
                kind = "registers"
            else:
                kind = "logic"
            table[netlist_units[name]][kind] += power_breakdown.cell_area(areas, cell)
            table[netlist_units[name]][kind + " cells"] += 1
        return table

    before = tally(reference, reference_units)
    after = tally(design, units)
    print(f"cell area in um2, {Path(args.reference).resolve()} against the gated netlist")
    print(f"{'unit':30}{'logic':>12}{'gated':>12}{'change':>12}{'gates':>12}{'gated':>12}{'change':>12}"
          f"{'registers':>12}{'net change':>12}")
    order = [unit for unit in power_breakdown.UNITS if unit in before or unit in after]
    order += sorted((set(before) | set(after)) - set(order))
    for unit in order + ["total"]:
        old = before[unit] if unit != "total" else sum(before.values(), Counter())
        new = after[unit] if unit != "total" else sum(after.values(), Counter())
        change = sum(new[kind] - old[kind] for kind in ("logic", "gates", "registers"))
        print(f"{unit:30}{old['logic']:12.0f}{new['logic']:12.0f}{new['logic'] - old['logic']:12.0f}"
              f"{old['gates']:12.0f}{new['gates']:12.0f}{new['gates'] - old['gates']:12.0f}"
              f"{new['registers'] - old['registers']:12.0f}{change:12.0f}")
    print()

print(f"{time.time() - start:.0f} s in all")
