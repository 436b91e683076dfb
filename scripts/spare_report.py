#!/usr/bin/env python3
"""Tables of the compact base's spare cells and of a metal-only ECO on them, in RST.

Reads the base's and the ECO's routed DEF, the ECO's map of patch cells to spares and both loop reports.
Gives the spares by site with their area, the distance from each bank's update registers to the nearest
spares, the spares in use and free by function, how far each used spare lies from the pins it connects
to, the nets whose wiring differs, and each bank's loop before and after the change.
"""

import argparse
import collections
import re
import statistics
import sys

import layout_report

UPDATE_REGISTERS = r"u_bank_(\d)\.(update_entry|outcome_rule_failed)"
OUTPUT_PINS = ("Y", "QN", "L", "H")
SKIPPED_PREFIXES = ("FILLER", "TAPCELL", "fakeregfile")


def nets_text(path):
    """Each net's DEF statement, as one line, by name."""
    nets = {}
    for section, text in layout_report.def_statements(path, ("NETS",)):
        if section == "NETS":
            nets[layout_report.unescape(text.split()[1])] = text
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets


def centre(design, masters, name):
    master, x, y, orient = design["components"][name]
    units = design["units"]
    size = masters[master]
    return x / units + size["width"] / 2, y / units + size["height"] / 2


def site(name):
    return name.split(".")[1]


def function(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def read_loop(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if words and words[0].isdigit():
            slacks[int(words[0])] = min(float(value) for value in words[1:])
    if len(slacks) != 8:
        raise ValueError(f"{path}: {len(slacks)} banks, 8 expected")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--base", required=True, help="routed DEF of the base with spares")
    parser.add_argument("--eco", required=True, help="routed DEF of the metal-only ECO")
    parser.add_argument("--map", required=True, help="the ECO's map of patch cells to spares")
    parser.add_argument("--base-loop", required=True)
    parser.add_argument("--eco-loop", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    masters, _ = layout_report.read_lef(arguments.lef_dir)
    base = layout_report.read_def(arguments.base)
    eco = layout_report.read_def(arguments.eco)
    lines = [f".. Written by scripts/spare_report.py from {arguments.base} and {arguments.eco}; do not edit.", ""]

    def area(master):
        return masters[master]["width"] * masters[master]["height"]

    # spares by site
    spares = {name: value for name, value in base["components"].items() if name.startswith("spares.")}
    if not spares:
        raise ValueError(f"{arguments.base}: no spare cells")
    cell_area = sum(area(master) for name, (master, *_) in base["components"].items()
                    if not master.startswith(SKIPPED_PREFIXES))
    sites = collections.OrderedDict()
    for name in sorted(spares, key=lambda n: (site(n).rstrip("0123456789"), site(n))):
        master = spares[name][0]
        entry = sites.setdefault(site(name), [0, 0, 0, 0.0])
        kind = 2 if master.startswith("TIE") else 1 if master.startswith("SDF") else 0
        entry[kind] += 1
        entry[3] += area(master)
    rows = [(name, gates, flops, ties, f"{value:.1f}") for name, (gates, flops, ties, value) in sites.items()]
    total = [sum(entry[index] for entry in sites.values()) for index in range(4)]
    rows.append(("all", total[0], total[1], total[2], f"{total[3]:.1f}"))
    lines += ["Spare cells by site", "~~~~~~~~~~~~~~~~~~~", "",
              f"The spares take {total[3]:.1f} um2, {100 * total[3] / cell_area:.2f}% of the base's "
              f"{cell_area:,.1f} um2 of cells (taps, fill and macros aside).", ""]
    lines.append(layout_report.table(("site", "gates", "flops", "ties", "area (um2)"), rows))

    # distance from each bank's update registers to the spares
    rows = []
    for bank in range(8):
        points = [centre(base, masters, name) for name in base["components"]
                  if (match := re.match(UPDATE_REGISTERS, name)) and int(match.group(1)) == bank]
        if not points:
            raise ValueError(f"{arguments.base}: bank {bank} has no update registers")
        x = statistics.mean(point[0] for point in points)
        y = statistics.mean(point[1] for point in points)
        distances = sorted(abs(sx - x) + abs(sy - y) for sx, sy in
                           (centre(base, masters, name) for name in spares
                            if site(name) == f"bank_{bank}" and not spares[name][0].startswith("TIE")))
        rows.append((bank, f"{x:.1f}, {y:.1f}", len(points), f"{distances[0]:.1f}",
                     f"{statistics.median(distances):.1f}", f"{distances[-1]:.1f}"))
    lines += ["", "Spares around each bank's update registers", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~", "",
              "Distances are Manhattan, from the centroid of the bank's update registers (update_entry,",
              "update_entry_valid, outcome_rule_failed) to the centres of the bank's spare cells.", ""]
    lines.append(layout_report.table(("bank", "centroid (um)", "registers", "nearest (um)", "median (um)",
                                  "farthest (um)"), rows))

    # spares in use after the ECO: a pin off the cluster's tie
    pins_of = collections.defaultdict(dict)
    for net, pins in eco["nets"].items():
        for inst, pin in pins:
            if inst is not None and inst.startswith("spares."):
                pins_of[inst][pin] = net
    in_use = {}
    for name, (master, *_) in spares.items():
        if master.startswith("TIE"):
            continue
        pins = pins_of.get(name, {})
        tie = re.sub(r"\.[^.]+$", ".tie_", name)
        inputs = [net for pin, net in pins.items() if pin not in ("CLK", "SE", "SI", "QN", "Y")]
        in_use[name] = bool(pins.get("Y")) or any(not net.startswith(tie) for net in inputs)
    counts = collections.defaultdict(lambda: [0, 0])
    for name, used in in_use.items():
        counts[function(spares[name][0])][1 if used else 0] += 1
    rows = [(kind, used, free) for kind, (free, used) in sorted(counts.items())]
    rows.append(("all", sum(c[1] for c in counts.values()), sum(c[0] for c in counts.values())))
    lines += ["", "Spares in use and free after the ECO", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    lines.append(layout_report.table(("function", "in use", "free"), rows))

    used_by_site = collections.Counter(site(name) for name, used in in_use.items() if used)
    rows = [(name, used_by_site.get(name, 0), sites[name][0] + sites[name][1]) for name in sites]
    lines += ["", "Spares in use by site", "~~~~~~~~~~~~~~~~~~~~~", ""]
    lines.append(layout_report.table(("site", "in use", "spares"), rows))

    # how far each used spare lies from the pins it connects to (its tie and clock aside)
    mapping = {}
    for line in open(arguments.map):
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{arguments.map}: unparsed line: {line.strip()}")
        mapping[words[2]] = (words[0], words[1])
    net_pins = eco["nets"]
    reach = {}
    for name, used in in_use.items():
        if not used:
            continue
        x, y = centre(eco, masters, name)
        distances = []
        for pin, net in pins_of[name].items():
            if pin in ("CLK", "SE", "SI") or net.startswith("spares.") or net in eco["clock_nets"]:
                continue
            for inst, other_pin in net_pins[net]:
                if inst is None or inst == name or inst not in eco["components"]:
                    continue
                ox, oy = centre(eco, masters, inst)
                distances.append(abs(ox - x) + abs(oy - y))
        reach[name] = max(distances) if distances else 0.0
    by_site = collections.defaultdict(list)
    for name, value in reach.items():
        by_site[site(name)].append(value)
    rows = [(name, len(values), f"{statistics.median(values):.1f}", f"{max(values):.1f}")
            for name, values in sorted(by_site.items())]
    lines += ["", "Reach of the spares in use", "~~~~~~~~~~~~~~~~~~~~~~~~~~", "",
              "For each spare in use, the farthest cell that it connects to (Manhattan, centre to centre).", ""]
    lines.append(layout_report.table(("site", "spares", "median (um)", "farthest (um)"), rows))
    rows = [(name, function(spares[name][0]), mapping.get(name, ("(buffer)",))[0], f"{value:.1f}")
            for name, value in sorted(reach.items(), key=lambda item: -item[1])[:10]]
    lines += ["", "The ten spares in use that reach farthest:", ""]
    lines.append(layout_report.table(("spare", "function", "patch cell", "farthest (um)"), rows))

    # nets whose wiring or pins differ
    before = nets_text(arguments.base)
    after = nets_text(arguments.eco)
    changed = sorted(name for name in after if before.get(name) != after[name])
    gone = sorted(name for name in before if name not in after)
    lines += ["", "Nets", "~~~~", "",
              f"{len(changed)} nets of the ECO differ from the base in their pins or wiring "
              f"({sum(1 for name in changed if name not in before)} of them new), and {len(gone)} nets of the "
              "base are gone. The nets of the base among them, by the highest layer that their wire used in the "
              "base:", ""]
    top = collections.defaultdict(lambda: [0, 0])
    for name in changed:
        if name in before:
            layers = [int(layer) for layer in re.findall(r"(?:ROUTED|NEW) M(\d)", before[name])]
            pins_changed = set(base["nets"][name]) != set(eco["nets"][name])
            top[f"M{max(layers)}" if layers else "none"][0 if pins_changed else 1] += 1
    lines.append(layout_report.table(("highest layer", "pins changed", "wire only"),
                                     [(layer, pins, wire) for layer, (pins, wire) in sorted(top.items())]))

    # loop
    before_loop = read_loop(arguments.base_loop)
    after_loop = read_loop(arguments.eco_loop)
    rows = [(bank, f"{before_loop[bank]:+.1f}", f"{after_loop[bank]:+.1f}",
             f"{after_loop[bank] - before_loop[bank]:+.1f}") for bank in range(8)]
    lines += ["Loop slack by bank", "~~~~~~~~~~~~~~~~~~", "",
              "The worst of each bank's loop groups, slow corner, extracted wires, by the layout tool.", ""]
    lines.append(layout_report.table(("bank", "base (ps)", "ECO (ps)", "change (ps)"), rows))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as fault:
        print(f"spare_report: {fault}", file=sys.stderr)
        sys.exit(1)
