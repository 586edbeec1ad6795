import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
CELL_PRIMITIVES = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"

# Every flop and latch output of the netlist gets 100 ps. Without it a flop behind a clock buffer or gate,
# whose edge comes a delta later in a zero-delay netlist, can take the new value of the flop ahead of it.
OUTPUT_DELAY = "0.1"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def simulator():
    command = os.environ.get("SIM", "").strip()
    if not command:
        fail("SIM is not set (the simulator command, from tools/tools.mk)")
    return shlex.split(command)


def gate_flags():
    return shlex.split(os.environ.get("SIM_GATE_FLAGS", ""))


def rtl_files(rtl_dir=None):
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    if rtl_dir:
        files = [Path(rtl_dir).resolve() / path.name for path in files]
    for path in files:
        if not path.is_file():
            fail(f"missing source {path}")
    return files


def model_entries(netlist):
    entries = []
    for line in (ROOT / "tb" / "sim_models.f").read_text().splitlines():
        line = os.path.expandvars(line.strip())
        if not line or line.startswith("//"):
            continue
        if line.startswith("+"):
            entries.append(line)
            continue
        # the netlist takes every cell from the kit, clock gate included
        if netlist and line.startswith("tb/models/"):
            continue
        path = Path(line) if line.startswith("/") else ROOT / line
        if not path.is_file():
            fail(f"missing model {path}")
        entries.append(str(path))
    return entries


def cell_models(work):
    for path in (CELL_MODELS, CELL_PRIMITIVES):
        if not path.is_file():
            fail(f"missing kit model {path}")
    text = CELL_MODELS.read_text()
    patched = 0

    def delay_outputs(match):
        nonlocal patched
        body = match.group(0)
        if not re.search(r"\bihp_(dff|latch)", body):
            return body
        body, count = re.subn(r"\bbuf \((Q|Q_N),", rf"buf #({OUTPUT_DELAY}) (\1,", body)
        patched += count
        return body

    text = re.sub(r"^module .*?^endmodule", delay_outputs, text, flags=re.S | re.M)
    if patched == 0:
        fail(f"no register outputs found to delay in {CELL_MODELS}")
    copy = Path(work) / "cells.v"
    copy.write_text(text)
    return [str(CELL_PRIMITIVES), str(copy)]


def write_list(path, entries):
    Path(path).write_text("".join(f"{entry}\n" for entry in entries))


def run(list_file, top, plusargs, log, netlist):
    command = simulator() + (gate_flags() if netlist else []) + ["-f", str(list_file), "--top", top] + plusargs
    with open(log, "w") as output:
        output.write("# " + shlex.join(command) + "\n")
        output.flush()
        result = subprocess.run(command, cwd=Path(log).parent, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("\n".join(Path(log).read_text().splitlines()[-15:]))
    return result.returncode
