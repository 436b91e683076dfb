#!/usr/bin/env python3
"""Holds the floorplan, the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import csv
import glob
import os
import re
import sys

# floorplan and scan targets
UTILIZATION_TOLERANCE = 0.005
WIDTH_OVER_HEIGHT = 1.5
SITE_WIDTH_UM = 0.054
ROW_HEIGHT_UM = 0.27
LEAST_HALO_UM = 2.0
LEAST_CHANNEL_UM = 14.0
SCAN_CHAINS = 16
TOP_SIGNAL_LAYER = 7
SUPPLY_PIN_LAYER = "M9"
FLUSH_UM = 0.05
PIN_SIDES = [
    (r"host[01]_", "west"),
    (r"device[01]_", "east"),
    (r"event_", "north"),
    (r"ring_|core_clk|core_rst_n|scan_|test_mode", "south"),
]
NORTH_ROW = ["bank 0", "bank 1", "reporter", "reporter", "bank 2", "bank 3"]
SOUTH_ROW = ["bank 4", "bank 5", "snoop filter", "snoop filter", "bank 6", "bank 7"]
# orientations in which the pin edge, the west edge of the LEF, faces east
PINS_EAST = {"FN", "S"}
# the bank registers that exchange data with the flow table: lookup, update, record and write-back
TABLE_REGISTERS = r"u_bank_([0-7])\.(lookup_|update_|outcome_|write_)"
# with two flow tables per bank, each bank's pair faces its own channel, and the loop's registers lie in it
PAIR_NORTH_ROW = ["bank 0", "bank 0", "bank 1", "bank 1", "reporter", "reporter", "bank 2", "bank 2", "bank 3", "bank 3"]
PAIR_SOUTH_ROW = ["bank 4", "bank 4", "bank 5", "bank 5", "snoop filter", "snoop filter", "bank 6", "bank 6", "bank 7", "bank 7"]
LOOP_REGISTERS = r"u_bank_([0-7])\.(lookup_|update_entry)"
# back-to-back tables may stand apart by a column phase's shift, inside their halos
BACK_TO_BACK_GAP_UM = 0.25


def fail(faults, text):
    faults.append(text)


def read_settings(path):
    settings = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line")
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def read_lef(directory):
    sizes, outputs = {}, {}
    for path in glob.glob(os.path.join(directory, "*.lef")):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                macro = words[1]
                outputs[macro] = set()
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, outputs


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "partial_blockages": [],
              "routed_layers": set()}
    text = open(path).read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = row.group(1)
        x, y, count, _, step, _ = (int(value) for value in row.groups()[1:])
        design["rows"].append((x, y, x + count * step, site))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        match = re.search(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            raise ValueError(f"{path}: unparsed component {entry.strip()[:80]}")
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        match = re.search(r"- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            raise ValueError(f"{path}: unparsed pin {entry.strip()[:80]}")
        name, rest = unescape(match.group(1)), match.group(3)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", rest)
        design["pins"][name] = {
            "net": unescape(match.group(2)),
            "direction": re.search(r"DIRECTION (\w+)", rest).group(1),
            "use": (re.search(r"USE (\w+)", rest) or re.search(r"()", "")).group(1),
            "layers": set(re.findall(r"LAYER (\w+)", rest)),
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        if not entry.strip():
            continue
        match = re.search(r"- (\S+)(.*)", entry, re.S)
        if not match:
            raise ValueError(f"{path}: unparsed net {entry.strip()[:80]}")
        terms = [(unescape(component), pin) for component, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))
                 if not component.lstrip("-").isdigit()]
        design["nets"][unescape(match.group(1))] = terms
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", match.group(2)))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            rect = re.search(r"PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
            if not rect:
                continue
            partial = re.search(r"PARTIAL ([\d.]+)", rect.group(1))
            box = tuple(int(value) for value in rect.groups()[1:])
            if partial:
                design["partial_blockages"].append(box + (float(partial.group(1)),))
            else:
                design["blockages"].append(box)
    return design


def core_box(design, sizes):
    rows = design["rows"]
    row_height = round(sizes[rows[0][3]][1] * design["units"])
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height)


def macro_box(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))


def macro_role(name):
    bank = re.match(r"u_bank_([0-7])[./]", name)
    if bank:
        return "bank " + bank.group(1)
    if name.startswith("u_reporter"):
        return "reporter"
    if name.startswith("u_snoop_filter"):
        return "snoop filter"
    return "unknown"


def check_settings(settings, faults):
    # the held outline of the RTL freeze, in rows and sites of the kit's 0.27 x 0.054 um site
    width = int(settings["core_sites"]) * SITE_WIDTH_UM
    height = int(settings["core_rows"]) * ROW_HEIGHT_UM
    if abs(width / height - WIDTH_OVER_HEIGHT) > 0.01:
        fail(faults, f"settings: core_sites and core_rows give {width:.3f} x {height:.3f} um, not {WIDTH_OVER_HEIGHT}:1")
    if float(settings["macro_halo"]) < LEAST_HALO_UM:
        fail(faults, f"settings: macro_halo {settings['macro_halo']} is under {LEAST_HALO_UM} um")
    if float(settings["centre_channel"]) < LEAST_CHANNEL_UM:
        fail(faults, f"settings: centre_channel {settings['centre_channel']} is under {LEAST_CHANNEL_UM} um")
    if int(settings["scan_chains"]) != SCAN_CHAINS:
        fail(faults, f"settings: scan_chains {settings['scan_chains']} is not {SCAN_CHAINS}")
    for key in ("signal_layers", "clock_layers"):
        low, high = (int(layer.lstrip("M")) for layer in settings[key].split("-"))
        if low < 1 or high > TOP_SIGNAL_LAYER:
            fail(faults, f"settings: {key} {settings[key]} reach beyond M1 to M{TOP_SIGNAL_LAYER}")
    for key in ("edge_pin_layer", "top_bottom_pin_layer"):
        if int(settings[key].lstrip("M")) > TOP_SIGNAL_LAYER:
            fail(faults, f"settings: {key} {settings[key]} lies above M{TOP_SIGNAL_LAYER}")


def check_floorplan(floorplan, sizes, target, faults):
    units = floorplan["units"]
    core = core_box(floorplan, sizes)
    width, height = (core[2] - core[0]) / units, (core[3] - core[1]) / units
    if abs(width / height - WIDTH_OVER_HEIGHT) > 0.01:
        fail(faults, f"floorplan: core {width:.2f} x {height:.2f} um is not {WIDTH_OVER_HEIGHT}:1 with the long edges north and south")
    area = 0.0
    for component in floorplan["components"].values():
        if component["master"].startswith("TAPCELL"):
            continue
        cell_width, cell_height = sizes[component["master"]]
        area += cell_width * cell_height
    utilization = area / width / height
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        fail(faults, f"floorplan: starting utilization {100 * utilization:.2f}% is not {100 * target:.0f}%")
    print(f"floorplan: core {width:.2f} x {height:.2f} um, starting utilization {100 * utilization:.2f}%")

    # the middle band is kept down by a partial blockage across the core
    middle = (core[1] + core[3]) / 2
    band = [box for box in floorplan["partial_blockages"]
            if box[0] <= core[0] and box[2] >= core[2] and box[1] < middle < box[3] and box[4] < 100]
    if not band:
        fail(faults, "floorplan: no partial blockage keeps the middle band's density down")


def check_macros(placed, sizes, pairs, faults):
    units = placed["units"]
    core = core_box(placed, sizes)
    macros = {name: component for name, component in placed["components"].items() if component["master"].startswith("fakeregfile")}
    expected = 20 if pairs else 12
    if len(macros) != expected:
        fail(faults, f"macros: {len(macros)} found, {expected} expected")
    boxes = {name: macro_box(component, sizes, units) for name, component in macros.items()}
    north = sorted((name for name in macros if abs(boxes[name][3] - core[3]) <= FLUSH_UM * units), key=lambda name: boxes[name][0])
    south = sorted((name for name in macros if abs(boxes[name][1] - core[1]) <= FLUSH_UM * units), key=lambda name: boxes[name][0])
    if [macro_role(name) for name in north] != (PAIR_NORTH_ROW if pairs else NORTH_ROW):
        fail(faults, f"macros: the north row, flush with the core edge, holds {[macro_role(name) for name in north]}")
    if [macro_role(name) for name in south] != (PAIR_SOUTH_ROW if pairs else SOUTH_ROW):
        fail(faults, f"macros: the south row, flush with the core edge, holds {[macro_role(name) for name in south]}")
    if pairs:
        check_pairs(placed, sizes, macros, boxes, north, south, faults)
        return

    for name, component in macros.items():
        halo = component["halo"]
        if halo is None or min(halo) < LEAST_HALO_UM * units:
            fail(faults, f"macros: {name} has a halo of {halo}, less than {LEAST_HALO_UM} um on a side")
        if component["orient"] not in ("N", "FN", "S", "FS"):
            fail(faults, f"macros: {name} is turned {component['orient']}, not upright")

    # channels between neighbours in a row are wide enough for tapped rows, or blocked
    for row in (north, south):
        for left, right in zip(row, row[1:]):
            gap = (boxes[right][0] - boxes[left][2]) / units
            blocked = any(block[0] <= boxes[left][2] and block[2] >= boxes[right][0] for block in placed["blockages"])
            if 0 < gap < LEAST_CHANNEL_UM and not blocked:
                fail(faults, f"macros: the channel between {left} and {right} is {gap:.2f} um and not blocked")

    # each flow table faces the registers of its own bank that read and write it, and each centre
    # pair faces its channel
    sums = {}
    for name, component in placed["components"].items():
        bank = re.match(TABLE_REGISTERS, name)
        if bank and component["x"] is not None and name not in macros:
            total = sums.setdefault(bank.group(1), [0, 0, 0])
            total[0] += component["x"]
            total[1] += component["y"]
            total[2] += 1
    for name in macros:
        role = macro_role(name)
        faces_east = macros[name]["orient"] in PINS_EAST
        if role.startswith("bank"):
            bank = role.split()[1]
            if bank not in sums:
                fail(faults, f"macros: bank {bank} has no placed table registers")
                continue
            centre = sums[bank][0] / sums[bank][2]
            if (faces_east and centre <= boxes[name][2]) or (not faces_east and centre >= boxes[name][0]):
                fail(faults, f"macros: {name} faces {'east' if faces_east else 'west'}, away from its bank's table registers (mean x {centre / units:.1f} um)")
    for row in (north, south):
        if len(row) == 6 and not (macros[row[2]]["orient"] in PINS_EAST and macros[row[3]]["orient"] not in PINS_EAST):
            fail(faults, f"macros: {row[2]} and {row[3]} do not face the channel between them")

    # no cell in a halo
    halos = [(boxes[name][0] - macros[name]["halo"][0], boxes[name][1] - macros[name]["halo"][1],
              boxes[name][2] + macros[name]["halo"][2], boxes[name][3] + macros[name]["halo"][3], name)
             for name in macros if macros[name]["halo"]]
    inside = 0
    for name, component in placed["components"].items():
        if name in macros or component["x"] is None:
            continue
        cell_width, cell_height = sizes[component["master"]]
        right, top = component["x"] + cell_width * units, component["y"] + cell_height * units
        for box in halos:
            if component["x"] < box[2] and right > box[0] and component["y"] < box[3] and top > box[1]:
                inside += 1
                if inside <= 3:
                    fail(faults, f"macros: {name} lies in the halo of {box[4]}")
    if inside > 3:
        fail(faults, f"macros: {inside} cells in all lie in halos")


def check_pairs(placed, sizes, macros, boxes, north, south, faults):
    units = placed["units"]
    for name, component in macros.items():
        halo = component["halo"]
        if halo is None or min(halo) < LEAST_HALO_UM * units:
            fail(faults, f"macros: {name} has a halo of {halo}, less than {LEAST_HALO_UM} um on a side")
        if component["orient"] not in ("N", "FN", "S", "FS"):
            fail(faults, f"macros: {name} is turned {component['orient']}, not upright")

    # Each bank's pair faces its channel, west table with its pins east, east table with its pins west.
    # Back-to-back neighbours abut, and every other gap is a channel wide enough for tapped rows.
    channels = {}
    for row in (north, south):
        for left, right in zip(row, row[1:]):
            gap = (boxes[right][0] - boxes[left][2]) / units
            left_east = macros[left]["orient"] in PINS_EAST
            right_east = macros[right]["orient"] in PINS_EAST
            if left_east and not right_east:
                if gap < LEAST_CHANNEL_UM:
                    fail(faults, f"macros: the channel between {left} and {right} is {gap:.2f} um")
                if macro_role(left) == macro_role(right) and macro_role(left).startswith("bank"):
                    channels[macro_role(left).split()[1]] = (boxes[left][2], boxes[right][0], boxes[left][1], boxes[left][3])
            elif not left_east and right_east:
                if gap > BACK_TO_BACK_GAP_UM:
                    fail(faults, f"macros: {left} and {right} stand back to back {gap:.3f} um apart, not abutting")
            else:
                fail(faults, f"macros: {left} and {right} face the same way")
    for bank in "01234567":
        if bank not in channels:
            fail(faults, f"macros: bank {bank}'s tables do not face each other across a channel")
            continue
        print(f"macros: bank {bank} channel {(channels[bank][1] - channels[bank][0]) / units:.2f} um between its tables")

    # every loop register of a bank lies in its channel, between the tables' pin edges
    outside = {}
    total = {}
    for name, component in placed["components"].items():
        bank = re.match(LOOP_REGISTERS, name)
        if not bank or component["x"] is None or bank.group(1) not in channels:
            continue
        left, right = channels[bank.group(1)][:2]
        total[bank.group(1)] = total.get(bank.group(1), 0) + 1
        if not left <= component["x"] <= right:
            outside.setdefault(bank.group(1), []).append(name)
    for bank in "01234567":
        if not total.get(bank):
            fail(faults, f"macros: bank {bank} has no placed loop registers")
        elif outside.get(bank):
            fail(faults, f"macros: {len(outside[bank])} of bank {bank}'s {total[bank]} loop registers lie outside its channel, "
                         f"for example {outside[bank][0]}")

    # no cell in a halo
    halos = [(boxes[name][0] - macros[name]["halo"][0], boxes[name][1] - macros[name]["halo"][1],
              boxes[name][2] + macros[name]["halo"][2], boxes[name][3] + macros[name]["halo"][3], name)
             for name in macros if macros[name]["halo"]]
    inside = 0
    for name, component in placed["components"].items():
        if name in macros or component["x"] is None:
            continue
        cell_width, cell_height = sizes[component["master"]]
        right, top = component["x"] + cell_width * units, component["y"] + cell_height * units
        for box in halos:
            if component["x"] < box[2] and right > box[0] and component["y"] < box[3] and top > box[1]:
                inside += 1
                if inside <= 3:
                    fail(faults, f"macros: {name} lies in the halo of {box[4]}")
    if inside > 3:
        fail(faults, f"macros: {inside} cells in all lie in halos")


def check_pins(placed, faults):
    die = placed["die"]
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != {SUPPLY_PIN_LAYER}:
                fail(faults, f"pins: supply pin {name} is on {sorted(pin['layers'])}, not {SUPPLY_PIN_LAYER} alone")
            continue
        if any(int(layer.lstrip("M")) > TOP_SIGNAL_LAYER for layer in pin["layers"]):
            fail(faults, f"pins: {name} is on {sorted(pin['layers'])}, above M{TOP_SIGNAL_LAYER}")
        side = {pin["x"] - die[0]: "west", die[2] - pin["x"]: "east", pin["y"] - die[1]: "south", die[3] - pin["y"]: "north"}
        found = side[min(side)]
        wanted = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, name)), None)
        if wanted is None:
            fail(faults, f"pins: {name} has no side in the plan")
        elif found != wanted:
            fail(faults, f"pins: {name} is on the {found} edge, not the {wanted}")
    for layer in placed["routed_layers"]:
        if int(layer.lstrip("M")) > TOP_SIGNAL_LAYER:
            fail(faults, f"routing: signal wires on {layer}")


def check_scan(placed, settings, outputs, faults):
    components, pins, nets = placed["components"], placed["pins"], placed["nets"]
    pin_net = {}
    net_driver = {}
    net_loads = {}
    for net, terms in nets.items():
        for component, pin in terms:
            if component == "PIN":
                if pins[pin]["direction"] == "INPUT":
                    net_driver[net] = ("PIN", pin)
                else:
                    net_loads.setdefault(net, []).append(("PIN", pin))
                continue
            pin_net[(component, pin)] = net
            if pin in outputs.get(components[component]["master"], ()):
                net_driver[net] = (component, pin)
            else:
                net_loads.setdefault(net, []).append((component, pin))

    def is_buffer(component):
        """Repeaters, and the gate of a chain's output, which passes A while scan_en is 1."""
        master = components[component]["master"]
        return master.startswith(("BUF", "INV", "HB")) or component.startswith("scan_out_gate_")

    def clock_of(component):
        net = pin_net.get((component, "CLK"))
        for _ in range(64):
            driver = net_driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = components[driver[0]]["master"]
            net = pin_net.get((driver[0], "CLK" if master.startswith("ICG") else "A"))
        return None

    def reached(net):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        found, todo, seen = [], [net], set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in net_loads.get(net, []):
                if component == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((component, pin))
                elif is_buffer(component) and pin == "A":
                    todo.append(pin_net.get((component, "Y")))
        return found

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    on_chain = {}
    for chain in range(SCAN_CHAINS):
        start = pins.get(f"scan_in[{chain}]")
        if start is None:
            fail(faults, f"scan: scan_in[{chain}] is missing")
            continue
        flops, net = [], start["net"]
        while True:
            targets = reached(net)
            flop_targets = [target for target in targets if target[0] != "PIN"]
            if len(flop_targets) > 1:
                fail(faults, f"scan: chain {chain} forks after {len(flops)} flops")
                break
            if not flop_targets:
                if ("PIN", f"scan_out[{chain}]") not in targets:
                    fail(faults, f"scan: chain {chain} stops after {len(flops)} flops without reaching scan_out[{chain}]")
                break
            flop = flop_targets[0][0]
            if flop in on_chain:
                fail(faults, f"scan: {flop} is on chains {on_chain[flop]} and {chain}")
                break
            on_chain[flop] = chain
            flops.append(flop)
            net = pin_net.get((flop, "QN"))
        if not flops:
            continue
        domains = {clock_of(flop) for flop in flops}
        if len(domains) != 1:
            fail(faults, f"scan: chain {chain} mixes the clocks {sorted(str(domain) for domain in domains)}")
        wanted = "ring_clk" if chain == int(settings["ring_chain"]) else "core_clk"
        if domains != {wanted}:
            fail(faults, f"scan: chain {chain} is clocked by {sorted(str(domain) for domain in domains)}, not {wanted} alone")
        if re.fullmatch(settings["sync_first_stage"].replace("*", ".*"), flops[-1]):
            fail(faults, f"scan: chain {chain} ends on the synchronizer stage {flops[-1]}")
        print(f"scan chain {chain}: {len(flops)} flops on {wanted}")

    missing = scan_flops - set(on_chain)
    if missing:
        fail(faults, f"scan: {len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    unscanned = re.compile(settings["unscanned_flops"].replace("*", ".*"))
    for name in scan_flops:
        if unscanned.fullmatch(name):
            fail(faults, f"scan: the reset synchronizer flop {name} is a scan flop")
    plain = [name for name, component in components.items()
             if component["master"].startswith("DFF") and not unscanned.fullmatch(name)]
    if plain:
        fail(faults, f"scan: {len(plain)} flops left without scan, such as {plain[:3]}")
    counts = [sum(1 for chain in on_chain.values() if chain == number) for number in range(SCAN_CHAINS)
              if number != int(settings["ring_chain"])]
    if counts and max(counts) - min(counts) > 2:
        fail(faults, f"scan: the core chains hold {min(counts)} to {max(counts)} flops, not evenly spread")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, action="append", help="settings files, a later one over an earlier")
    parser.add_argument("--utilization", type=float, default=56.0, help="the outline's starting utilization in percent")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--waivers", help="CSV of faults that a configuration accepts (fault,reason), each by its text's start")
    arguments = parser.parse_args()

    faults = []
    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    sizes, outputs = read_lef(arguments.lef_dir)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    check_settings(settings, faults)
    check_floorplan(floorplan, sizes, arguments.utilization / 100, faults)
    check_macros(placed, sizes, settings.get("table_pairs", "0") == "1", faults)
    check_pins(placed, faults)
    check_scan(placed, settings, outputs, faults)
    # A waived fault is printed with its reason and does not fail the check; a waiver that meets no
    # fault fails it, so that none outlives its case.
    waivers = []
    if arguments.waivers:
        with open(arguments.waivers, newline="") as file:
            rows = [row for row in csv.reader(line for line in file if not line.startswith("#"))]
        if not rows or rows[0] != ["fault", "reason"]:
            fail(faults, f"waivers: {arguments.waivers} has no header fault,reason")
        for row in rows[1:]:
            if len(row) != 2 or not row[0] or not row[1]:
                fail(faults, f"waivers: unparsed row {row}")
            else:
                waivers.append(row)
    used = set()
    failing = []
    for fault in faults:
        reasons = [(start, reason) for start, reason in waivers if fault.startswith(start)]
        if reasons:
            used.add(reasons[0][0])
            print("WAIVED", fault, f"({reasons[0][1]})")
        else:
            failing.append(fault)
    for start, reason in waivers:
        if start not in used:
            failing.append(f"waivers: no fault starts with '{start}'")
    for fault in failing:
        print("FAIL", fault)
    print("floorplan check:", "FAIL" if failing else "PASS")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
