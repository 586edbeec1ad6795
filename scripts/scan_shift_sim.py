#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
import scan_chains
import simulation

CHAINS = 8

parser = argparse.ArgumentParser(description="scan shift simulation of a stitched netlist")
parser.add_argument("netlist", help="stitched gate-level netlist")
parser.add_argument("--record", help="chain record of the flow (default: scan_chains.txt beside the netlist)")
parser.add_argument("--work", default="build/scan_shift", help="folder for the file list and the log")
args = parser.parse_args()

netlist = Path(args.netlist).resolve()
record = Path(args.record).resolve() if args.record else netlist.parent / "scan_chains.txt"
work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
if not netlist.is_file():
    simulation.fail(f"missing netlist {netlist}")
if not record.is_file():
    simulation.fail(f"missing chain record {record}")

# chains as built and as recorded
# Each chain is traced in the netlist and compared with the flow's record. A chain that breaks in the trace
# is still simulated at its recorded length, so that the simulation shows the break as well.
cells = scan_chains.read_cells()
instances, aliases = scan_chains.read_netlist(netlist)
recorded = scan_chains.read_record(record)
if sorted(recorded) != list(range(CHAINS)):
    simulation.fail(f"{record} lists chains {sorted(recorded)}, not 0 to {CHAINS - 1}")
problems = []
lengths = []
inversions = []
chained = set()
for chain in range(CHAINS):
    flops, inverted, broken = scan_chains.trace(instances, aliases, cells, chain)
    if flops is None:
        problems.append(f"chain {chain} broken in the netlist: {broken}")
        lengths.append(len(recorded[chain]))
    else:
        chained.update(flops)
        if flops != recorded[chain]:
            problems.append(f"chain {chain}: netlist has {len(flops)} flops, record {len(recorded[chain])}, "
                            f"or another order")
        lengths.append(len(flops))
    inversions.append(int(inverted))
    print(f"chain {chain}: {lengths[-1]} flops" + (", inverting" if inverted else ""))

# spare flops stay out of the chains, and every other scan flop is in one
scan_names = [name for name, (cell, pins) in instances.items() if cells.get(cell, {}).get("flop") and "SCD" in pins]
spares = [name for name in scan_names if name.startswith("spare_")]
if spares:
    print(f"{len(spares)} spare scan flops, outside the chains")
for name in sorted(chained.intersection(spares)):
    problems.append(f"spare flop {name} is in a chain")
scan_flops = len(scan_names) - len(spares)
if scan_flops != sum(len(names) for names in recorded.values()):
    problems.append(f"{scan_flops} scan flops in the netlist, {sum(map(len, recorded.values()))} in the chains")

# sources
bench = simulation.ROOT / "tests" / "scan" / "scan_shift_tb.sv"
entries = simulation.model_entries(True) + simulation.cell_models(work) + [str(netlist), str(bench)]
simulation.write_list(work / "sources.f", entries)

# run
plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
plusargs += [f"+invert{chain}={inversions[chain]}" for chain in range(CHAINS)]
log = work / "scan_shift.log"
start = time.time()
code = simulation.run(work / "sources.f", "scan_shift_tb", plusargs, log, True)
seconds = time.time() - start

# verdict
text = log.read_text()
for line in text.splitlines():
    if line.startswith(("chain ", "SCAN")):
        print(line)
print(f"log {log}, {seconds:.1f} s")
for problem in problems:
    print(problem)
if code != 0:
    simulation.fail(f"simulator exit {code}")
if re.search(r"^SCAN FAIL", text, re.M) or len(re.findall(r"^SCAN PASS$", text, re.M)) != 1:
    simulation.fail("scan shift mismatch" if "SCAN FAIL" in text else "no verdict in the log")
if problems:
    simulation.fail("chains differ from the record")
print("PASS")
