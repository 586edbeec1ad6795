#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
import simulation

parser = argparse.ArgumentParser(description="four-state reset check of the RTL or a netlist")
parser.add_argument("--netlist", help="gate-level netlist in place of the RTL")
parser.add_argument("--rtl-dir", help="folder that holds the RTL files of design.json (a copy elsewhere)")
parser.add_argument("--work", default="build/reset_xcheck", help="folder for the file list and the log")
parser.add_argument("plusargs", nargs="*", help="testbench plusargs, such as +no_reset=ring")
args = parser.parse_args()

work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
bench = simulation.ROOT / "tests" / "reset" / "reset_xcheck_tb.sv"

# sources
if args.netlist:
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        simulation.fail(f"missing netlist {netlist}")
    design = simulation.cell_models(work) + [str(netlist)]
else:
    design = [str(path) for path in simulation.rtl_files(args.rtl_dir)]
entries = simulation.model_entries(bool(args.netlist)) + design + [str(bench)]
simulation.write_list(work / "sources.f", entries)

# run
log = work / "reset_xcheck.log"
start = time.time()
code = simulation.run(work / "sources.f", "reset_xcheck_tb", args.plusargs, log, bool(args.netlist))
seconds = time.time() - start

# verdict
# the testbench prints one verdict line, and a run without one is a failure
text = log.read_text()
passes = re.findall(r"^XCHECK PASS$", text, re.M)
failures = re.findall(r"^XCHECK FAIL.*$", text, re.M)
for line in text.splitlines():
    if line.startswith(("unknown ", "checked ", "sample_valid high", "data outputs", "note:", "XCHECK")):
        print(line)
print(f"log {log}, {seconds:.1f} s")
if code != 0:
    simulation.fail(f"simulator exit {code}")
if failures or len(passes) != 1:
    simulation.fail("unknown control outputs after reset" if failures else "no verdict in the log")
print("PASS")
