#!/usr/bin/env python3
"""Holds a routed DEF to a reference block's outline, signal pins and M9 supply straps."""

import argparse
import collections
import decimal
import re
import sys

STRAP_LAYER = "M9"
SUPPLY_NETS = ("VDD", "VSS")

NUMBER = r"-?\d+"
POINT = rf"\( ({NUMBER}|\*) ({NUMBER}|\*)(?: {NUMBER})? \)"
POINTS = rf"(?: \( (?:{NUMBER}|\*) (?:{NUMBER}|\*)(?: {NUMBER})? \))+"
PIN_HEAD = re.compile(r"- (\S+) \+ NET (\S+)((?: \+ (?:SPECIAL|DIRECTION \w+|USE \w+))*)( ;)?")
PIN_LAYER = re.compile(rf"\+ LAYER (\S+) \( ({NUMBER}) ({NUMBER}) \) \( ({NUMBER}) ({NUMBER}) \)")
PIN_PLACE = re.compile(rf"\+ (PLACED|FIXED|COVER) \( ({NUMBER}) ({NUMBER}) \) (N|S|E|W|FN|FS|FE|FW)( ;)?")
NET_HEAD = re.compile(r"- (\S+)((?: \( \S+ \S+ \))*)((?: \+ (?:USE|SOURCE|WEIGHT) \w+)*)( ;)?")
WIRE = re.compile(rf"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+) (\d+)(?: \+ SHAPE (\w+))?({POINTS})(?: ([^\s;]\S*))?( ;)?")
RECT = re.compile(rf"\+ RECT (\S+) \( ({NUMBER}) ({NUMBER}) \) \( ({NUMBER}) ({NUMBER}) \)( ;)?")


def read_sections(path):
    """The UNITS and DIEAREA statements and the lines of the PINS and SPECIALNETS sections."""
    units = None
    die = None
    sections = {}
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = " ".join(line.split())
            if current is not None:
                if line == f"END {current}":
                    current = None
                else:
                    sections[current][1].append((number, line))
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = tuple((int(x), int(y)) for x, y in re.findall(rf"\( ({NUMBER}) ({NUMBER}) \)", line))
            elif words[0] in ("PINS", "SPECIALNETS") and len(words) == 3:
                current = words[0]
                sections[current] = (int(words[1]), [])
    if current is not None:
        raise ValueError(f"{path}: {current} has no END")
    if units is None:
        raise ValueError(f"{path}: no UNITS statement")
    if not die or len(die) < 2:
        raise ValueError(f"{path}: no DIEAREA statement")
    for name in ("PINS", "SPECIALNETS"):
        if name not in sections:
            raise ValueError(f"{path}: no {name} section")
    return units, die, sections


def read_pins(path, count, lines):
    """Every pin by name: net, direction, use, whether special, and its ports with shapes and placement."""
    pins = {}
    pin = None
    port = None
    for number, line in lines:
        if match := PIN_HEAD.fullmatch(line):
            name = match.group(1)
            if name in pins:
                raise ValueError(f"{path}:{number}: pin {name} appears twice")
            fields = dict(re.findall(r"\+ (DIRECTION|USE) (\w+)", match.group(3)))
            pin = {
                "net": match.group(2),
                "direction": fields.get("DIRECTION", "INPUT"),
                "use": fields.get("USE", "SIGNAL"),
                "special": "+ SPECIAL" in match.group(3),
                "ports": [],
            }
            pins[name] = pin
            port = None
            if match.group(4):
                pin = None
        elif pin is not None and line == "+ PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif pin is not None and (match := PIN_LAYER.fullmatch(line)):
            if port is None or port["place"] is not None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            port["shapes"].append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
        elif port is not None and port["place"] is None and (match := PIN_PLACE.fullmatch(line)):
            port["place"] = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
            if match.group(5):
                pin = None
                port = None
        else:
            raise ValueError(f"{path}:{number}: unparsed line in PINS: {line}")
    if len(pins) != count:
        raise ValueError(f"{path}: PINS declares {count} pins and holds {len(pins)}")
    return pins


def read_straps(path, count, lines):
    """The supply nets' wires on one layer, as (net, layer, width, shape, points) with repeats counted."""
    straps = collections.Counter()
    nets = 0
    net = None
    for number, line in lines:
        if match := NET_HEAD.fullmatch(line):
            net = match.group(1)
            nets += 1
            if match.group(4):
                net = None
            continue
        if net is None:
            raise ValueError(f"{path}:{number}: unparsed line in SPECIALNETS: {line}")
        if match := RECT.fullmatch(line):
            layer = match.group(1)
            corners = tuple(int(value) for value in match.groups()[1:5])
            strap = (net, layer, 0, "RECT", ((corners[0], corners[1]), (corners[2], corners[3])))
            ends = match.group(6)
        elif match := WIRE.fullmatch(line):
            layer, width, shape, points_text, via, ends = match.groups()
            points = []
            for x, y in re.findall(POINT, points_text):
                previous = points[-1] if points else None
                if previous is None and "*" in (x, y):
                    raise ValueError(f"{path}:{number}: a wire starts with '*': {line}")
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            strap = None
            if len(points) > 1:
                if points[0] > points[-1]:
                    points.reverse()
                strap = (net, layer, int(width), shape or "", tuple(points))
            elif via is None:
                raise ValueError(f"{path}:{number}: a wire of one point and no via: {line}")
        else:
            raise ValueError(f"{path}:{number}: unparsed line in SPECIALNETS: {line}")
        if strap and net in SUPPLY_NETS and layer == STRAP_LAYER:
            straps[strap] += 1
        if ends:
            net = None
    if nets != count:
        raise ValueError(f"{path}: SPECIALNETS declares {count} nets and holds {nets}")
    return straps


def read_def(path):
    units, die, sections = read_sections(path)
    pins = read_pins(path, *sections["PINS"])
    straps = read_straps(path, *sections["SPECIALNETS"])
    return units, die, pins, straps


def is_supply(pin):
    return pin["special"] or pin["use"] in ("POWER", "GROUND")


def microns(value, units):
    text = format(decimal.Decimal(value) / units, "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


# The net name and the placement status are left out. Buffering renames a port's net in the routed
# design (scan_out_driven_0), and the pin table places FIXED where the pin placer places PLACED.
def pin_fields(pin, units):
    """What a drop-in must keep of a pin, as text by field."""
    fields = {"direction": pin["direction"], "ports": str(len(pin["ports"]))}
    for index, port in enumerate(pin["ports"]):
        port_name = f"port {index + 1} " if len(pin["ports"]) > 1 else ""
        shapes = sorted(port["shapes"])
        fields[port_name + "layer"] = " ".join(shape[0] for shape in shapes)
        fields[port_name + "shape"] = " ".join(
            "(" + " ".join(microns(value, units) for value in shape[1:]) + ")" for shape in shapes
        )
        if port["place"]:
            _, x, y, orient = port["place"]
            fields[port_name + "location"] = f"({microns(x, units)} {microns(y, units)})"
            fields[port_name + "orientation"] = orient
        else:
            fields[port_name + "location"] = "unplaced"
    return fields


def pin_difference(ours, theirs):
    """The fields in which two pins differ, or an empty text."""
    differ = []
    for field in dict.fromkeys(list(theirs) + list(ours)):
        if ours.get(field) != theirs.get(field):
            differ.append(f"{field} {ours.get(field, 'none')} against {theirs.get(field, 'none')}")
    return ", ".join(differ)


def describe_strap(strap, units):
    net, layer, width, shape, points = strap
    path = " to ".join(f"({microns(x, units)} {microns(y, units)})" for x, y in points)
    return f"{net} {layer} {shape.lower()} width {microns(width, units)} from {path}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="routed DEF of the block that is replaced")
    parser.add_argument("--design", required=True, help="routed DEF of the drop-in")
    parser.add_argument("--show", type=int, default=20, help="differences listed in full")
    arguments = parser.parse_args()

    try:
        reference = read_def(arguments.reference)
        design = read_def(arguments.design)
    except (OSError, ValueError) as error:
        print(f"drop-in check: {error}")
        print("DROP-IN FAIL")
        return 1
    reference_units, reference_die, reference_pins, reference_straps = reference
    design_units, design_die, design_pins, design_straps = design

    faults = collections.defaultdict(list)
    if design_units != reference_units:
        faults["outline"].append(f"UNITS {design_units} per um against {reference_units} in the reference")
    elif design_die != reference_die:
        faults["outline"].append(
            f"DIEAREA {' '.join(f'({microns(x, design_units)} {microns(y, design_units)})' for x, y in design_die)}"
            f" against {' '.join(f'({microns(x, reference_units)} {microns(y, reference_units)})' for x, y in reference_die)}"
            " in the reference"
        )

    # signal pins, by name
    signal = {name for name, pin in reference_pins.items() if not is_supply(pin)}
    signal |= {name for name, pin in design_pins.items() if not is_supply(pin)}
    if not any(not is_supply(pin) for pin in reference_pins.values()):
        faults["signal pins"].append("the reference holds no signal pin")
    for name in sorted(signal):
        ours = design_pins.get(name)
        theirs = reference_pins.get(name)
        if theirs is None:
            faults["signal pins"].append(f"{name}: not in the reference")
        elif is_supply(theirs):
            faults["signal pins"].append(f"{name}: a supply pin in the reference")
        elif ours is None:
            faults["signal pins"].append(f"{name}: missing")
        elif is_supply(ours):
            faults["signal pins"].append(f"{name}: a supply pin in the design")
        elif difference := pin_difference(pin_fields(ours, design_units), pin_fields(theirs, reference_units)):
            faults["signal pins"].append(f"{name}: {difference}")

    # supply straps, as a multiset of wires
    straps = f"{STRAP_LAYER} straps"
    for net in SUPPLY_NETS:
        if not any(strap[0] == net for strap in reference_straps):
            faults[straps].append(f"the reference holds no {STRAP_LAYER} strap of {net}")
    for strap in sorted(set(reference_straps) | set(design_straps)):
        extra = design_straps[strap] - reference_straps[strap]
        for _ in range(extra):
            faults[straps].append(f"{describe_strap(strap, design_units)}: not in the reference")
        for _ in range(-extra):
            faults[straps].append(f"{describe_strap(strap, reference_units)}: missing")

    rows = [
        ("outline", 1),
        ("signal pins", len(signal)),
        (straps, sum((reference_straps | design_straps).values())),
    ]
    print(f"drop-in check of {arguments.design} against {arguments.reference}")
    print(f"{'':<14}{'compared':>10}{'differences':>13}")
    for label, compared in rows:
        print(f"{label:<14}{compared:>10}{len(faults[label]):>13}")
    listed = [(label, fault) for label, _ in rows for fault in faults[label]]
    for label, fault in listed[: arguments.show]:
        print(f"  {label}: {fault}")
    if len(listed) > arguments.show:
        print(f"  and {len(listed) - arguments.show} more")
    print("DROP-IN FAIL" if listed else "DROP-IN PASS")
    return 1 if listed else 0


if __name__ == "__main__":
    sys.exit(main())
