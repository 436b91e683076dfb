#!/usr/bin/env python3
"""Sums the PICK lines of a bench run's logs and fails unless both register files of every bank were read and written."""

import argparse
import json
import os
import re
import sys

BANKS = 8
SIDES = ("low", "high")
PICK = re.compile(r"PICK bank (\d+) low reads (\d+) writes (\d+) high reads (\d+) writes (\d+)")


def log_name(plusargs):
    """The log that the sign-off bench writes for one run, named after its plusargs."""
    return "run." + ",".join(argument.lstrip("+") for argument in plusargs.split()) + ".log"


def read_log(path):
    """Reads, writes by bank and side from one run's log; every bank must have exactly one PICK line."""
    counts = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as fault:
        raise ValueError(f"{path}: {fault.strerror}")
    for line in lines:
        if not line.startswith("PICK"):
            continue
        match = PICK.fullmatch(line.strip())
        if not match:
            raise ValueError(f"{path}: unparsed line: {line}")
        bank = int(match.group(1))
        if bank >= BANKS or bank in counts:
            raise ValueError(f"{path}: unexpected line: {line}")
        figures = [int(group) for group in match.groups()[1:]]
        counts[bank] = {"low": figures[0:2], "high": figures[2:4]}
    missing = [str(bank) for bank in range(BANKS) if bank not in counts]
    if missing:
        raise ValueError(f"{path}: no PICK line for bank {', '.join(missing)}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bench", help="the bench folder of a sign-off run, which holds run.*.log")
    parser.add_argument("--design", required=True, help="the design description whose bench runs are expected")
    arguments = parser.parse_args()

    try:
        runs = json.load(open(arguments.design))["bench"]["plusargs"]
        totals = {bank: {side: [0, 0] for side in SIDES} for bank in range(BANKS)}
        for plusargs in runs:
            counts = read_log(os.path.join(arguments.bench, log_name(plusargs)))
            for bank in range(BANKS):
                for side in SIDES:
                    totals[bank][side][0] += counts[bank][side][0]
                    totals[bank][side][1] += counts[bank][side][1]
    except (OSError, KeyError, ValueError) as fault:
        print(f"pick coverage: FAIL {fault}")
        return 1

    print(f"pick coverage over {len(runs)} runs")
    print("bank  low reads  low writes  high reads  high writes")
    faults = []
    for bank in range(BANKS):
        low = totals[bank]["low"]
        high = totals[bank]["high"]
        print(f"{bank:4}  {low[0]:9}  {low[1]:10}  {high[0]:10}  {high[1]:11}")
        for side in SIDES:
            for which, kind in enumerate(("read", "written")):
                if totals[bank][side][which] == 0:
                    faults.append(f"bank {bank} {side} register file never {kind}")
    for fault in faults:
        print(f"FAIL  {fault}")
    print("pick coverage: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
