#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

TOLERANCE = 0.010


def parse_liberty(path):
    # groups as (name, arguments, attributes, children)
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = ("library_file", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1][2][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = close + 2
            else:
                position = close + 2 if after == ";" else close + 1
        else:
            position += 1
    return root


def arcs_of(cell):
    # (pin, related pin, timing type) for every timing group, bus groups applied to each of their bits
    arcs = set()
    directions = {}

    def visit(group, names):
        kind, arguments, attributes, children = group
        if kind in ("pin", "bus"):
            names = arguments
            if "direction" in attributes:
                for name in names:
                    directions[name] = attributes["direction"]
        for child in children:
            if child[0] == "timing":
                for name in names:
                    for related in child[2].get("related_pin", "").split():
                        arcs.add((name, related, child[2].get("timing_type", "combinational")))
            else:
                visit(child, names)

    visit(cell, [])
    return arcs, directions


def read_ports(path):
    # (port, direction, check, clock) to (value, kind), kind "bound" where set_max_delay alone times the paths
    table = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"FAIL {path} line {number}: {line.strip()!r}")
        name, direction, check, clock, value, kind = fields
        table[(name, direction, check, clock)] = (None if value == "-" else float(value), kind)
    return table


def listed_items(path, check):
    # rows of the pending list keyed CHECK:ITEM, with ITEM a pattern of port names
    items = {}
    for line in open(path):
        fields = line.split(maxsplit=1)
        if fields and fields[0].startswith(check + ":"):
            items[fields[0].split(":", 1)[1]] = fields[1].strip() if len(fields) > 1 else ""
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("block")
    parser.add_argument("model")
    parser.add_argument("--bound", required=True, help="port timing of the block under the delivered constraints")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    failures = []
    optimistic = []
    library = parse_liberty(options.liberty)
    cells = [group for top in library[3] for group in top[3] if group[0] == "cell" and group[1] == ["tiadc_cal"]]
    if len(cells) != 1:
        sys.exit(f"FAIL no cell tiadc_cal in {options.liberty}")
    arcs, directions = arcs_of(cells[0])
    bus_bits = {}
    for name in directions:
        bus_bits.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(name)

    def has_arc(port, clock, kinds):
        base = re.sub(r"\[\d+\]$", "", port)
        return any((name, clock, kind) in arcs for name in (port, base) for kind in kinds)

    block = read_ports(options.block)
    model = read_ports(options.model)
    bound = read_ports(options.bound)
    # A path that ends on no clock ends on a pin without a check: in the block a multiplexer input held off by
    # case analysis, in the model's top a model pin without arcs. Such a key is no arc.
    timed = {key for key, (value, _) in block.items() if value is not None}
    modelled = {key for key, (value, _) in model.items() if value is not None and key[3] != "none"}

    # arcs that the block's own paths call for
    # A path that set_max_delay alone times may have no arc, where the delivered constraints time it with the
    # same bound. Its arc would count from the clock pin, while the bound leaves out the clock insertion.
    kinds = {("input", "max"): ("setup_rising", "recovery_rising"), ("input", "min"): ("hold_rising", "removal_rising"),
             ("output", "max"): ("rising_edge",), ("output", "min"): ("rising_edge",)}
    left_out = []
    for key in sorted(timed - modelled):
        port, direction, check, clock = key
        value, kind = block[key]
        if kind != "bound":
            failures.append(f"{port} {check} against {clock}: timed in the block, not in the model")
            continue
        stated, stated_kind = bound.get(key, (None, "-"))
        if stated_kind != "bound" or stated is None:
            failures.append(f"{port} {check} against {clock}: no arc, and the delivered constraints do not bound it")
        elif abs(stated - value) > TOLERANCE:
            failures.append(f"{port} {check} against {clock}: no arc, and the delivered bound gives {stated:.4f} "
                            f"for {value:.4f} ns")
        else:
            left_out.append(key)
    for port, direction, check, clock in sorted(timed & modelled):
        if clock != "none" and not has_arc(port, clock, kinds[(direction, check)]):
            failures.append(f"{port}: no {' or '.join(kinds[(direction, check)])} arc to {clock}")
    for port, direction, check, clock in sorted(modelled - timed):
        failures.append(f"{port} {check} against {clock}: timed in the model, not in the block")

    # lane inputs, a setup and a hold arc against their own lane clock
    lane_ports = [port for port in {key[0] for key in block} if re.match(r"lane\d_(data\[\d+\]|frame)$", port)]
    if len(lane_ports) != 52:
        failures.append(f"{len(lane_ports)} lane input pins, not 52")
    for port in sorted(lane_ports):
        clock = port[:5] + "_clk"
        for kind in ("setup_rising", "hold_rising"):
            if not has_arc(port, clock, (kind,)):
                failures.append(f"{port}: no {kind} arc to {clock}")

    # every arc of the model judged by a port check
    checks = {"setup_rising": ("input", "max"), "recovery_rising": ("input", "max"), "hold_rising": ("input", "min"),
              "removal_rising": ("input", "min"), "rising_edge": ("output", "max min")}
    clock_arcs = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")
    judged = 0
    for pin, related, kind in sorted(arcs):
        if kind in clock_arcs:
            continue
        if kind not in checks:
            failures.append(f"{pin}: a {kind} arc to {related}, which this check does not judge")
            continue
        direction, check_list = checks[kind]
        for bit in [name for name in bus_bits.get(pin, [pin]) if name != pin] or [pin]:
            for check in check_list.split():
                if (bit, direction, check, related) in timed & modelled:
                    judged += 1
                else:
                    failures.append(f"{bit}: the {kind} arc to {related} has no {check} path to judge it by")

    # values, block against model
    # A model that reads a port better than the block is optimistic, and no pending row covers that.
    print(f"{'port':<20} {'dir':<6} {'check':<5} {'clock':<10} {'block ns':>9} {'model ns':>9} {'diff ps':>8}")
    worst = {}
    for key in sorted(timed & modelled):
        port, direction, check, clock = key
        value, model_value = block[key][0], model[key][0]
        difference = model_value - value
        better = difference if direction == "input" or check == "min" else -difference
        group = (re.sub(r"\[\d+\]$", "", port), direction, check, clock)
        if group not in worst or abs(difference) > abs(worst[group][2]):
            worst[group] = (value, model_value, difference)
        if better > TOLERANCE:
            optimistic.append(f"{port} {check} against {clock}: model {model_value:.4f}, block {value:.4f} ns, "
                              f"optimistic by {1000 * better:.1f} ps")
        elif abs(difference) > TOLERANCE:
            failures.append(f"{port} {check} against {clock}: model {model_value:.4f}, block {value:.4f} ns")
    for (port, direction, check, clock), (value, model_value, difference) in sorted(worst.items()):
        print(f"{port:<20} {direction:<6} {check:<5} {clock:<10} {value:9.3f} {model_value:9.3f} {1000 * difference:8.1f}")
    for port, direction, check, clock in left_out:
        value, stated = block[(port, direction, check, clock)][0], bound[(port, direction, check, clock)][0]
        print(f"{port:<20} {direction:<6} {check:<5} {clock:<10} {value:9.3f} {'no arc':>9}  bound {stated:.3f} ns in the "
              f"delivered constraints")

    listed = listed_items(options.pending, "views_lib")
    others = [abs(difference) for (port, *_), (_, _, difference) in worst.items()
              if not any(fnmatch.fnmatchcase(port, item) for item in listed)]
    print(f"largest difference on the ports that are not listed: {1000 * max(others, default=0.0):.1f} ps")
    memory = options.block.rsplit(".", 1)[0] + ".memory"
    through = [line.strip() for line in open(memory) if line.strip()]
    print(f"{len(arcs)} arcs in the model, {judged} judged by {len(timed & modelled)} port checks, "
          f"{len(left_out)} port checks without an arc under a delivered bound, tolerance {1000 * TOLERANCE:.0f} ps, "
          f"{len(through)} worst port paths through a memory")
    # a finding on a port that the pending list names is printed as listed, and leaves the check open
    open_items = set()
    unlisted = list(optimistic)
    for failure in failures:
        port = re.sub(r"\[\d+\]$", "", failure.split()[0].rstrip(":"))
        items = [item for item in listed if fnmatch.fnmatchcase(port, item)]
        if items:
            open_items.update(items)
            print(f"LISTED {failure}")
        else:
            unlisted.append(failure)
    for failure in unlisted[:40]:
        print(f"FAIL {failure}")
    if unlisted:
        print(f"FAIL {len(unlisted)} findings in {options.liberty}")
        sys.exit(1)
    if open_items:
        print(f"OPEN {len(failures)} findings, all listed in {options.pending} ({', '.join(sorted(open_items))})")
    else:
        print("PASS")


if __name__ == "__main__":
    main()
