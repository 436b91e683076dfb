#!/usr/bin/env python3
"""Holds the routed design's reports and netlist to the targets that sign-off does not measure."""

import argparse
import collections
import json
import csv
import re
import sys

import scan_chains

# targets of the specification and the plan
UTILIZATION_TOLERANCE_PCT = 0.5
SLVT_SHARE_PCT = 32.0
CELL_CEILING = 100000
PLANNED_CELLS = 50000
# Registers on port paths within 30 ps of their clock's mean, the kit's share for a 1 ns clock.
PORT_SKEW_PS = 30.0
# The tree's insertion at the port registers, latest at the slow corner, within 40% of the core period,
# so that a top can balance this block against its neighbours without a deep tree of its own.
INSERTION_PS = 400.0
# setup slack that the loop of each bank keeps for the planned change of its rule, where a revision sets none
LOOP_RESERVE_PS = 60.0
# cells that the functional ECO may add, resize and move in all, as the frozen check counts them
ECO_CELL_FIGURES = ("cells_added", "cells_resized", "cells_moved")
ECO_CELL_LIMIT = 400

# clocks and cells of the routed netlist, cells by name prefix
CLOCK_PORTS = ("core_clk", "ring_clk")
FLOP_CELLS = ("DFF", "SDF")
CLOCK_GATE_CELLS = ("ICG",)
MACRO_CELLS = ("fakeregfile_",)
MACRO_CLOCK_PINS = ("rclk", "wclk")
# twelve register files, each with a read and a write clock (a derivative names its own count)
MACRO_CLOCK_PIN_COUNT = 24
# cells the clock tree may pass between a port or gate and a clock pin, all from A to Y
CLOCK_REPEATER_CELLS = ("BUF", "HB", "INV", "CKINV")
EXCEPTION_CHECKS = ("gating", "scan")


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


def read_exceptions(path):
    """Registers left ungated or off the scan chains, as (check, group): reason."""
    try:
        lines = [line for line in open(path) if line.strip() and not line.startswith("#")]
    except OSError as fault:
        raise ValueError(f"{path}: {fault.strerror}")
    rows = list(csv.reader(lines))
    if not rows or rows[0] != ["check", "group", "reason"]:
        raise ValueError(f"{path}: no header line check,group,reason")
    exceptions = {}
    for row in rows[1:]:
        if len(row) != 3 or row[0] not in EXCEPTION_CHECKS or not row[1].strip() or not row[2].strip():
            raise ValueError(f"{path}: unparsed line: {','.join(row)}")
        if (row[0], row[1]) in exceptions:
            raise ValueError(f"{path}: {row[0]} {row[1]} given twice")
        exceptions[(row[0], row[1])] = row[2].strip()
    return exceptions


def read_macro_exceptions(path):
    """Register file clock pins left ungated, as (instance, pin): reason."""
    try:
        lines = [line for line in open(path) if line.strip() and not line.startswith("#")]
    except OSError as fault:
        raise ValueError(f"{path}: {fault.strerror}")
    rows = list(csv.reader(lines))
    if not rows or rows[0] != ["instance", "pin", "reason"]:
        raise ValueError(f"{path}: no header line instance,pin,reason")
    exceptions = {}
    for row in rows[1:]:
        if len(row) != 3 or not row[0].strip() or row[1] not in MACRO_CLOCK_PINS or not row[2].strip():
            raise ValueError(f"{path}: unparsed line: {','.join(row)}")
        if (row[0], row[1]) in exceptions:
            raise ValueError(f"{path}: {row[0]} {row[1]} given twice")
        exceptions[(row[0], row[1])] = row[2].strip()
    return exceptions


def register_group(name):
    """A flop's register with bits, array indexes and instance numbers folded (u_bank_*.u_slots.mark)."""
    parts = name.split("$")[0].split(".")
    instances = [re.sub(r"_\d+$", "_*", re.sub(r"\[\d+\]", "[*]", part)) for part in parts[:-1]]
    return ".".join(instances + [re.sub(r"(\[\d+\])+$", "", parts[-1])])


def clock_sources(instances):
    """Each flop's clock port and the clock gate nearest its clock pin, or None, and the same for each
    register file clock pin, by (instance, pin)."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith(CLOCK_GATE_CELLS) and "GCLK" in pins:
            drivers[pins["GCLK"]] = name
        elif cell.startswith(CLOCK_REPEATER_CELLS) and "Y" in pins:
            drivers[pins["Y"]] = name

    def source(net, start):
        gate, seen = None, set()
        while net not in CLOCK_PORTS:
            if net in seen or net not in drivers:
                raise ValueError(f"{start}: clock net {net} reaches neither a clock port nor a clock gate")
            seen.add(net)
            cell, pins = instances[drivers[net]]
            if cell.startswith(CLOCK_GATE_CELLS) and gate is None:
                gate = drivers[net]
            net = pins.get("CLK" if cell.startswith(CLOCK_GATE_CELLS) else "A")
        return net, gate

    sources, macro_sources = {}, {}
    for name, (cell, pins) in instances.items():
        if cell.startswith(FLOP_CELLS):
            clock_pins = [pin for pin in pins if "clk" in pin.lower()]
            if not clock_pins:
                raise ValueError(f"{name}: {cell} has no clock pin")
            found = {source(pins[pin], name) for pin in clock_pins}
            if len(found) != 1:
                raise ValueError(f"{name}: clock pins on different clocks or gates")
            sources[name] = found.pop()
        elif cell.startswith(MACRO_CELLS):
            for pin in MACRO_CLOCK_PINS:
                if not pins.get(pin):
                    raise ValueError(f"{name}: {cell} has no net on {pin}")
                macro_sources[(name, pin)] = source(pins[pin], f"{name}/{pin}")
    return sources, macro_sources


def scan_members(instances):
    """The flops of each chain from scan_in to scan_out, walked back from scan_out."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        kind = scan_chains.repeater_kind(cell, name)
        if kind and kind[1] in pins:
            drivers[pins[kind[1]]] = name
        elif cell.startswith(FLOP_CELLS) and "QN" in pins:
            drivers[pins["QN"]] = name
    chains = []
    for chain in range(scan_chains.SCAN_CHAINS):
        net, flops, seen = f"scan_out[{chain}]", [], set()
        while net != f"scan_in[{chain}]":
            if net in seen or net not in drivers:
                raise ValueError(f"chain {chain}: net {net} is driven by no flop or repeater")
            seen.add(net)
            cell, pins = instances[drivers[net]]
            kind = scan_chains.repeater_kind(cell, drivers[net])
            if kind:
                net = pins.get(kind[0])
            elif "SI" in pins:
                flops.append(drivers[net])
                net = pins["SI"]
            else:
                raise ValueError(f"chain {chain}: {drivers[net]} ({cell}) has no scan input")
        chains.append(flops[::-1])
    return chains


def table(header, rows):
    """A Markdown table, for the README."""
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    return "\n".join(lines + ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--size", required=True)
    parser.add_argument("--port-registers", required=True)
    parser.add_argument("--loop", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist, read for clock gating and scan")
    parser.add_argument("--exceptions", required=True, help="registers left ungated or off the chains, with reasons")
    parser.add_argument("--utilization", type=float, default=56.0, help="the outline's starting utilization in percent")
    parser.add_argument("--more-exceptions", action="append", default=[],
                        help="rows of a revision or of its spare cells, added to the exceptions (may be repeated)")
    parser.add_argument("--eco-report", help="the ECO's sign-off report, for the cells that the ECO added, resized and moved")
    parser.add_argument("--macro-clock-exceptions",
                        help="register file clock pins left ungated, with reasons; without it every such pin must be gated")
    parser.add_argument("--macro-clock-pins", type=int, default=MACRO_CLOCK_PIN_COUNT,
                        help="register file clock pins in the netlist")
    parser.add_argument("--loop-reserve", type=float, default=LOOP_RESERVE_PS,
                        help=f"setup slack in ps that every bank's loop keeps before the ECO, {LOOP_RESERVE_PS:g} unless given")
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
        exceptions = read_exceptions(arguments.exceptions)
        for path in arguments.more_exceptions:
            more = read_exceptions(path)
            twice = sorted(set(more) & set(exceptions))
            if twice:
                raise ValueError(f"{path}: {twice[0][0]} {twice[0][1]} given twice")
            exceptions.update(more)
        try:
            instances = scan_chains.read_netlist(arguments.netlist)
        except OSError as fault:
            raise ValueError(f"{arguments.netlist}: {fault.strerror}")
        macro_exceptions = read_macro_exceptions(arguments.macro_clock_exceptions) if arguments.macro_clock_exceptions else {}
        sources, macro_sources = clock_sources(instances)
    except ValueError as fault:
        print(f"FAIL  reports: {fault}")
        print("targets: FAIL")
        return 1

    judge("starting utilization", abs(utilization - arguments.utilization) <= UTILIZATION_TOLERANCE_PCT,
          f"{utilization:.2f}%, target {arguments.utilization:g}%")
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

    def loop_text(bar):
        short = [bank for bank in sorted(loop) if loop[bank] < bar]
        return (f"worst bank {worst} at {loop[worst]:.1f} ps, at least {bar:g} in every bank, "
                + (f"banks under it: {' '.join(str(bank) for bank in short)}" if short else "none under it"))

    if arguments.eco_report:
        # the ECO spends the reserve: its loop must meet timing, and its cells stay within the limit
        judge("loop after the ECO", loop[worst] >= 0.0, loop_text(0.0))
        try:
            figures = json.load(open(arguments.eco_report))["figures"]
            changed = {figure: int(figures[figure]) for figure in ECO_CELL_FIGURES}
        except (OSError, ValueError, KeyError, TypeError) as fault:
            judge("ECO cells", False, f"{arguments.eco_report}: cannot read {fault}")
        else:
            total = sum(changed.values())
            judge("ECO cells", total <= ECO_CELL_LIMIT,
                  ", ".join(f"{figure} {count}" for figure, count in changed.items())
                  + f", {total} in all, at most {ECO_CELL_LIMIT}")
    else:
        judge("loop reserve", loop[worst] >= arguments.loop_reserve, loop_text(arguments.loop_reserve))

    flops = {name: instances[name][0] for name in sources}
    used = set()

    def explained(check, groups):
        """The groups as a table with their reasons, and the groups without one."""
        rows, missing = [], []
        for group, count in sorted(groups.items()):
            reason = exceptions.get((check, group))
            if reason is None:
                missing.append(group)
            used.add((check, group))
            rows.append((group, count, reason or "NO REASON"))
        print(table(("group", "flops", "reason"), rows))
        return missing

    # clock gating by unit
    units = collections.defaultdict(lambda: [0, 0])
    ungated = collections.Counter()
    for name in flops:
        unit = units[name.split(".")[0]]
        unit[0] += 1
        if sources[name][1]:
            unit[1] += 1
        else:
            ungated[register_group(name)] += 1
    count, gated = (sum(unit[index] for unit in units.values()) for index in (0, 1))
    print("\nclock gating by unit")
    print(table(("unit", "flops", "gated", "share"),
                [(unit, unit_count, unit_gated, f"{100.0 * unit_gated / unit_count:.1f}%")
                 for unit, (unit_count, unit_gated) in sorted(units.items())]
                + [("all", count, gated, f"{100.0 * gated / count:.1f}%")]))
    print("\nungated registers")
    missing = explained("gating", ungated)
    judge("clock gating", not missing,
          f"{gated} of {count} flops behind a clock gate ({100.0 * gated / count:.1f}%), "
          f"{len(ungated)} ungated groups, {len(missing)} without a reason"
          + "".join(f"\n      {group}" for group in missing))

    # register file clock pins, each gated or listed with its reason
    gated_pins = {key for key, (_, gate) in macro_sources.items() if gate}
    print("\nregister file clock pins")
    print(table(("pin", "pins", "gated", "listed"),
                [(pin, sum(1 for key in macro_sources if key[1] == pin), sum(1 for key in gated_pins if key[1] == pin),
                  sum(1 for key in macro_exceptions if key[1] == pin)) for pin in MACRO_CLOCK_PINS]
                + [("all", len(macro_sources), len(gated_pins), len(macro_exceptions))]))
    macro_clocks = collections.Counter(clock for clock, _ in macro_sources.values())
    print("clocks: " + ", ".join(f"{number} pins on {clock}" for clock, number in sorted(macro_clocks.items())))
    unlisted = sorted(key for key in macro_sources if key not in gated_pins and key not in macro_exceptions)
    listed_gated = sorted(key for key in macro_exceptions if key in gated_pins)
    listed_missing = sorted(key for key in macro_exceptions if key not in macro_sources)
    faults = ([f"{name}/{pin} ungated and not listed" for name, pin in unlisted]
              + [f"{name}/{pin} listed but gated by {macro_sources[(name, pin)][1]}" for name, pin in listed_gated]
              + [f"{name}/{pin} listed but not in the netlist" for name, pin in listed_missing])
    if len(macro_sources) != arguments.macro_clock_pins:
        faults.insert(0, f"{len(macro_sources)} clock pins in the netlist, {arguments.macro_clock_pins} expected")
    judge("register file clock gating", not faults,
          f"{len(gated_pins)} of {len(macro_sources)} clock pins behind a clock gate, "
          f"{len(macro_exceptions)} listed"
          + "".join(f"\n      {fault}" for fault in faults))

    # full scan
    # We walk the chains back from scan_out for their members. The shift simulation's tracer walks
    # them forward, and its lengths must agree.
    chains, lengths = None, None
    try:
        chains = scan_members(instances)
    except ValueError as fault:
        judge("scan chains", False, str(fault))
    try:
        lengths = [length for length, _ in scan_chains.trace(instances)]
    except ValueError as fault:
        judge("scan trace", False, str(fault))
    if chains is not None:
        on_chain = collections.Counter(flop for chain in chains for flop in chain)
        twice = sorted(flop for flop, number in on_chain.items() if number > 1)
        print("\nscan chains")
        print(table(("chain", "clock", "flops"),
                    [(number, ", ".join(sorted({sources[flop][0] for flop in chain})), len(chain))
                     for number, chain in enumerate(chains)]))
        judge("scan chains", not twice, f"{len(chains)} chains from scan_in to scan_out, {len(twice)} flops on two chains"
              + "".join(f"\n      {flop}" for flop in twice))
        if lengths is not None:
            agree = lengths == [len(chain) for chain in chains]
            judge("scan trace", agree, f"chain lengths {'agree' if agree else 'differ'} with the shift simulation's tracer")

        off_chain = collections.Counter(register_group(flop) for flop in flops if flop not in on_chain)
        print("\nregisters off the chains")
        missing = explained("scan", off_chain)
        judge("full scan", not missing,
              f"{len(on_chain)} of {len(flops)} flops on the chains ({100.0 * len(on_chain) / len(flops):.2f}%), "
              f"{len(off_chain)} groups off them, {len(missing)} without a reason"
              + "".join(f"\n      {group}" for group in missing))

    # spare cells by function: a spare is in use once a pin of it leaves its cluster's tie
    spares = collections.defaultdict(lambda: [0, 0])
    for name, (cell, pins) in instances.items():
        if not name.startswith("spares.") or cell.startswith("TIE"):
            continue
        function = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        tie = re.sub(r"\.[^.]+$", ".tie_", name)
        inputs = [net for pin, net in pins.items() if pin not in ("CLK", "SE", "SI", "QN", "Y")]
        in_use = bool(pins.get("Y")) or any(not net.startswith(tie) for net in inputs)
        spares[function][1 if in_use else 0] += 1
    if spares:
        print("\nspare cells")
        print(table(("function", "free", "in use"),
                    [(function, free, used) for function, (free, used) in sorted(spares.items())]
                    + [("all", sum(free for free, _ in spares.values()), sum(used for _, used in spares.values()))]))

    # rows of a check that could not run are left to that check's failure
    checked = {"gating"} | ({"scan"} if chains is not None else set())
    stale = sorted(key for key in exceptions if key[0] in checked and key not in used)
    print()
    judge("reasons", not stale, f"{len(exceptions) - len(stale)} rows in use, {len(stale)} stale"
          + "".join(f"\n      {check} {group}" for check, group in stale))

    print("targets:", "PASS" if all(results) else "FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
