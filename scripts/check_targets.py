#!/usr/bin/env python3
"""Holds the routed design's reports to the targets that sign-off does not measure."""

import argparse
import collections
import re
import sys

# targets of the specification and the plan
STARTING_UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 0.5
SLVT_SHARE_PCT = 32.0
CELL_CEILING = 100000
PLANNED_CELLS = 50000
# Registers on port paths within 30 ps of their clock's mean, the kit's share for a 1 ns clock.
PORT_SKEW_PS = 30.0
# The tree's insertion at the port registers, latest at the slow corner, within 40% of the core period,
# so that a top can balance this block against its neighbours without a deep tree of its own.
INSERTION_PS = 400.0
# setup slack that the loop of each bank keeps for the planned change of its rule
LOOP_RESERVE_PS = 60.0


def read_lines(path):
    """The lines of a report, without comment lines."""
    try:
        return [line.rstrip("\n") for line in open(path) if not line.startswith("#")]
    except OSError as fault:
        raise ValueError(f"{path}: {fault.strerror}")


def read_floorplan(path):
    for line in read_lines(path):
        match = re.fullmatch(r"core ([\d.]+) x ([\d.]+) um, cells and macros ([\d.]+) um2, utilization ([\d.]+)%", line)
        if match:
            return float(match.group(4))
        raise ValueError(f"{path}: unparsed line: {line}")
    raise ValueError(f"{path}: no utilization")


def read_size(path):
    lines = read_lines(path)
    match = re.fullmatch(r"cells (\d+), LVT (\d+), SLVT (\d+) \(([\d.]+)%\), taps (\d+), macros (\d+), fill (\d+)", lines[0] if lines else "")
    if not match:
        raise ValueError(f"{path}: unparsed line: {lines[0] if lines else 'none'}")
    cells, lvt, slvt = (int(match.group(number)) for number in (1, 2, 3))
    if lvt + slvt != cells:
        raise ValueError(f"{path}: LVT and SLVT do not add up to the cells")
    return cells, slvt


def read_port_registers(path):
    clocks = collections.defaultdict(list)
    for line in read_lines(path):
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}: unparsed line: {line}")
        clocks[words[1]].append((float(words[2]), float(words[3])))
    if not clocks:
        raise ValueError(f"{path}: no port registers")
    return clocks


def read_loop(path):
    slacks = {}
    lines = read_lines(path)
    if not lines or lines[0].split()[:2] != ["bank", "into_s4"]:
        raise ValueError(f"{path}: no table of the loop")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 4 or not words[0].isdigit():
            raise ValueError(f"{path}: unparsed line: {line}")
        if "none" in words[1:]:
            raise ValueError(f"{path}: bank {words[0]} has no timed loop path")
        slacks[int(words[0])] = min(float(word) for word in words[1:])
    if len(slacks) != 8:
        raise ValueError(f"{path}: {len(slacks)} banks, 8 expected")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--size", required=True)
    parser.add_argument("--port-registers", required=True)
    parser.add_argument("--loop", required=True)
    arguments = parser.parse_args()

    results = []

    def judge(name, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")

    try:
        utilization = read_floorplan(arguments.floorplan)
        cells, slvt = read_size(arguments.size)
        clocks = read_port_registers(arguments.port_registers)
        loop = read_loop(arguments.loop)
    except ValueError as fault:
        print(f"FAIL  reports: {fault}")
        print("targets: FAIL")
        return 1

    judge("starting utilization", abs(utilization - STARTING_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"{utilization:.2f}%, target {STARTING_UTILIZATION_PCT:.0f}%")
    share = 100.0 * slvt / cells
    judge("SLVT share", share <= SLVT_SHARE_PCT, f"{slvt} of {cells} cells, {share:.1f}%, at most {SLVT_SHARE_PCT:.0f}%")
    judge("placed cells", cells <= CELL_CEILING, f"{cells}, ceiling {CELL_CEILING}, planned about {PLANNED_CELLS}")
    for clock, registers in sorted(clocks.items()):
        for corner, index in (("slow, latest", 0), ("fast, earliest", 1)):
            times = [register[index] for register in registers]
            mean = sum(times) / len(times)
            skew = max(abs(time - mean) for time in times)
            judge(f"port skew {clock} ({corner})", skew <= PORT_SKEW_PS,
                  f"{len(times)} registers within {skew:.1f} ps of the mean {mean:.1f} ps, at most {PORT_SKEW_PS:.0f}")
        mean = sum(register[0] for register in registers) / len(registers)
        judge(f"insertion {clock}", mean <= INSERTION_PS, f"{mean:.1f} ps at the slow corner, at most {INSERTION_PS:.0f}")
    worst = min(loop, key=loop.get)
    judge("loop reserve", loop[worst] >= LOOP_RESERVE_PS,
          f"worst bank {worst} at {loop[worst]:.1f} ps, at least {LOOP_RESERVE_PS:.0f}")

    print("targets:", "PASS" if all(results) else "FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
