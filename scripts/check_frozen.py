#!/usr/bin/env python3
"""Holds an ECO's routed DEF to the base's macros and power grid, which the frozen check cannot name.

Every macro must keep its place and orientation, and the supply nets' special wiring must be the same
shapes on every layer (the M5 and M6 straps share their layers with signal routing, so the frozen
check cannot hold them by layer). Exits 1 on any difference or on a DEF that it cannot read.
"""

import argparse
import collections
import re
import sys


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no {name} section")
    return match.group(1)


def read_def(path, macro_masters):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    macros = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        if not any(re.fullmatch(pattern, words[2]) for pattern in macro_masters):
            continue
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not place:
            raise ValueError(f"{path}: macro {words[1]} has no placement")
        macros[words[1]] = (words[2], place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))

    # special wiring as (net, layer, shape text), one per routed statement
    shapes = collections.Counter()
    for net_entry in section(text, "SPECIALNETS", path).split(";"):
        words = net_entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for statement in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", net_entry)[1:]:
            statement = " ".join(statement.split())
            layer = statement.split()[0] if statement else ""
            shapes[(net, layer, statement)] += 1
    if not shapes:
        raise ValueError(f"{path}: no special wiring read")
    return macros, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="routed DEF of the base revision")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO")
    parser.add_argument("--macros", nargs="+", default=["fakeregfile_.*"], help="masters of the macros")
    arguments = parser.parse_args()

    base_macros, base_shapes = read_def(arguments.base, arguments.macros)
    eco_macros, eco_shapes = read_def(arguments.eco, arguments.macros)
    faults = []
    if not base_macros:
        faults.append("the base DEF holds no macro")
    for name in sorted(set(base_macros) | set(eco_macros)):
        if base_macros.get(name) != eco_macros.get(name):
            faults.append(f"macro {name}: {base_macros.get(name)} in the base, {eco_macros.get(name)} in the ECO")

    by_layer = collections.Counter()
    for key, count in base_shapes.items():
        by_layer[key[1]] += count
    differ = collections.Counter()
    for key in set(base_shapes) | set(eco_shapes):
        if base_shapes[key] != eco_shapes[key]:
            differ[(key[0], key[1])] += abs(base_shapes[key] - eco_shapes[key])
    for (net, layer), count in sorted(differ.items()):
        faults.append(f"special wiring of {net} on {layer}: {count} shapes differ")

    print(f"macros: {len(base_macros)} in the base, {len(eco_macros)} in the ECO")
    print("special wiring shapes by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
    for fault in faults:
        print(f"FAIL  {fault}")
    print("frozen macros and grid: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as fault:
        print(f"FAIL  {fault}")
        print("frozen macros and grid: FAIL")
        sys.exit(1)
