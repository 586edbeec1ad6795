import re
from pathlib import Path

import simulation

LIBERTY = simulation.KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").replace("/", ".")


# cells
def read_cells():
    if not LIBERTY.is_file():
        simulation.fail(f"missing {LIBERTY}")
    text = LIBERTY.read_text()
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        cells[match.group(1)] = match.end()
    names = sorted(cells, key=cells.get)
    result = {}
    for index, name in enumerate(names):
        end = cells[names[index + 1]] if index + 1 < len(names) else len(text)
        body = text[cells[name]:end]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else "")
        data_in = re.search(r"\bdata_in\s*:\s*\"([^\"]*)\"", body)
        result[name] = {
            "pins": pins,
            "flop": bool(re.search(r"\bff\s*\(", body)),
            "latch": bool(re.search(r"\blatch\s*\(", body)),
            "data_in": data_in.group(1).strip() if data_in else "",
        }
    return result


# netlist
# Every statement is either read or fails the check, so that no cell of the netlist goes unseen.
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    aliases = {}
    for statement in split_statements(text):
        statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
        if not statement or re.match(r"(module|input|output|inout|wire|reg|supply[01]|tri)\b", statement):
            continue
        assign = re.match(r"assign\s+(\\\S+\s|[\w$\[\]\.]+)\s*=\s*(\\\S+\s|[^;]+)$", statement + " ", re.S)
        if assign:
            aliases[clean(assign.group(1))] = clean(assign.group(2))
            continue
        instance = re.match(r"([\w$]+)\s+(\\\S+\s|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            simulation.fail(f"unparsed statement in {path}: {statement[:80]}")
        instances[clean(instance.group(2))] = (instance.group(1), connections(instance.group(3)))
    return instances, aliases


def split_statements(text):
    statements = []
    current = []
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
        index += 1
    return statements


def connections(text):
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", text):
        pins[match.group(1)] = match.group(2)
    return pins


# tracing
# A chain is followed back from its scan output through buffers, inverters and lock-up latches,
# flop by flop over the scan data pins, until it reaches its scan input.
def trace(instances, aliases, cells, chain):
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            continue
        for pin, net in pins.items():
            if cells[cell]["pins"].get(pin, ("", ""))[0] == "output" and not net.startswith("{"):
                drivers.setdefault(clean(net), []).append((name, pin))

    flops = []
    inverted = False
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        while net in aliases:
            net = aliases[net]
        if net == f"scan_in[{chain}]":
            break
        if net in seen:
            return None, inverted, f"loop at net {net}"
        seen.add(net)
        driver = drivers.get(net, [])
        if len(driver) != 1:
            place = flops[-1] if flops else f"scan_out[{chain}]"
            if not net:
                return None, inverted, f"{place} has no scan data connection"
            return None, inverted, f"net {net} ahead of {place} has {len(driver)} drivers"
        name, pin = driver[0]
        cell, pins = instances[name]
        model = cells[cell]
        state = model["pins"][pin][1]
        if model["flop"] and "SCD" in pins:
            flops.append(name)
            inverted ^= "IQN" in state or state.startswith("!")
            net = clean(pins["SCD"])
        elif model["latch"] and model["data_in"] in pins:
            inverted ^= "IQN" in state or state.startswith("!")
            net = clean(pins[model["data_in"]])
        elif re.fullmatch(r"\(?\s*\w+\s*[*&]\s*\w+\s*\)?", state):
            # the gate at a scan output, open while scan_en is high
            data = [input_pin for input_pin in re.findall(r"\w+", state)
                    if enable_source(instances, aliases, cells, drivers, pins.get(input_pin, "")) != "scan_en"]
            if len(data) != 1 or data[0] not in pins:
                return None, inverted, f"{cell} {name} (net {net}) is not gated by scan_en"
            net = clean(pins[data[0]])
        else:
            function = state.replace("(", "").replace(")", "").strip()
            source = function.lstrip("!").strip()
            if source not in pins or not re.fullmatch(r"!?\s*\w+", function):
                return None, inverted, f"chain stops at {cell} {name} (net {net})"
            if function.startswith("!"):
                inverted = not inverted
            net = clean(pins[source])
    flops.reverse()
    return flops, inverted, ""


# the port behind a net, through buffers and inverters, with a ! if inverted
def enable_source(instances, aliases, cells, drivers, net):
    net = clean(net)
    inverted = False
    for _ in range(100):
        while net in aliases:
            net = aliases[net]
        driver = drivers.get(net, [])
        if len(driver) != 1:
            return ("!" if inverted else "") + net
        cell, pins = instances[driver[0][0]]
        function = cells[cell]["pins"][driver[0][1]][1].replace("(", "").replace(")", "").strip()
        source = function.lstrip("!").strip()
        if source not in pins or not re.fullmatch(r"!?\s*\w+", function):
            return ""
        inverted ^= function.startswith("!")
        net = clean(pins[source])
    return ""


# flow's chain record
def read_record(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"chain (\d+) (\d+) (.*)$", line)
        if not match:
            simulation.fail(f"unparsed line in {path}: {line[:80]}")
        names = [clean(word) for word in tcl_words(match.group(3))]
        if len(names) != int(match.group(2)):
            simulation.fail(f"chain {match.group(1)} in {path} lists {len(names)} flops, not {match.group(2)}")
        chains[int(match.group(1))] = names
    return chains


def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 1
            end = index + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words
