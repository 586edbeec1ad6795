#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_\d+$")


def plain(name):
    # one spelling for DEF's and Verilog's escaped names
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def read_verilog(path, top):
    text = re.sub(r"//.*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"FAIL no module {top} in {path}")
    body = module.group(1)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    connections = {}
    statement = re.compile(r"(\\\S+\s|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
    for master, name, pins in statement.findall(body):
        master, name = plain(master), plain(name)
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instances[name] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
            if net.strip().startswith("{"):
                # a bus pin as a concatenation, most significant bit first
                bits = [bit for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
                for index, bit in enumerate(bits):
                    connections[(name, f"{pin}[{len(bits) - 1 - index}]")] = plain(bit)
            elif net.strip():
                connections[(name, pin)] = plain(net)
    assigns = re.findall(r"\bassign\b", body)
    return ports, instances, connections, len(assigns)


def read_def(path):
    text = open(path).read()
    components = {}
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        components[plain(name)] = master
    connections = {}
    section = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S).group(1)
    for entry in section.split(";"):
        header = re.match(r"\s*-\s+(\S+)", entry)
        if not header:
            continue
        net = plain(header.group(1))
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            connections[("PIN" if instance == "PIN" else plain(instance), plain(pin))] = net
    return components, connections


def read_lef_pins(path, top):
    pins = {}
    name = None
    inside = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", top]:
            inside = True
        elif inside and words[:2] == ["END", top]:
            break
        elif inside and words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = None
        elif inside and name and words[:1] == ["DIRECTION"]:
            pins[name] = words[1].lower()
        elif inside and name and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            del pins[name]
            name = None
        elif inside and name and words[:2] == ["END", name]:
            name = None
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("lef")
    parser.add_argument("--top", default="tiadc_cal")
    parser.add_argument("--fill-prefix", required=True)
    options = parser.parse_args()

    failures = []
    ports, instances, connections, assigns = read_verilog(options.netlist, options.top)
    components, def_connections = read_def(options.def_file)
    lef_pins = read_lef_pins(options.lef, options.top)

    # ports as in the abstract
    if ports != lef_pins:
        different = sorted(set(ports.items()) ^ set(lef_pins.items()))
        failures.append(f"ports differ from the LEF's signal pins: {different[:6]}")

    # fill: every fill or decap cell carries the prefix, and nothing else does
    fills = {name for name, master in components.items() if FILL_MASTER.match(master)}
    prefixed = {name for name in components if name.startswith(options.fill_prefix)}
    if fills != prefixed:
        failures.append(f"fill naming: {sorted(fills ^ prefixed)[:6]}")
    unnamed = sorted(name for name, master in instances.items()
                     if bool(FILL_MASTER.match(master)) != name.startswith(options.fill_prefix))
    if unnamed:
        failures.append(f"fill naming in the netlist: {unnamed[:6]}")
    in_netlist = fills & set(instances)
    if in_netlist != fills:
        failures.append(f"{len(fills - in_netlist)} of {len(fills)} fill cells missing in the netlist")

    # every placed instance, with its master
    missing = sorted(set(components) - set(instances))
    extra = sorted(set(instances) - set(components))
    if missing:
        failures.append(f"{len(missing)} placed instances missing in the netlist, e.g. {missing[:4]}")
    if extra:
        failures.append(f"{len(extra)} netlist instances not in the layout, e.g. {extra[:4]}")
    masters = [name for name in set(components) & set(instances) if components[name] != instances[name]]
    if masters:
        failures.append(f"{len(masters)} instances of another master, e.g. {masters[:4]}")

    # connectivity: each netlist net joins exactly the pins of one routed net
    def_pins = defaultdict(set)
    for key, net in def_connections.items():
        def_pins[net].add(key)
    netlist_pins = defaultdict(set)
    for key, net in connections.items():
        netlist_pins[net].add(key)
    for port in ports:
        if port in netlist_pins or ("PIN", port) in def_connections:
            netlist_pins[port].add(("PIN", port))
    wrong = 0
    for net, keys in netlist_pins.items():
        routed = {def_connections.get(key) for key in keys}
        if len(routed) != 1 or None in routed or def_pins[routed.pop()] != keys:
            wrong += 1
            if wrong <= 4:
                failures.append(f"net {net} joins other pins than in the layout")
    if wrong:
        failures.append(f"{wrong} nets differ from the layout's")

    # scanned: scan flops and the lock-up latches
    scan_flops = sum(1 for master in instances.values() if master.startswith("sg13g2_sdf"))
    lockups = sum(1 for name in instances if name.startswith("scan_lockup_"))
    if not scan_flops or not lockups:
        failures.append(f"{scan_flops} scan flops and {lockups} lock-up latches")

    logic = len(instances) - len(in_netlist)
    print(f"{len(ports)} ports, {logic} cells and {len(in_netlist)} fill cells ({options.fill_prefix}*), "
          f"{len(netlist_pins)} nets, {scan_flops} scan flops, {lockups} lock-up latches, {assigns} assigns")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {len(failures)} findings in {options.netlist}")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
