#!/usr/bin/env python3
"""Writes the gate-level patch between the base and the changed synthesized netlists as layout edits.

Both netlists must use the base netlist's names for every cell that stays (the changed one is the base
netlist after a logic ECO). A net is known by its driver, so the edits apply to a routed database in
which buffers, hold chains and clock trees have split the synthesized nets. The output is a Tcl file of
calls to procedures that the layout ECO script defines:

    eco_add_cell NAME MASTER
    eco_connect CELL PIN DRIVER_CELL DRIVER_PIN      (DRIVER_CELL "port:" names an input port)
    eco_remove_cell NAME

and a short summary that the run record quotes.
"""

import argparse
import collections
import re
import sys


def read_directions(paths):
    """Output pins of every cell in the LEF files, as {master: set(pins)}."""
    outputs = collections.defaultdict(set)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)
    if not outputs:
        raise ValueError("no output pins read from the LEF files")
    outputs["ASSIGN"].add("Y")
    return outputs


def read_netlist(path):
    """Ports {name: direction} and instances {name: (master, {pin: net})}, bits of buses as net[i]."""
    text = open(path).read()
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*?)\bendmodule", text, re.S)
    if not body:
        raise ValueError(f"{path}: no module found")
    text = re.sub(r"//[^\n]*", "", body.group(1))
    ports = {}
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*(\((.*?)\))?\s*;", text, re.M | re.S):
        kind, bus, name, _, connections = match.groups()
        name = name.lstrip("\\")
        if kind in ("input", "output", "inout"):
            if bus:
                high, low = (int(value) for value in re.findall(r"\d+", bus))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
            continue
        if kind == "wire":
            continue
        if connections is None:
            raise ValueError(f"{path}: unparsed statement for {name}")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)", connections):
            # a bus pin takes a concatenation, most significant bit first
            if value.startswith("{"):
                bits = [bit.strip() for bit in value.strip("{} \n").split(",")]
                named = {f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)}
            else:
                named = {pin: value}
            for bit_pin, net in named.items():
                net = net.strip().lstrip("\\")
                if not net:
                    continue
                if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                    raise ValueError(f"{path}: constant {net} on {name}/{bit_pin}; expected tie cells")
                pins[bit_pin] = net
        instances[name] = (kind, pins)
    # an assign joins two nets, which the tracing treats as a buffer
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        instances[f"assign {left.lstrip(chr(92))}"] = ("ASSIGN", {"A": right.lstrip("\\"), "Y": left.lstrip("\\")})
    if len(re.findall(r"^\s*assign\b", text, re.M)) != sum(1 for name in instances if name.startswith("assign ")):
        raise ValueError(f"{path}: unparsed assign statement")
    if not instances:
        raise ValueError(f"{path}: no instances read")
    return ports, instances


def drivers(ports, instances, outputs):
    """The driver of each net: ("port:", name) or (cell, pin)."""
    driver = {}
    for name, direction in ports.items():
        if direction == "input":
            driver[name] = ("port:", name)
    for name, (master, pins) in instances.items():
        if master == "ASSIGN":
            if pins["Y"] in driver:
                raise ValueError(f"net {pins['Y']} has two drivers")
            driver[pins["Y"]] = (name, "Y")
            continue
        if master not in outputs:
            raise ValueError(f"cell {name}: master {master} is not in the LEF files")
        for pin, net in pins.items():
            if pin in outputs[master]:
                if net in driver:
                    raise ValueError(f"net {net} has two drivers")
                driver[net] = (name, pin)
    return driver


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="base synthesized netlist")
    parser.add_argument("--changed", required=True, help="base netlist after the logic ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--summary", required=True, help="summary to write")
    arguments = parser.parse_args()

    outputs = read_directions(arguments.lef)
    base_ports, base = read_netlist(arguments.base)
    changed_ports, changed = read_netlist(arguments.changed)
    if base_ports != changed_ports:
        raise ValueError("the ports differ between the netlists")
    base_driver = drivers(base_ports, base, outputs)
    changed_driver = drivers(changed_ports, changed, outputs)

    added = sorted(name for name in changed if name not in base)
    removed = sorted(name for name in base if name not in changed)
    lines = ["# Gate-level patch of the layout ECO, written by scripts/eco_gate_patch.py; do not edit", ""]
    for name in added:
        lines.append(f"eco_add_cell {{{name}}} {changed[name][0]}")

    moved = 0
    connections = 0
    for name in sorted(changed):
        master, pins = changed[name]
        if name in base and base[name][0] != master:
            raise ValueError(f"cell {name} changed its master from {base[name][0]} to {master}")
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                continue
            if net not in changed_driver:
                raise ValueError(f"net {net} at {name}/{pin} has no driver in the changed netlist")
            source = changed_driver[net]
            if name in base:
                old_net = base[name][1].get(pin)
                if old_net is not None and base_driver.get(old_net) == source:
                    continue
                moved += 1
            else:
                connections += 1
            lines.append(f"eco_connect {{{name}}} {pin} {{{source[0]}}} {source[1]}")
    for name in removed:
        lines.append(f"eco_remove_cell {{{name}}}")
    open(arguments.patch, "w").write("\n".join(lines) + "\n")

    by_master = collections.Counter(changed[name][0] for name in added)
    # each added cell counts for the unit of the first named register or block that it feeds
    loads = collections.defaultdict(list)
    for name, (master, pins) in changed.items():
        for pin, net in pins.items():
            if pin not in outputs[master]:
                loads[net].append(name)
    by_unit = collections.Counter()
    by_unit_function = collections.defaultdict(collections.Counter)
    for name in added:
        unit, seen, front = "none", {name}, [name]
        while front and unit == "none":
            following = []
            for cell in front:
                for pin, net in changed[cell][1].items():
                    if pin not in outputs[changed[cell][0]]:
                        continue
                    for load in loads[net]:
                        if load.startswith("u_"):
                            unit = load.split(".")[0]
                        elif load not in seen:
                            seen.add(load)
                            following.append(load)
            front = following
        by_unit[unit] += 1
        by_unit_function[unit][changed[name][0].rsplit("_ASAP7", 1)[0]] += 1
    # the most of each function that any one bank took, the measure of a bank's spare set
    most_in_bank = collections.Counter()
    for unit, functions in by_unit_function.items():
        if unit.startswith("u_bank_"):
            for function, count in functions.items():
                most_in_bank[function] = max(most_in_bank[function], count)
    summary = [
        f"cells added {len(added)}, cells removed {len(removed)}, pins of staying cells moved {moved}, "
        f"pins of added cells connected {connections}",
        "added by master: " + ", ".join(f"{master} {count}" for master, count in by_master.most_common()),
        "added by the unit that they feed: " + ", ".join(f"{unit} {count}" for unit, count in sorted(by_unit.items())),
        "most in one bank by function: " + " ".join(f"{function} {count}" for function, count in most_in_bank.most_common()),
        "outside the banks by function: " + "; ".join(
            f"{unit} " + " ".join(f"{function} {count}" for function, count in functions.most_common())
            for unit, functions in sorted(by_unit_function.items()) if not unit.startswith("u_bank_")),
    ]
    open(arguments.summary, "w").write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as fault:
        print(f"eco_gate_patch: {fault}", file=sys.stderr)
        sys.exit(1)
