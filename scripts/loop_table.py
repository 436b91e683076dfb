#!/usr/bin/env python3
"""Tabulates each bank's loop slack in a base build and its ECO builds, from their routed loop reports."""

import argparse
import os
import sys

from check_targets import read_loop


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base build folder, or label=folder")
    parser.add_argument("ecos", nargs="+", help="ECO build folders on that base, or label=folder")
    parser.add_argument("-o", "--output", help="reStructuredText table; standard output without it")
    arguments = parser.parse_args()

    builds = []
    for argument in [arguments.base] + arguments.ecos:
        label, _, folder = argument.rpartition("=")
        folder = folder.rstrip("/")
        builds.append((label or os.path.basename(folder), os.path.join(folder, "reports", "routed_loop.rpt")))

    # the loop of a bank is its least slack into the update registers, as the targets check takes it
    try:
        loops = [read_loop(path) for _, path in builds]
    except ValueError as fault:
        print(f"loop table: FAIL {fault}")
        return 1

    base = loops[0]
    header = [f"{builds[0][0]} (ps)"]
    for label, _ in builds[1:]:
        header += [f"{label} (ps)", "change (ps)"]
    rows = []
    for bank in sorted(base):
        row = [str(bank), f"{base[bank]:.1f}"]
        for loop in loops[1:]:
            row += [f"{loop[bank]:.1f}", f"{loop[bank] - base[bank]:+.1f}"]
        rows.append(row)
    base_worst = min(base, key=base.get)
    row = ["worst", f"{base[base_worst]:.1f} (bank {base_worst})"]
    for loop in loops[1:]:
        bank = min(loop, key=loop.get)
        row += [f"{loop[bank]:.1f} (bank {bank})", f"{loop[bank] - base[base_worst]:+.1f}"]
    rows.append(row)

    inputs = [path for _, path in builds]
    lines = [f".. Written by scripts/loop_table.py from {', '.join(inputs[:-1])} and {inputs[-1]}; do not edit.",
             "",
             ".. list-table::",
             "   :header-rows: 1",
             ""]
    for row in [["bank"] + header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    text = "\n".join(lines) + "\n"

    if arguments.output:
        with open(arguments.output, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
