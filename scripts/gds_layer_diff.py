#!/usr/bin/env python3
"""Compares two GDS streams of one block layer by layer: the masks that an ECO changes.

Run as: $PYTHON_EXE scripts/gds_layer_diff.py --base A.gds --changed B.gds --top NAME [--table OUT.rst]
        [--held M8,V8,M9]

Each layer and datatype of either stream is flattened under the top cell, and the two are compared by
XOR. A layer differs when the XOR leaves any area; the table gives the changed area and the number of
changed polygons. Layers named by --held must not differ: the script then exits 1. It also exits 1 when
a stream can't be read, has no such top cell, or the two have no layer in common.
"""

import argparse
import sys

import klayout.db as db

# GDS layer numbers of the ASAP7 stream (the platform's layer map), named as masks
NAMES = {
    1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gate cut", 11: "active", 12: "n select",
    13: "p select", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3",
    35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8",
    85: "V8", 90: "M9", 95: "V9", 100: "boundary", 235: "die area",
}


def layer_name(layer, datatype):
    name = NAMES.get(layer, str(layer))
    return name if datatype == 0 else f"{name} ({layer}/{datatype})"


def read(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"ERROR {path}: no top cell {top}")
    return layout, cell


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--held", default="", help="comma-separated mask names that must not differ")
    parser.add_argument("--table", help="writes the comparison as an RST table")
    args = parser.parse_args()

    base, base_top = read(args.base, args.top)
    changed, changed_top = read(args.changed, args.top)
    if abs(base.dbu - changed.dbu) > 1e-12:
        raise SystemExit(f"ERROR the streams have different units ({base.dbu}, {changed.dbu})")
    layers = {}
    for layout, side in ((base, 0), (changed, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    common = [key for key, sides in layers.items() if None not in sides]
    if not common:
        raise SystemExit("ERROR the streams have no layer in common")

    held = {name.strip() for name in args.held.split(",") if name.strip()}
    rows = []
    faults = []
    unknown = sorted(held - {layer_name(*key) for key in layers})
    if unknown:
        raise SystemExit(f"ERROR held layers that neither stream has: {', '.join(unknown)}")
    for key in sorted(layers, key=lambda k: (k[0], k[1])):
        base_index, changed_index = layers[key]
        old = db.Region(base_top.begin_shapes_rec(base_index)) if base_index is not None else db.Region()
        new = db.Region(changed_top.begin_shapes_rec(changed_index)) if changed_index is not None else db.Region()
        difference = old ^ new
        area = difference.area() * base.dbu * base.dbu
        name = layer_name(*key)
        rows.append((name, key, old.count(), new.count(), difference.count(), area))
        if difference.count() and name in held:
            faults.append(f"held layer {name} differs: {difference.count()} polygons, {area:.3f} um2")

    width = max(len(row[0]) for row in rows)
    print(f"{'layer':<{width}}  {'gds':>7}  {'base':>9}  {'changed':>9}  {'xor':>7}  {'xor um2':>10}")
    for name, key, old, new, count, area in rows:
        print(f"{name:<{width}}  {key[0]:>3}/{key[1]:<3}  {old:>9}  {new:>9}  {count:>7}  {area:>10.3f}")
    differing = [row[0] for row in rows if row[4]]
    print(f"layers that differ: {len(differing)} ({', '.join(differing) if differing else 'none'})")

    if args.table:
        with open(args.table, "w") as table:
            table.write(f".. Written by scripts/gds_layer_diff.py from {args.base} and {args.changed}; do not edit.\n\n")
            table.write(".. list-table::\n   :header-rows: 1\n\n")
            table.write("   * - layer\n     - GDS layer\n     - polygons, base\n     - polygons, changed\n"
                        "     - polygons of the XOR\n     - XOR area (um2)\n")
            for name, key, old, new, count, area in rows:
                table.write(f"   * - {name}\n     - {key[0]}/{key[1]}\n     - {old}\n     - {new}\n"
                            f"     - {count}\n     - {area:.3f}\n")
    for fault in faults:
        print("ERROR", fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
